# release 1.1: its rtl, rtl/ without the patch of release 1.3, synthesized as the reference of the
# proofs, and the ECO stages on the routed database of release 1.0
ECO_DIR := build/eco
ECO_BUILD := build/$(DESIGN)_eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_FILES := $(SOURCE_FILES:%=$(ECO_SRC)/%)
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_ENV := DESIGN=$(DESIGN) BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
ECO_SHARED := flow/setup.tcl flow/rail_cuts.tcl eco/free_sites.tcl eco/route_changes.tcl $(SDC_FILES)

.PHONY: eco-synth eco eco-equivalence eco-ci check-eco-route

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(SOURCE_FILES) eco/rtl_status.patch,release 1.1 sources)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl
	cp -r rtl $(ECO_SRC)/
	patch -s -R -p1 -d $(ECO_SRC) < eco/rtl_status.patch
	touch $@

$(ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/applied FORCE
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

# what CI runs of the ECO: the routed design's checks. Its DEF is held to the checksum of record,
# and release 1.3 is built on it
eco-ci: $(ECO_BUILD)/8_eco.odb
	$(MAKE) check-eco-route

# release 1.3 on this database
STATUS_BASE := $(ECO_BUILD)
STATUS_PATCHES :=
STATUS_BASE_CHECK := $(ECO_BUILD)/8_eco.odb
STATUS_RELEASE := 1.3
STATUS_ID := 0x01
include eco/status.mk
