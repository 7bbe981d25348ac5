# release 1.1: the rtl of rtl/ synthesized as the reference of the proofs, and the ECO stages on
# the routed database of release 1.0
ECO_DIR := build/eco
ECO_BUILD := build/$(DESIGN)_eco
ECO_RTL_FILES := $(SOURCE_FILES)
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_ENV := DESIGN=$(DESIGN) BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
ECO_SHARED := flow/setup.tcl flow/rail_cuts.tcl eco/free_sites.tcl eco/route_changes.tcl $(SDC_FILES)

.PHONY: eco-synth eco eco-checks eco-equivalence eco-ci check-eco-route check-spares

$(ECO_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILE) $(SYNTH_INPUTS),$(DESIGN) NUM_COLLECTORS=$(NUM_COLLECTORS) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha256
	$(call run_logged,DESIGN=$(DESIGN) SYNTH_DIR=$(dir $@) NUM_COLLECTORS=$(NUM_COLLECTORS) SDC_FILE=$(SDC_FILE) \
	  RTL_FILES='$(ECO_RTL_FILES)' $(SYNTH_RUN),$(dir $@)synth.log)

eco-synth: $(ECO_NETLIST)

# ECO stages: the fix's cells, their hold in shift mode, the spare cells, then the routed design's
# checks. Each starts from the database of the one before, and the first from
# the released final layout.
define eco_stage
$(ECO_BUILD)/$(2).sha256: $(3) FORCE
	$$(call stamp,$(3) eco/$(1).tcl $(ECO_SHARED),$$(PNR_VERSION))

$(ECO_BUILD)/$(2).odb: $(ECO_BUILD)/$(2).sha256
	$$(call run_logged,ECO_IN=$(3) ECO_OUT=$$@ ECO_BASE=$(BUILD_DIR) ECO_REPORT=$(ECO_BUILD)/$(2).tsv $(ECO_ENV) $$(PNR_RUN) eco/$(1).tcl,$(ECO_BUILD)/$(2).log)
endef

$(eval $(call eco_stage,fix,1_fix,$(BUILD_DIR)/9_final.odb))
$(eval $(call eco_stage,hold,2_hold,$(ECO_BUILD)/1_fix.odb))
$(eval $(call eco_stage,spares,3_spares,$(ECO_BUILD)/2_hold.odb))
$(eval $(call eco_stage,finish,8_eco,$(ECO_BUILD)/3_spares.odb))

$(ECO_BUILD)/9_final.sha256: $(ECO_BUILD)/8_eco.odb FORCE
	$(call stamp,$(ECO_BUILD)/8_eco.odb flow/final.tcl $(ECO_SHARED),$(PNR_VERSION))

$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/9_final.sha256
	$(call run_logged,$(ECO_ENV) $(PNR_RUN) flow/final.tcl,$(ECO_BUILD)/9_final.log)

# the chains and the floorplan are those of release 1.0
$(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/1_floorplan.def: $(ECO_BUILD)/%: $(BUILD_DIR)/%
	@mkdir -p $(ECO_BUILD)
	cp $< $@

$(eval $(call release_views,$(ECO_BUILD),eco-))

eco: eco-views

# equivalence of the ECO's netlist and the 1.1 rtl
eco-equivalence: $(ECO_BUILD)/views/$(DESIGN).v $(ECO_NETLIST)
	DESIGN=$(DESIGN) NUM_COLLECTORS=$(NUM_COLLECTORS) RTL_FILES='$(ECO_RTL_FILES)' SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out \
	  $(EQUIV_RUN) $(ECO_BUILD)/views/$(DESIGN).v $(ECO_DIR)/synth $(ECO_BUILD)/equivalence

# the ECO's routed design, held to tb/pending like release 1.0's
check-eco-route: $(ECO_BUILD)/8_eco.odb
	$(PYTHON) checks/route_check.py $(ECO_BUILD)/8_eco.log tb/pending --part $(PART)

# what CI runs of the ECO: its stages, the routed design's checks, the proof against the 1.1 rtl,
# the late-resolution crossing runs, the spare cells and the sign-off's frozen check
eco-ci: $(ECO_BUILD)/views/$(DESIGN).v
	$(MAKE) check-eco-route eco-equivalence bench-late check-spares
	bash tools/reset_four_state.sh $(ECO_DIR) rtl
	signoff run $(SIGNOFF_CONFIG) --only frozen --out build/signoff_frozen

# the project's own checks on the ECO's layout and rtl
ECO_CHECKS := CHECK_DEF=$(ECO_BUILD)/9_final.def CHECK_DIR=$(ECO_BUILD)/checks

eco-checks: $(ECO_BUILD)/9_final.def $(ECO_BUILD)/1_floorplan.def $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/views/$(DESIGN).v
	$(MAKE) $(ECO_CHECKS) check-clock check-bank-slack check-utilization check-vt
	$(PYTHON) checks/scan_shift.py --netlist $(ECO_BUILD)/views/$(DESIGN).v --chains $(ECO_BUILD)/scan_chains.txt \
	  --work $(ECO_BUILD)/scan_shift --threads $(THREADS)
	bash tools/reset_four_state.sh $(ECO_DIR) rtl
	bash tools/reset_four_state_netlist.sh $(ECO_BUILD)/views/$(DESIGN).v $(ECO_BUILD)/reset_four_state_netlist
	$(MAKE) check-spares bench-late eco-equivalence
