# release 2.1: the grade's own ID, set by spare cells and metal on the routed database of release 2.0.
# The rtl of release 2.1 is a copy of rtl/ without eco/rtl_status.patch and with eco/rtl_1200.patch. Its
# bench change, eco/tb_1200.patch, is folded into tb/, the locked bench of record, and stays as the
# record of that change.
ECO_DIR := build/eco_1200
ECO_BUILD := build/$(PART)_eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_FILES := $(SOURCE_FILES:%=$(ECO_SRC)/%)
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_SDC := $(ECO_BUILD)/constraints/func.sdc
ECO_SDC_FILES := $(ECO_SDC) constraints/shift.sdc
ECO_ENV := DESIGN=$(DESIGN) BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC_FILE=$(ECO_SDC) $(PART_ENV)
ECO_SHARED := flow/setup.tcl flow/rail_cuts.tcl eco/route_changes.tcl $(ECO_SDC_FILES)

# ID[15:8] from 0x01 to 0x11 sets bit 12, which the fix routes below the clock layers M6 and M7
ECO_ID_BITS := 12
ECO_LAYERS := M2-M5

.PHONY: eco-synth eco check-eco-route

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(SOURCE_FILES) $(sort $(wildcard tb/*)) eco/rtl_status.patch eco/rtl_1200.patch eco/tb_1200.patch,release 2.1 sources)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	patch -s -R -p1 -d $(ECO_SRC) < eco/rtl_status.patch
	patch -s -p1 -d $(ECO_SRC) < eco/rtl_1200.patch
	$(call tb_holds_patch,$(ECO_SRC))
	touch $@

# the scan ports take 40% of the grade's own clk period in func mode from release 2.1 on, where
# releases 1.1 and 2.0 were built with the 380 ps of the 1.05 GHz part
ECO_SCAN_PORT_PS := 333

$(ECO_SDC): constraints/func.sdc
	@mkdir -p $(dir $@)
	sed -E 's/^(set_(input|output)_delay \{\*\}\$$outside -max) 380 (\[get_ports scan_(in|out)\*\])$$/\1 $(ECO_SCAN_PORT_PS) \3/' $< > $@.new
	test "$$(grep -c -E -- '-max $(ECO_SCAN_PORT_PS) \[get_ports scan_(in|out)\*\]$$' $@.new)" -eq 2 || { echo "$< holds no scan budgets of 380 ps"; exit 1; }
	mv $@.new $@

# the patched rtl with the grade's define, the reference of the proofs
$(ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILE) $(SYNTH_INPUTS),$(DESIGN) NUM_COLLECTORS=$(NUM_COLLECTORS) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(RTL_DEFINES) $(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha256
	$(call run_logged,DESIGN=$(DESIGN) SYNTH_DIR=$(dir $@) NUM_COLLECTORS=$(NUM_COLLECTORS) SDC_FILE=$(SDC_FILE) \
	  RTL_FILES='$(ECO_RTL_FILES)' $(SYNTH_RUN),$(dir $@)synth.log)

eco-synth: $(ECO_NETLIST)

# the decode of word 0 in the released netlist, found by its function
$(ECO_BUILD)/id_decode.tsv: $(BUILD_DIR)/views/$(DESIGN).v eco/word_decode.py
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) eco/word_decode.py --netlist $< --registers 'u_ahb_regs\.phase_word\[(\d+)\]' --word 0 --bits 10 --out $@

# the fix on release 2.0's final database, then the routed design's checks and the final views
$(ECO_BUILD)/8_eco.sha256: $(BUILD_DIR)/9_final.odb $(ECO_BUILD)/id_decode.tsv $(ECO_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/9_final.odb $(ECO_BUILD)/id_decode.tsv eco/id_fix.tcl eco/netlist.tcl $(ECO_SHARED),$(PNR_VERSION) $(PART_ENV) ECO_ID_BITS=$(ECO_ID_BITS) ECO_LAYERS=$(ECO_LAYERS))

$(ECO_BUILD)/8_eco.odb: $(ECO_BUILD)/8_eco.sha256
	$(call run_logged,ECO_IN=$(BUILD_DIR)/9_final.odb ECO_OUT=$@ ECO_REPORT=$(ECO_BUILD)/8_eco.tsv ECO_DECODE=$(ECO_BUILD)/id_decode.tsv \
	  ECO_ID_BITS='$(ECO_ID_BITS)' ECO_LAYERS=$(ECO_LAYERS) $(ECO_ENV) $(PNR_RUN) eco/id_fix.tcl,$(ECO_BUILD)/8_eco.log)

$(ECO_BUILD)/8_eco_check.log: $(ECO_BUILD)/8_eco.odb eco/read_check.tcl $(ECO_SDC)
	$(call run_logged,ECO_IN=$< ECO_BASE=$(BUILD_DIR) ECO_PATHS=$(ECO_BUILD)/id_paths.tsv ECO_BITS='$(ECO_ID_BITS)' \
	  $(ECO_ENV) $(PNR_RUN) eco/read_check.tcl,$@.new)
	mv $@.new $@

$(ECO_BUILD)/9_final.sha256: $(ECO_BUILD)/8_eco.odb $(ECO_SDC) FORCE
	$(call stamp,$(ECO_BUILD)/8_eco.odb flow/final.tcl $(ECO_SHARED),$(PNR_VERSION) $(PART_ENV))

$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/9_final.sha256
	$(call run_logged,$(ECO_ENV) $(PNR_RUN) flow/final.tcl,$(ECO_BUILD)/9_final.log)

# the chains and the floorplan are those of release 2.0
$(BUILD_DIR)/1_floorplan.def: $(BUILD_DIR)/1_floorplan.odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }

$(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/1_floorplan.def: $(ECO_BUILD)/%: $(BUILD_DIR)/%
	@mkdir -p $(ECO_BUILD)
	cp $< $@

$(eval $(call release_views,$(ECO_BUILD),eco-,$(ECO_SDC_FILES)))

eco: eco-views

# the routed design's checks, held to tb/pending like the other layouts
check-eco-route: $(ECO_BUILD)/8_eco_check.log
	$(PYTHON) checks/route_check.py $< tb/pending --part $(PART)

# release 2.2 on this database
STATUS_BASE := $(ECO_BUILD)
STATUS_PATCHES := eco/rtl_1200.patch
STATUS_BASE_CHECK := $(ECO_BUILD)/8_eco_check.log
STATUS_RELEASE := 2.2
STATUS_ID := 0x11
include eco/status.mk
