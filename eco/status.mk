# releases 1.3, 2.2 and 1.2: STATUS[2] high whenever STATUS[0] is low, set by a spare cell and metal on
# the routed database of release 1.1 (the 1.05 GHz part), 2.1 (the grade) or of run 34's layout
# (lillebaelt_oc_lp), STATUS_BASE. rtl/ holds the change as the rtl of record, and the builds below
# take eco/rtl_status.patch out of their copies.
STATUS_BUILD := build/$(PART)_status
STATUS_DIR := build/status_$(PART)
STATUS_SRC := $(STATUS_DIR)/src
STATUS_RTL_FILES := $(SOURCE_FILES:%=$(STATUS_SRC)/%)
STATUS_NETLIST := $(STATUS_DIR)/synth/$(DESIGN).v
STATUS_SDC_FILES := $(or $(ECO_SDC_FILES),$(SDC_FILES))
STATUS_ENV := DESIGN=$(DESIGN) BUILD_DIR=$(STATUS_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SDC_FILE=$(firstword $(STATUS_SDC_FILES)) $(PART_ENV)
STATUS_SHARED := flow/setup.tcl flow/rail_cuts.tcl eco/route_changes.tcl $(STATUS_SDC_FILES)
STATUS_CONFIG := signoff/$(PART)$(if $(filter lillebaelt_oc_1200,$(PART)),_eco).toml
STATUS_FROZEN := $(if $(filter lillebaelt_oc_lp,$(PART)),,status-frozen)
STATUS_LAYERS := M2-M5

.PHONY: status-synth status status-checks status-equivalence status-ci check-status-route status-frozen status-signoff

# the rtl of the release: rtl/ and, for the grade, its ID patch
$(STATUS_SRC)/inputs.sha256: FORCE
	$(call stamp,$(SOURCE_FILES) $(STATUS_PATCHES),release $(STATUS_RELEASE) sources)

$(STATUS_SRC)/applied: $(STATUS_SRC)/inputs.sha256
	rm -rf $(STATUS_SRC)/rtl
	cp -r rtl $(STATUS_SRC)/
	$(foreach patch,$(STATUS_PATCHES),patch -s -p1 -d $(STATUS_SRC) < $(patch) &&) true
	touch $@

$(STATUS_DIR)/synth/inputs.sha256: $(STATUS_SRC)/applied FORCE
	$(call stamp,$(STATUS_RTL_FILES) $(SDC_FILE) $(SYNTH_INPUTS),$(DESIGN) NUM_COLLECTORS=$(NUM_COLLECTORS) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(RTL_DEFINES) $(SYNTH_VERSION))

$(STATUS_NETLIST): $(STATUS_DIR)/synth/inputs.sha256
	$(call run_logged,DESIGN=$(DESIGN) SYNTH_DIR=$(dir $@) NUM_COLLECTORS=$(NUM_COLLECTORS) SDC_FILE=$(SDC_FILE) \
	  RTL_FILES='$(STATUS_RTL_FILES)' $(SYNTH_RUN),$(dir $@)synth.log)

status-synth: $(STATUS_NETLIST)

# the decode of STATUS, word 2, in the netlist of the release below, found by its function
$(STATUS_BUILD)/status_decode.tsv: $(STATUS_BASE)/views/$(DESIGN).v eco/word_decode.py
	@mkdir -p $(STATUS_BUILD)
	$(PYTHON) eco/word_decode.py --netlist $< --registers 'u_ahb_regs\.phase_word\[(\d+)\]' --word 2 --bits 10 --out $@

# the fix, the routed design's checks and the final views
$(STATUS_BUILD)/8_eco.sha256: $(STATUS_BASE)/9_final.odb $(STATUS_BUILD)/status_decode.tsv $(STATUS_SDC_FILES) FORCE
	$(call stamp,$(STATUS_BASE)/9_final.odb $(STATUS_BUILD)/status_decode.tsv eco/status_fix.tcl eco/netlist.tcl $(STATUS_SHARED),$(PNR_VERSION) $(PART_ENV) STATUS_LAYERS=$(STATUS_LAYERS))

$(STATUS_BUILD)/8_eco.odb: $(STATUS_BUILD)/8_eco.sha256
	$(call run_logged,ECO_IN=$(STATUS_BASE)/9_final.odb ECO_OUT=$@ ECO_REPORT=$(STATUS_BUILD)/8_eco.tsv ECO_DECODE=$(STATUS_BUILD)/status_decode.tsv \
	  ECO_LAYERS=$(STATUS_LAYERS) $(STATUS_ENV) $(PNR_RUN) eco/status_fix.tcl,$(STATUS_BUILD)/8_eco.log)

# the release below's unconstrained endpoints are read from its own check's report
$(STATUS_BUILD)/8_eco_check.log: $(STATUS_BUILD)/8_eco.odb eco/read_check.tcl $(STATUS_SDC_FILES) $(STATUS_BASE_CHECK)
	$(call run_logged,ECO_IN=$< ECO_BASE=$(STATUS_BASE) ECO_PATHS=$(STATUS_BUILD)/status_paths.tsv ECO_BITS=2 ECO_FROM='u_main_reset_seen.q*' \
	  $(STATUS_ENV) $(PNR_RUN) eco/read_check.tcl,$@.new)
	mv $@.new $@

$(STATUS_BUILD)/9_final.sha256: $(STATUS_BUILD)/8_eco.odb $(STATUS_SDC_FILES) FORCE
	$(call stamp,$(STATUS_BUILD)/8_eco.odb flow/final.tcl $(STATUS_SHARED),$(PNR_VERSION) $(PART_ENV))

$(STATUS_BUILD)/9_final.odb: $(STATUS_BUILD)/9_final.sha256
	$(call run_logged,$(STATUS_ENV) $(PNR_RUN) flow/final.tcl,$(STATUS_BUILD)/9_final.log)

# the chains and the floorplan are those of the release below
$(STATUS_BUILD)/scan_chains.txt $(STATUS_BUILD)/1_floorplan.def: $(STATUS_BUILD)/%: $(STATUS_BASE)/%
	@mkdir -p $(STATUS_BUILD)
	cp $< $@

$(eval $(call release_views,$(STATUS_BUILD),status-,$(STATUS_SDC_FILES)))

status: status-views

check-status-route: $(STATUS_BUILD)/8_eco_check.log
	$(PYTHON) checks/route_check.py --part $(PART) $< tb/pending

# equivalence of the fix's netlist and the release's rtl. The rtl of the release below differs only
# in a state after a main reset, which the proof's search did not reach within its budget (it stopped
# undecided after 641 s), so the fix is told from it by the sign-off's netlist bench instead
status-equivalence: $(STATUS_BUILD)/views/$(DESIGN).v $(STATUS_NETLIST)
	DESIGN=$(DESIGN) NUM_COLLECTORS=$(NUM_COLLECTORS) RTL_FILES='$(STATUS_RTL_FILES)' SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out \
	  $(EQUIV_RUN) $(STATUS_BUILD)/views/$(DESIGN).v $(STATUS_DIR)/synth $(STATUS_BUILD)/equivalence

status-frozen: $(STATUS_BUILD)/9_final.def $(STATUS_BASE)/9_final.def
	signoff run $(STATUS_CONFIG) --only frozen --out build/signoff_frozen_$(PART)_status

# what CI runs of the release: the fix, the routed design's checks, the spare cells left, the proofs
# and the frozen check against the release below. Release 1.2's frozen check holds it to release 1.1,
# whose layout CI builds beside it, and runs after the three parts
status-ci: $(STATUS_BUILD)/views/$(DESIGN).v
	$(MAKE) PART=$(PART) SPARE_DEF=$(STATUS_BUILD)/9_final.def check-status-route check-spares status-equivalence $(STATUS_FROZEN)

# the whole sign-off of the release, then the project's own checks on its layout and rtl
STATUS_CHECKS := CHECK_DEF=$(STATUS_BUILD)/9_final.def CHECK_DIR=$(STATUS_BUILD)/checks

status-signoff: status-views $(STATUS_BUILD)/handoff/SHA256SUMS $(STATUS_NETLIST) $(STATUS_BUILD)/1_floorplan.def $(STATUS_BUILD)/scan_chains.txt \
	$(SIGNOFF_LAYOUTS)
	signoff run $(STATUS_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_$(PART)_status
	$(MAKE) PART=$(PART) status-checks

status-checks: $(STATUS_BUILD)/9_final.def $(STATUS_BUILD)/1_floorplan.def $(STATUS_BUILD)/scan_chains.txt $(STATUS_BUILD)/views/$(DESIGN).v
	$(MAKE) PART=$(PART) $(STATUS_CHECKS) BANK_SLACK_TABLE=$(STATUS_BUILD)/checks/bank_slack.rst check-clock check-bank-slack \
	  check-utilization check-vt $(PART_CHECKS)
	$(PYTHON) checks/scan_shift.py --netlist $(STATUS_BUILD)/views/$(DESIGN).v --chains $(STATUS_BUILD)/scan_chains.txt \
	  --work $(STATUS_BUILD)/scan_shift --threads $(THREADS)
	ID_REVISION=$(STATUS_ID) bash tools/reset_four_state.sh $(STATUS_DIR) $(STATUS_SRC)/rtl
	ID_REVISION=$(STATUS_ID) bash tools/reset_four_state_netlist.sh $(STATUS_BUILD)/views/$(DESIGN).v $(STATUS_BUILD)/reset_four_state_netlist
	$(MAKE) PART=$(PART) SPARE_DEF=$(STATUS_BUILD)/9_final.def check-status-route check-spares bench-late status-equivalence status-check-views
