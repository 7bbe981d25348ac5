# release 1.2, lillebaelt_oc_lp: the power recovery of the 1.05 GHz part, a new layout by the flow of
# release 2.0 at the part's period, with the macro clock gates placed by lp/floorplan.tcl

.PHONY: check-macro-gates

# the 40 macros, each behind a placed gate of its own of SLVT ICGx4 drive or more, after a small
# layout with an ICGx1 gate and an ungated macro, which must fail
check-macro-gates: $(BUILD_DIR)/9_final.def
	@mkdir -p $(CHECK_DIR)
	! $(PYTHON) checks/macro_gates.py --def tests/cases/macro_gates_ungated.def --macros 2 > $(CHECK_DIR)/macro_gates_bad.log
	grep -q '^FAIL macro_gates: 2 of 2 macros' $(CHECK_DIR)/macro_gates_bad.log
	$(PYTHON) checks/macro_gates.py --def $(CHECK_DEF) --out $(CHECK_DIR)/macro_gates.tsv

# release 1.2's own checks beside those of every part
PART_CHECKS := check-macro-gates
PART_CI := check-macro-gates
