include tools/tools.mk

# the part: lillebaelt_oc is the 1.05 GHz part (release 1.0's layout and the ECO of release 1.1),
# lillebaelt_oc_1200 the 1.2 GHz grade. make grade-TARGET builds TARGET for the grade.
PART := lillebaelt_oc
DESIGN := lillebaelt_oc
BUILD_DIR := build/$(PART)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
NUM_COLLECTORS := 3
COUNT_SIZES := 1 2 3

SOURCE_FILES := $(sort $(wildcard rtl/*.sv))
BASE_SRC := build/base/src
GRADE_SRC := build/base_1200/src
LP_SRC := build/base_lp/src

# release 1.0's layout is built from the rtl as it stood, which is rtl/ with the patches of releases
# 1.1 and 1.3 taken out again, and the layouts of releases 2.0 and 1.2 from rtl/ without the STATUS
# change, which they take as ECOs (eco/status.mk). The grade keeps the outline of release 1.1, times the scan enable tree free
# in repair, balances hclk to clk and places the spare cells itself.
ifeq ($(PART),lillebaelt_oc)
CLK_PERIOD_PS := 952
CLK_PERIOD_NS := 0.952
RTL_FILES := $(SOURCE_FILES:%=$(BASE_SRC)/%)
RTL_READY := $(BASE_SRC)/applied
RTL_DEFINES :=
PART_ENV :=
else ifeq ($(PART),lillebaelt_oc_1200)
CLK_PERIOD_PS := 833
CLK_PERIOD_NS := 0.833
RTL_FILES := $(SOURCE_FILES:%=$(GRADE_SRC)/%)
RTL_READY := $(GRADE_SRC)/applied
# the grade's crossing closure drains the fabric's requests (rtl/lillebaelt_oc.sv)
RTL_DEFINES := OC_DRAIN_CROSSINGS
PART_ENV := DIE_WIDTH_UM=360.342 DIE_HEIGHT_UM=320.490 SCAN_ENABLE_FREE=1 HCLK_BALANCE=1 SPARE_CELLS=1
# the spares' reach follows the slack of each region's paths (doc/plan.rst, Spare cells at 1.2 GHz)
SPARE_ENV := SPARE_WEST_CLUSTERS=24 SPARE_COUNTER_CLUSTERS=2 SPARE_AHB_CLUSTERS=2
SPARE_REACH := --unit-reach west=30
# clock leaves of 24 registers, and larger cells above the latest registers, bring the insertion
# delay under 380 ps at SS (runs 19 and 20)
STAGE_ENV_cts := CTS_SINK_CLUSTER_SIZE=24
STAGE_ENV_grt := CLOCK_LATE_WINDOW_PS=20 CLOCK_LATE_LEVELS=5
# register clock pins at SS in the flow's extraction. On wide leaves, where the wire sets the slew,
# the sign-off reads 0.85 to 0.92 of this at TT, so 64 keeps them under its 60 ps (runs 16, 17
# and 19). The scan inputs get buffers at their pins for the timing models (run 19)
STAGE_ENV_eco := ROUTED_CLOCK_SLEW_PS=64 SCAN_PORT_BUFFERS=1
else ifeq ($(PART),lillebaelt_oc_lp)
CLK_PERIOD_PS := 952
CLK_PERIOD_NS := 0.952
RTL_FILES := $(SOURCE_FILES:%=$(LP_SRC)/%)
RTL_READY := $(LP_SRC)/applied
# release 1.2, the power recovery of the 1.05 GHz part: a clock gate at each macro, the writeback word
# loaded only when a writeback is taken, and ID revision 0x02 (rtl/oc_sram_64x256.sv, rtl/oc_writeback.sv)
RTL_DEFINES := OC_LOW_POWER
# the outline of release 1.1, the scan enable tree timed free in repair, hclk balanced to clk and the
# spare cells placed by the flow with the reach of release 1.1's plan, as for the grade. The clock tree
# keeps the 1.05 GHz part's leaves of 32 sinks: leaves of 24, as the grade's, left the latest pin
# 14 ps later at the clock tree stage (doc/plan.rst, Release 1.2)
PART_ENV := DIE_WIDTH_UM=360.342 DIE_HEIGHT_UM=320.490 SCAN_ENABLE_FREE=1 HCLK_BALANCE=1 SPARE_CELLS=1
SPARE_ENV :=
SPARE_REACH :=
# the macro clock gates are sized and placed at the end of the floorplan stage, and the clock cells
# above the latest registers sized after the clock tree
STAGE_SCRIPT_floorplan := lp/floorplan.tcl
STAGE_SCRIPT_cts := lp/cts.tcl
# register clock pins over 64 ps at SS in the flow's extraction have their leaf split, as the grade's:
# run 32 read 60.7 ps at TT in the sign-off on four scale slot registers, over its 60 ps
STAGE_ENV_eco := ROUTED_CLOCK_SLEW_PS=64
# ID[15:8] of release 1.2, for the benches and the four-state runs
ID_REVISION := 0x02
export ID_REVISION
# the bank table gains the macro gates' enable paths
BANK_SLACK_GATES := --gates
else
$(error PART is lillebaelt_oc, lillebaelt_oc_1200 or lillebaelt_oc_lp)
endif

SDC_FILE := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc
NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
SIGNOFF_CONFIG := signoff/$(PART).toml

export FLOW_HOME PLATFORM_DIR THREADS CLK_PERIOD_PS RTL_DEFINES

grade-%:
	$(MAKE) PART=lillebaelt_oc_1200 $*

lp-%:
	$(MAKE) PART=lillebaelt_oc_lp $*

.PHONY: release-1.1-layout released-layouts check-released-defs part-ci check-spares bench-late check-path-classes
.PHONY: all synth floorplan pdn place scan scan_stitch cts grt route eco_shift eco final views handoff check-views count clean FORCE model bench early check-floorplan check-floorplan-faults check-place-timing check-scan check-route reset-four-state reset-four-state-netlist equivalence equivalence-fault tools-check check-clock check-bank-slack check-utilization check-vt signoff ci picture
.DELETE_ON_ERROR:
.NOTPARALLEL: count

all: views

# a stamp holds the sha256 of a stage's inputs and settings and is rewritten only when
# that changes. stages depend on stamps, which reruns them on new content but not on
# new dates alone
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
	@echo "$(1) -> $(2)"
	@$(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }
endef

# the rtl of releases 1.0 and 2.0
$(BASE_SRC)/inputs.sha256: FORCE
	$(call stamp,$(SOURCE_FILES) eco/rtl_status.patch eco/rtl.patch,release 1.0 sources)

$(BASE_SRC)/applied: $(BASE_SRC)/inputs.sha256
	rm -rf $(BASE_SRC)/rtl
	cp -r rtl $(BASE_SRC)/
	patch -s -R -p1 -d $(BASE_SRC) < eco/rtl_status.patch
	patch -s -R -p1 -d $(BASE_SRC) < eco/rtl.patch
	touch $@

# rtl/ without the STATUS change, each part in a folder of its own, since CI builds them side by side
define status_free_copy
$(1)/inputs.sha256: FORCE
	$$(call stamp,$$(SOURCE_FILES) eco/rtl_status.patch,$(2))

$(1)/applied: $(1)/inputs.sha256
	rm -rf $(1)/rtl
	cp -r rtl $(1)/
	patch -s -R -p1 -d $(1) < eco/rtl_status.patch
	touch $$@
endef

$(eval $(call status_free_copy,$(GRADE_SRC),release 2.0 sources))
$(eval $(call status_free_copy,$(LP_SRC),release 1.2 layout sources))

# synthesis
define synthesis
	@test -n "$(RTL_FILES)" || { echo "no rtl/*.sv to synthesize"; exit 1; }
	$(call run_logged,DESIGN=$(DESIGN) SYNTH_DIR=$(dir $@) NUM_COLLECTORS=$(1) SDC_FILE=$(SDC_FILE) RTL_FILES='$(RTL_FILES)' $(SYNTH_RUN),$(dir $@)synth.log)
endef

synth: $(NETLIST)
	@cat $(BUILD_DIR)/synth/synth_summary.txt

$(BUILD_DIR)/synth/inputs.sha256: $(RTL_READY) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_INPUTS),$(DESIGN) NUM_COLLECTORS=$(NUM_COLLECTORS) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(RTL_DEFINES) $(SYNTH_VERSION))

$(NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	$(call synthesis,$(NUM_COLLECTORS))

# cell count at each size
count: $(foreach size,$(COUNT_SIZES),build/count_$(size)/$(DESIGN).v)
	@for size in $(COUNT_SIZES); do \
	  echo "NUM_COLLECTORS=$$size $$(grep -E '^(cells|flops|cell_area_um2) ' build/count_$$size/synth_summary.txt | tr '\n' ' ')"; \
	done

.PRECIOUS: build/count_%/inputs.sha256
build/count_%/inputs.sha256: $(RTL_READY) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_INPUTS),$(DESIGN) NUM_COLLECTORS=$* CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(RTL_DEFINES) $(SYNTH_VERSION))

build/count_%/$(DESIGN).v: build/count_%/inputs.sha256
	$(call synthesis,$*)

# layout stages, each a script of flow/ run from the repository root, or a part's own script
# (STAGE_SCRIPT_stage) that runs the one of flow/ and adds its steps
FLOW_STAGES := floorplan pdn place scan_stitch cts grt route eco_shift eco final
FLOW_OWN := $(FLOW_STAGES:%=flow/%.tcl) flow/views.tcl flow/picture.tcl
FLOW_SHARED = $(filter-out $(FLOW_OWN),$(wildcard flow/*.tcl))
FLOW_ENV := DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(PART_ENV)

define flow_stage
$(BUILD_DIR)/$(2).sha256: $(3) FORCE
	$$(call stamp,$(3) $(SDC_FILES) flow/$(1).tcl $(STAGE_SCRIPT_$(1)) $$(FLOW_SHARED),$$(PNR_VERSION) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(PART_ENV) $(STAGE_ENV_$(1)))

$(BUILD_DIR)/$(2).odb: $(BUILD_DIR)/$(2).sha256
	@test -f flow/$(1).tcl || { echo "flow/$(1).tcl is missing"; exit 1; }
	$$(call run_logged,$(FLOW_ENV) $(STAGE_ENV_$(1)) $$(PNR_RUN) $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl),$(BUILD_DIR)/$(2).log)

$(1): $(BUILD_DIR)/$(2).odb
endef

$(eval $(call flow_stage,floorplan,1_floorplan,$(NETLIST)))
$(eval $(call flow_stage,pdn,2_pdn,$(BUILD_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,place,3_place,$(BUILD_DIR)/2_pdn.odb))
$(eval $(call flow_stage,scan_stitch,4_scan,$(BUILD_DIR)/3_place.odb))
$(eval $(call flow_stage,cts,5_cts,$(BUILD_DIR)/4_scan.odb))
$(eval $(call flow_stage,grt,6_grt,$(BUILD_DIR)/5_cts.odb))
$(eval $(call flow_stage,route,7_route,$(BUILD_DIR)/6_grt.odb))
$(eval $(call flow_stage,eco_shift,7_shift,$(BUILD_DIR)/7_route.odb))
ifeq ($(PART),lillebaelt_oc)
$(eval $(call flow_stage,eco,8_eco,$(BUILD_DIR)/7_shift.odb))
else
# the spare cells of release 1.1's plan, by the same script as its ECO, on the routed design
$(BUILD_DIR)/7_spares.sha256: $(BUILD_DIR)/7_shift.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_shift.odb $(SDC_FILES) eco/spares.tcl eco/route_changes.tcl $(FLOW_SHARED),$(PNR_VERSION) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(PART_ENV) $(SPARE_ENV))

$(BUILD_DIR)/7_spares.odb: $(BUILD_DIR)/7_spares.sha256
	$(call run_logged,ECO_IN=$(BUILD_DIR)/7_shift.odb ECO_OUT=$@ ECO_REPORT=$(BUILD_DIR)/7_spares.tsv $(SPARE_ENV) $(FLOW_ENV) $(PNR_RUN) eco/spares.tcl,$(BUILD_DIR)/7_spares.log)

$(eval $(call flow_stage,eco,8_eco,$(BUILD_DIR)/7_spares.odb))
endif
$(eval $(call flow_stage,final,9_final,$(BUILD_DIR)/8_eco.odb))

place: $(BUILD_DIR)/3_place.def
$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }

scan: scan_stitch $(BUILD_DIR)/4_scan.def $(BUILD_DIR)/scan_chains.txt
$(BUILD_DIR)/4_scan.def $(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/4_scan.odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# hand-off views: GDS by the layout merge, parasitics and Liberty of each corner in a session of its own
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
VIEW_CORNERS := slow typical fast
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
VIEW_GRADES := ss tt ff

grade_index = $(if $(filter ss,$(1)),1,$(if $(filter tt,$(1)),2,3))
view_files = $(foreach grade,$(VIEW_GRADES),$(1)/views/$(DESIGN)_$(grade).lib $(1)/views/$(DESIGN)_$(grade).spef)
handoff_views = $(1)/views/$(DESIGN).v $(1)/views/$(DESIGN)_physical.v $(1)/views/$(DESIGN).lef $(call view_files,$(1)) \
	$(foreach grade,$(VIEW_GRADES),$(1)/views/$(DESIGN)_$(grade)_clocks.tsv) $(or $(2),$(SDC_FILES)) $(1)/scan_chains.txt

# the views of one routed build, for the released layout and for its ECO: $(1) is the build
# folder, $(2) the prefix of the targets, $(3) the constraints if they are not $(SDC_FILES)
define release_views
$(1)/9_final.def: $(1)/9_final.odb
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }

$(1)/9_final.gds: $(1)/9_final.def flow/gds.py
	$$(call run_logged,$$(KLAYOUT_PYTHON) flow/gds.py --def $$< --top $(DESIGN) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(KIT_LEFS:%=--lef %) $(KIT_GDS:%=--gds %) --allow-empty 'fakeram7_.*' --out $$@,$(1)/9_final_gds.log)

$(1)/views/$(DESIGN)_%.lib $(1)/views/$(DESIGN)_%.spef $(1)/views/$(DESIGN)_%_clocks.tsv: $(1)/9_final.odb flow/views.tcl
	$$(call run_logged,VIEW_CORNER=$$(word $$(call grade_index,$$*),$(VIEW_CORNERS)) DESIGN=$(DESIGN) BUILD_DIR=$(1) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $$(PNR_RUN) flow/views.tcl,$(1)/views/$$*.log)

$(1)/views/$(DESIGN).v $(1)/views/$(DESIGN)_physical.v $(1)/views/$(DESIGN).lef: $(1)/9_final.odb
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }

$(2)views: $(1)/9_final.gds $(call view_files,$(1))
	@ls -l $(1)/9_final.gds $(1)/views

# one folder for the integration, copied whole from the build so that it never mixes two runs
$(1)/handoff/SHA256SUMS: $(1)/9_final.odb $(1)/9_final.def $(1)/9_final.gds $(call handoff_views,$(1),$(3))
	rm -rf $(1)/handoff
	mkdir -p $(1)/handoff
	cp $(1)/9_final.odb $(1)/handoff/$(DESIGN).odb
	cp $(1)/9_final.def $(1)/handoff/$(DESIGN).def
	cp $(1)/9_final.gds $(1)/handoff/$(DESIGN).gds
	cp $(call handoff_views,$(1),$(3)) $(1)/handoff/
	cd $(1)/handoff && sha256sum $(DESIGN)* $(notdir $(or $(3),$(SDC_FILES))) scan_chains.txt > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

$(2)handoff: $(1)/handoff/SHA256SUMS
	@ls -l $(1)/handoff

# every view read back in fresh sessions: the block as a cell of its LEF and Liberty against the port
# budgets, and flat from the netlist and each corner's parasitics. A truncated Liberty must fail it.
$(2)check-views: $(1)/handoff/SHA256SUMS
	@mkdir -p $(1)/view_check
	bash tests/cases/view_check_faults.sh $(1)/handoff $(1)/view_check/faults '$$(PNR_RUN)'
	$$(PYTHON) checks/view_check.py --handoff $(1)/handoff --design $(DESIGN) --work $(1)/view_check --runner '$$(PNR_RUN)'
endef

$(eval $(call release_views,$(BUILD_DIR),))
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEW_CHECK_DIR := $(BUILD_DIR)/view_check

# layout pictures: the floorplan and the routed design for the README, the placed one for the layout notes
# the grade draws only its routed layout, beside the pictures of the 1.05 GHz part
LAYOUT_PICTURE := doc/$(subst lillebaelt_oc,layout,$(PART)).png

picture: $(BUILD_DIR)/9_final.def $(BUILD_DIR)/3_place.def
ifeq ($(PART),lillebaelt_oc)
	$(KLAYOUT_PYTHON) flow/floorplan_picture.py --def $(BUILD_DIR)/9_final.def $(KIT_LEFS:%=--lef %) \
	  --out doc/floorplan.png
endif
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/9_final.def $(FLOW_ENV) openroad -gui -no_splash flow/picture.tcl
	convert $(BUILD_DIR)/9_final.png -resize 560x $(LAYOUT_PICTURE)
ifeq ($(PART),lillebaelt_oc)
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -gui -no_splash flow/picture.tcl
	cp $(BUILD_DIR)/3_place.png flow/place.png
endif

# checks
PYTHON := python3

ifeq ($(PART),lillebaelt_oc)
include eco/eco.mk
else ifeq ($(PART),lillebaelt_oc_1200)
include eco/eco_1200.mk
else
include lp/lp.mk
endif

tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) signoff verilator openroad $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

model:
	$(PYTHON) -m model.selftest

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_bench_$(PART)

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff_early_$(PART)

# the crossing tests with late-resolving synchronizers on the rtl at the part's clock, after the
# injector's self-test. The same bench on the rtl of release 1.0, built without the part's defines
# as release 1.0 was, must show both races among the misses of its runs, after its STATUS[2] misses.
BENCH_LATE := bash tools/bench_late.sh -b .
BENCH_LATE_DIR := build/bench_late_$(PART)

# release 2.1's bench change is folded into tb/, and every hunk of its patch must be found there
tb_holds_patch = patch -s -R --dry-run -p1 -d $(1) < eco/tb_1200.patch || { echo "$(1)/tb does not hold eco/tb_1200.patch"; exit 1; }

# the grade's releases also run the locked bench at the part's clock and at a clk of 3.3 ns for the
# fabric resets of DR-24: rtl/ reads ID revision 0x01, release 2.2 (rtl/ with
# eco/rtl_1200.patch) reads 0x11. A fabric reset of 10 ns, under 4 clk cycles, must lose a CTRL copy, and the
# other release's ID and a word-0 term outside the read gating (DR-25) must fail
RELEASE_22_SRC := $(BENCH_LATE_DIR)/release_2.2_src
ID_UNGATED_SRC := $(BENCH_LATE_DIR)/id_ungated_src

# $(1) the release, $(2) its rtl, $(3) its ID revision
define bench_late_release
	$(BENCH_LATE) -j 4 -r $(2) -a '+period_ns=$(CLK_PERIOD_NS) +id_revision=$(3)' -l tests/cases/bench_late_1200.list \
	  -o $(BENCH_LATE_DIR)/release_$(1) > $(BENCH_LATE_DIR)/release_$(1).txt || { cat $(BENCH_LATE_DIR)/release_$(1).txt; exit 1; }
	@tail -1 $(BENCH_LATE_DIR)/release_$(1).txt
	$(BENCH_LATE) -j 4 -r $(2) -a '+period_ns=3.3 +id_revision=$(3)' -l tests/cases/bench_late_1200_slow.list \
	  -o $(BENCH_LATE_DIR)/release_$(1)_slow > $(BENCH_LATE_DIR)/release_$(1)_slow.txt || { cat $(BENCH_LATE_DIR)/release_$(1)_slow.txt; exit 1; }
	@tail -1 $(BENCH_LATE_DIR)/release_$(1)_slow.txt
	$(BENCH_LATE) -j 4 -r $(2) -a '+period_ns=3.3 +id_revision=$(3) +fabric_reset_ns=10' -l tests/cases/bench_late_1200_slow.list \
	  -o $(BENCH_LATE_DIR)/release_$(1)_short > $(BENCH_LATE_DIR)/release_$(1)_short.txt; test $$? -eq 1
	grep -q '^FAIL .*seed=5,late_sync=50,.* stale acknowledge' $(BENCH_LATE_DIR)/release_$(1)_short.txt
	grep -q '^FAIL .*seed=12,late_sync=50,.* stale acknowledge' $(BENCH_LATE_DIR)/release_$(1)_short.txt
	@tail -1 $(BENCH_LATE_DIR)/release_$(1)_short.txt
endef

bench-late:
	rm -rf $(BENCH_LATE_DIR)/release_1.0_src
	mkdir -p $(BENCH_LATE_DIR)/release_1.0_src
	cp -r rtl $(BENCH_LATE_DIR)/release_1.0_src/
	patch -s -R -p1 -d $(BENCH_LATE_DIR)/release_1.0_src < eco/rtl_status.patch
	patch -s -R -p1 -d $(BENCH_LATE_DIR)/release_1.0_src < eco/rtl.patch
	$(BENCH_LATE) --self-test -r rtl -o $(BENCH_LATE_DIR)/self $(if $(ID_REVISION),-a +id_revision=$(ID_REVISION))
	$(BENCH_LATE) -j 4 -r rtl -a '+period_ns=$(CLK_PERIOD_NS)$(if $(ID_REVISION), +id_revision=$(ID_REVISION))' \
	  -l tests/cases/bench_late.list -o $(BENCH_LATE_DIR)/rtl \
	  > $(BENCH_LATE_DIR)/rtl.txt || { cat $(BENCH_LATE_DIR)/rtl.txt; exit 1; }
	@tail -1 $(BENCH_LATE_DIR)/rtl.txt
	RTL_DEFINES= $(BENCH_LATE) -j 2 -r $(BENCH_LATE_DIR)/release_1.0_src/rtl -l tests/cases/bench_late_races.list -o $(BENCH_LATE_DIR)/release_1.0 \
	  > $(BENCH_LATE_DIR)/release_1.0.txt; test $$? -eq 1
	grep -q '^MISS .*counter 0 read' '$(BENCH_LATE_DIR)/release_1.0/test=reset_min,seed=2,late_sync=25.log'
	grep -q '^MISS .*req_ready seen high' '$(BENCH_LATE_DIR)/release_1.0/test=reset_min,seed=3,late_sync=50.log'
	@echo "bench late: release 1.0 shows both races, and the rtl at $(CLK_PERIOD_PS) ps is counted above"
ifeq ($(PART),lillebaelt_oc_1200)
	$(call tb_holds_patch,.)
	rm -rf $(RELEASE_22_SRC) $(ID_UNGATED_SRC)
	mkdir -p $(RELEASE_22_SRC) $(ID_UNGATED_SRC)
	cp -r rtl $(RELEASE_22_SRC)/
	patch -s -p1 -d $(RELEASE_22_SRC) < eco/rtl_1200.patch
	cp -r rtl $(ID_UNGATED_SRC)/
	patch -s -p1 -d $(ID_UNGATED_SRC) < tests/cases/bench_late_id_ungated.patch
	$(call bench_late_release,rtl,rtl,0x01)
	$(call bench_late_release,2.2,$(RELEASE_22_SRC)/rtl,0x11)
	$(BENCH_LATE) -r $(RELEASE_22_SRC)/rtl -o $(BENCH_LATE_DIR)/release_2.2_id_01 '+test=latency +period_ns=$(CLK_PERIOD_NS) +id_revision=0x01' \
	  > $(BENCH_LATE_DIR)/release_2.2_id_01.txt; test $$? -eq 1
	grep -q '^FAIL .*read of 0x000 returned 0x4f4311' $(BENCH_LATE_DIR)/release_2.2_id_01.txt
	$(BENCH_LATE) -r rtl -o $(BENCH_LATE_DIR)/rtl_id_11 '+test=latency +period_ns=$(CLK_PERIOD_NS) +id_revision=0x11' \
	  > $(BENCH_LATE_DIR)/rtl_id_11.txt; test $$? -eq 1
	grep -q '^FAIL .*read of 0x000 returned 0x4f4301' $(BENCH_LATE_DIR)/rtl_id_11.txt
	$(BENCH_LATE) -r $(ID_UNGATED_SRC)/rtl -o $(BENCH_LATE_DIR)/id_ungated \
	  '+test=reset_fabric +seed=1 +late_sync=50 +period_ns=$(CLK_PERIOD_NS) +id_revision=0x11' > $(BENCH_LATE_DIR)/id_ungated.txt; test $$? -eq 1
	grep -q '^MISS .*ahb_hrdata 0x00001000 while hresetn is low' $(BENCH_LATE_DIR)/id_ungated/*.log
	grep -q '^MISS .*ahb_hrdata 0x00001000 in the data phase of an IDLE transfer to 0x00[0-3]' $(BENCH_LATE_DIR)/id_ungated/*.log
	@echo "bench late: rtl/ and release 2.2 pass the bench, and the short fabric reset, the other ID and the ungated word 0 fail as they must"
endif
ifeq ($(PART),lillebaelt_oc_lp)
	$(BENCH_LATE) -r rtl -o $(BENCH_LATE_DIR)/release_1.2_id_01 '+test=latency +period_ns=$(CLK_PERIOD_NS) +id_revision=0x01' \
	  > $(BENCH_LATE_DIR)/release_1.2_id_01.txt; test $$? -eq 1
	grep -q '^FAIL .*read of 0x000 returned 0x4f4302' $(BENCH_LATE_DIR)/release_1.2_id_01.txt
	@echo "bench late: release 1.2 reads ID revision 0x02, and the bench that expects 0x01 fails on it"
endif

# the layout that the grade is held to by the frozen check
release-1.1-layout:
	$(MAKE) PART=lillebaelt_oc build/lillebaelt_oc_eco/9_final.def

check-floorplan: $(BUILD_DIR)/3_place.def $(BUILD_DIR)/4_scan.def $(BUILD_DIR)/scan_chains.txt
	openroad -python -exit checks/floorplan_check.py --floorplan $(BUILD_DIR)/1_floorplan.def --placed $(BUILD_DIR)/3_place.def \
	  --scan $(BUILD_DIR)/4_scan.def --chains $(BUILD_DIR)/scan_chains.txt --part $(PART)

# the floorplan check must fail on a layout that breaks its rules
check-floorplan-faults: $(BUILD_DIR)/3_place.def $(BUILD_DIR)/4_scan.def $(BUILD_DIR)/scan_chains.txt
	bash tests/cases/floorplan_faults.sh $(BUILD_DIR) $(PART)

# shift through every chain of the stitched netlist, and its planted faults must fail
SCAN_SHIFT := $(BUILD_DIR)/scan_shift
check-scan: $(BUILD_DIR)/4_scan.def $(BUILD_DIR)/scan_chains.txt
	$(call run_logged,$(FLOW_ENV) $(PNR_RUN) checks/scan_shift.tcl,$(SCAN_SHIFT).log)
	$(PYTHON) checks/scan_shift.py --netlist $(SCAN_SHIFT)/$(DESIGN).v --chains $(BUILD_DIR)/scan_chains.txt --work $(SCAN_SHIFT) --threads $(THREADS)
	bash tests/cases/scan_shift_faults.sh $(BUILD_DIR) $(DESIGN)

# negative placed slack passes only while tb/pending lists it, and a made-up negative log must fail
check-place-timing: $(BUILD_DIR)/3_place.def
	@mkdir -p $(CHECK_DIR)
	! $(PYTHON) checks/place_timing.py tests/cases/place_negative.log /dev/null --part $(PART) > $(CHECK_DIR)/place_timing_bad.log
	grep -q '^FAIL place_setup_slack:' $(CHECK_DIR)/place_timing_bad.log
	$(PYTHON) checks/place_timing.py $(BUILD_DIR)/3_place.log tb/pending --part $(PART)

# the routed design: unrouted nets, router violations, wiring faults, unconstrained endpoints,
# constraints that match nothing, supplies and slack, each failing unless tb/pending lists it
check-route: $(BUILD_DIR)/8_eco.odb
	@mkdir -p $(CHECK_DIR)
	! $(PYTHON) checks/route_check.py tests/cases/route_faults.log /dev/null --part $(PART) > $(CHECK_DIR)/route_bad.log
	test "$$(grep -c '^FAIL ' $(CHECK_DIR)/route_bad.log)" -eq 6
	$(PYTHON) checks/route_check.py $(BUILD_DIR)/8_eco.log tb/pending --part $(PART)

# four-state reset simulation from each power-up order, and its bad inputs must fail
reset-four-state:
	bash tools/reset_four_state.sh build

# the final netlist from an unknown state with the macro and cell models, and a cut reset that must fail
reset-four-state-netlist: $(BUILD_DIR)/views/$(DESIGN).v
	bash tools/reset_four_state_netlist.sh $(BUILD_DIR)/views/$(DESIGN).v $(BUILD_DIR)/reset_four_state_netlist

# equivalence of the flow's last netlist and the rtl, and a planted fault that the proof must find
EQUIV_NETLIST := $(BUILD_DIR)/views/$(DESIGN).v
EQUIV_FAULT := tests/cases/equivalence_feed_valid_inverted.sed
EQUIV_ENV := DESIGN=$(DESIGN) NUM_COLLECTORS=$(NUM_COLLECTORS) RTL_FILES='$(RTL_FILES)' SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out

equivalence: $(EQUIV_NETLIST)
	$(EQUIV_ENV) $(EQUIV_RUN) $(EQUIV_NETLIST) $(BUILD_DIR)/synth $(BUILD_DIR)/equivalence

equivalence-fault: $(EQUIV_NETLIST)
	$(EQUIV_ENV) $(EQUIV_RUN) --expect-fail $(EQUIV_FAULT) $(EQUIV_NETLIST) $(BUILD_DIR)/synth $(BUILD_DIR)/equivalence_fault

# layout checks of the targets that sign-off does not measure, on the final DEF. Extraction and the
# timing sessions run on the place-and-route tool, which takes OpenROAD's commands.
CHECK_DEF ?= $(BUILD_DIR)/9_final.def
CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_SPEF ?= $(CHECK_DIR)/$(basename $(notdir $(CHECK_DEF))).spef
CHECK_RUN = $(PNR_RUN)
BANK_SLACK_TABLE ?= runs/$(subst lillebaelt_oc,bank_slack,$(PART)).rst
RUN_NAME ?=

# parasitics of the routed DEF, extracted once for both timing checks. For the clock tree
# stage's DEF, which has no wires, give CHECK_SPEF= and the sessions estimate from placement.
$(CHECK_DIR)/%.spef: $(CHECK_DEF) checks/extract.tcl
	@mkdir -p $(CHECK_DIR)
	$(call run_logged,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_RUN) checks/extract.tcl,$(CHECK_DIR)/extract.log)

check-clock: $(CHECK_DEF) $(CHECK_SPEF)
	@mkdir -p $(CHECK_DIR)
	! $(PYTHON) checks/clock_tree.py --arrivals tests/cases/clock_tree_skewed.tsv --macros 1 --part $(PART) --pending /dev/null > $(CHECK_DIR)/clock_bad.log
	grep -q '^FAIL clock_skew:' $(CHECK_DIR)/clock_bad.log
	! $(PYTHON) checks/clock_tree.py --arrivals tests/cases/clock_tree_insertion_miss.tsv --macros 1 --part lillebaelt_oc \
	  --pending tests/cases/clock_insertion_lp.pending > $(CHECK_DIR)/clock_insertion_other_part.log
	grep -q '^FAIL clock_insertion: clk at SS:' $(CHECK_DIR)/clock_insertion_other_part.log
	$(PYTHON) checks/clock_tree.py --arrivals tests/cases/clock_tree_insertion_miss.tsv --macros 1 --part lillebaelt_oc_lp \
	  --pending tests/cases/clock_insertion_lp.pending > $(CHECK_DIR)/clock_insertion_own_part.log
	grep -q '^OPEN clock_insertion: clk at SS:' $(CHECK_DIR)/clock_insertion_own_part.log
	grep -qx '11 passed, 1 open, 0 failed' $(CHECK_DIR)/clock_insertion_own_part.log
	$(PYTHON) checks/clock_tree.py --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECK_DIR)/clock --runner '$(CHECK_RUN)' --part $(PART)

check-bank-slack: $(CHECK_DEF) $(CHECK_SPEF)
	@mkdir -p $(CHECK_DIR)
	! $(PYTHON) checks/bank_slack.py --measured tests/cases/bank_slack_negative.tsv --table $(CHECK_DIR)/bank_slack_bad.rst \
	  --part $(PART) --pending /dev/null > $(CHECK_DIR)/bank_slack_bad.log
	grep -q '^FAIL bank_grant_slack:' $(CHECK_DIR)/bank_slack_bad.log
	! $(PYTHON) checks/bank_slack.py --measured tests/cases/bank_slack_gate_negative.tsv --gates --table $(CHECK_DIR)/bank_slack_gate_bad.rst \
	  --part $(PART) --pending /dev/null > $(CHECK_DIR)/bank_slack_gate_bad.log
	grep -q '^FAIL bank_gate_hold_slack:' $(CHECK_DIR)/bank_slack_gate_bad.log
	@test -n "$(RUN_NAME)" || { echo "give RUN_NAME, the run that the table in $(BANK_SLACK_TABLE) names"; exit 1; }
	$(PYTHON) checks/bank_slack.py --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECK_DIR)/bank_slack \
	  --table $(BANK_SLACK_TABLE) --run '$(RUN_NAME)' --runner '$(CHECK_RUN)' --part $(PART) $(BANK_SLACK_GATES)

# the worst setup path of each class of the plan's budget table, flat at SS with the given parasitics
check-path-classes: $(CHECK_DEF) $(CHECK_SPEF)
	@mkdir -p $(CHECK_DIR)
	$(call run_logged,CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=SS CHECK_SPEF=$(CHECK_SPEF) CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
	  CLASS_OUTPUT=$(CHECK_DIR)/path_classes.tsv CLASS_REPORT=$(CHECK_DIR)/path_classes_scan.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_RUN) checks/path_classes.tcl,$(CHECK_DIR)/path_classes.log)
	grep -q '^end$$' $(CHECK_DIR)/path_classes.tsv
	grep '^class' $(CHECK_DIR)/path_classes.tsv

check-utilization: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	! openroad -python -exit -no_splash checks/utilization.py --def tests/cases/utilization_no_rows.def > $(CHECK_DIR)/utilization_bad.log 2>&1
	grep -q '^FAIL utilization: .* has no rows' $(CHECK_DIR)/utilization_bad.log
	openroad -python -exit -no_splash checks/utilization.py --def $(CHECK_DEF) --floorplan $(dir $(CHECK_DEF))1_floorplan.def

check-vt: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	! openroad -python -exit -no_splash checks/vt_mix.py --def tests/cases/vt_mix_slvt_heavy.def --part $(PART) --pending /dev/null > $(CHECK_DIR)/vt_bad.log 2>&1
	grep -q '^FAIL vt_mix:' $(CHECK_DIR)/vt_bad.log
	openroad -python -exit -no_splash checks/vt_mix.py --def $(CHECK_DEF) --part $(PART)

# the whole sign-off of a clean build, then the project's own checks; its misses are the next work
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which the record check holds later runs to
SIGNOFF_ARGS :=

# the whole sign-off of the part's release (1.3, 2.2 or 1.2) on a clean build of the layouts below it,
# then the project's own checks (eco/status.mk)
signoff: status-signoff

ifeq ($(PART),lillebaelt_oc)
part-ci: bench place early check-floorplan check-floorplan-faults check-scan check-place-timing \
	check-route equivalence equivalence-fault bench-late eco-ci status-ci
	bash tools/reset_four_state.sh $(STATUS_DIR) $(STATUS_SRC)/rtl
else
part-ci: bench place early check-floorplan check-floorplan-faults check-scan check-place-timing \
	check-route equivalence equivalence-fault check-spares bench-late $(PART_CI)
endif

# spare cells of each kind within reach of every unit, and a layout without them must fail
SPARE_DEF = $(if $(filter lillebaelt_oc,$(PART)),$(STATUS_BUILD),$(BUILD_DIR))/9_final.def

check-spares: $(SPARE_DEF)
	bash tests/cases/spare_cells_faults.sh $(SPARE_DEF) $(dir $(SPARE_DEF))checks/spare_faults $(PART)
	openroad -python -exit -no_splash checks/spare_cells.py --def $(SPARE_DEF) --part $(PART) $(SPARE_REACH)

# the three layouts side by side, each on its own build folder, the ECOs of releases 2.1 and 2.2 after
# the grade's, then the frozen checks of the grade and of release 1.2 against the release 1.1 layout, and the DEF
# checksums of the released layouts
ci: model
	@echo "ci: layouts started at $$(date +%T)"
	$(MAKE) -j3 ci-lillebaelt_oc ci-lillebaelt_oc_1200 ci-lillebaelt_oc_lp
	@echo "ci: frozen checks started at $$(date +%T)"
	$(MAKE) release-1.1-layout
	$(MAKE) -j2 frozen-lillebaelt_oc_1200 frozen-lillebaelt_oc_lp
	$(MAKE) check-released-defs
	@echo "ci: finished at $$(date +%T)"

ci-%:
	$(MAKE) PART=$* part-ci
	@echo "ci: $* finished at $$(date +%T)"

ci-lillebaelt_oc_1200:
	$(MAKE) PART=lillebaelt_oc_1200 part-ci
	@echo "ci: lillebaelt_oc_1200 finished at $$(date +%T)"
	$(MAKE) PART=lillebaelt_oc_1200 status-ci
	@echo "ci: release 2.2 finished at $$(date +%T)"

# the frozen check of a part whose layout and release 1.1's are built, without make's stamps of
# release 1.1, which two of these side by side would write at once
frozen-%:
	signoff run signoff/$*.toml --only frozen --out build/signoff_frozen_$*

# the final DEFs of the released layouts against the checksums of their runs of record
released-layouts:
	$(MAKE) -j2 released-layout-lillebaelt_oc released-layout-lillebaelt_oc_1200

released-layout-%:
	$(MAKE) PART=$* build/$*_status/9_final.def

check-released-defs:
	sed 's|  |  build/|' runs/released_defs.md5 | md5sum -c


clean:
	rm -rf $(BUILD_DIR)/synth build/count_* $(BUILD_DIR)/views $(BUILD_DIR)/scan_shift $(BUILD_DIR)/scan_shift_faults $(BUILD_DIR)/equivalence $(BUILD_DIR)/equivalence_fault \
	  $(HANDOFF_DIR) $(VIEW_CHECK_DIR)
	rm -f $(foreach stage,1_floorplan 2_pdn 3_place 4_scan 5_cts 6_grt 7_route 7_shift 8_eco 9_final,$(addprefix $(BUILD_DIR)/$(stage),.odb .sha256 .log)) \
	  $(BUILD_DIR)/3_place.def $(BUILD_DIR)/4_scan.def $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.gds
	rm -rf $(ECO_DIR) $(ECO_BUILD)
