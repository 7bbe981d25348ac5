# release 1.2, lillebaelt_oc_lp: the power recovery of the 1.05 GHz part, a new layout by the flow of
# release 2.0 at the part's period, with the macro clock gates placed by lp/floorplan.tcl

.PHONY: check-macro-gates check-place-power

# the 40 macros, each behind a placed gate of its own of SLVT ICGx4 drive or more, after a small
# layout with an ICGx1 gate and an ungated macro, which must fail
check-macro-gates: $(BUILD_DIR)/9_final.def
	@mkdir -p $(CHECK_DIR)
	! $(PYTHON) checks/macro_gates.py --def tests/cases/macro_gates_ungated.def --macros 2 > $(CHECK_DIR)/macro_gates_bad.log
	grep -q '^FAIL macro_gates: 2 of 2 macros' $(CHECK_DIR)/macro_gates_bad.log
	$(PYTHON) checks/macro_gates.py --def $(CHECK_DEF) --out $(CHECK_DIR)/macro_gates.tsv

# power at TT of the placed layout with the workload's activity from the synthesized netlist, held to
# the goal before routing, after an activity file that is missing and one that reaches too few pins
PLACE_POWER := $(BUILD_DIR)/place_power

check-place-power: $(BUILD_DIR)/3_place.odb $(NETLIST)
	THREADS=4 bash tools/place_power_sim.sh $(NETLIST) $(PLACE_POWER)/sim
	bash tests/cases/place_power_faults.sh $(BUILD_DIR)/3_place.odb signoff/$(PART).limits.toml $(PLACE_POWER)/faults \
	  '$(PNR_TOOL) -exit -no_splash -threads 4'
	$(PYTHON) checks/place_power.py --db $(BUILD_DIR)/3_place.odb --activity $(PLACE_POWER)/sim/activity.vcd \
	  --limits signoff/$(PART).limits.toml --work $(PLACE_POWER) --runner '$(PNR_TOOL) -exit -no_splash -threads 4' --max-mw 241.9
	rm -f $(PLACE_POWER)/sim/activity.vcd

# release 1.2's own checks beside those of every part. Its sign-off rebuilds the other released
# layouts and compares every released DEF with its checksum
PART_CHECKS := check-macro-gates check-place-power check-released-defs
PART_CI := check-macro-gates check-place-power status-ci
SIGNOFF_LAYOUTS := released-layouts

# the STATUS change on run 34's layout
STATUS_BASE := $(BUILD_DIR)
STATUS_PATCHES :=
STATUS_BASE_CHECK := $(BUILD_DIR)/8_eco.odb
STATUS_RELEASE := 1.2
STATUS_ID := 0x02
include eco/status.mk
