include tools/tools.mk

DESIGN := lillebaelt_oc
BUILD_DIR := build/$(DESIGN)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
NUM_COLLECTORS := 3
COUNT_SIZES := 1 2 3

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/func.sdc
NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v

export PLATFORM_DIR THREADS

.PHONY: all synth floorplan pdn place count clean FORCE model bench early check-floorplan check-floorplan-faults check-place-timing tools-check ci picture
.DELETE_ON_ERROR:
.NOTPARALLEL: count

all: place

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

# synthesis
define synthesis
	@test -n "$(RTL_FILES)" || { echo "no rtl/*.sv to synthesize"; exit 1; }
	$(call run_logged,DESIGN=$(DESIGN) SYNTH_DIR=$(dir $@) NUM_COLLECTORS=$(1) SDC_FILE=$(SDC_FILE) RTL_FILES='$(RTL_FILES)' $(SYNTH_RUN),$(dir $@)synth.log)
endef

synth: $(NETLIST)
	@cat $(BUILD_DIR)/synth/synth_summary.txt

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_INPUTS),$(DESIGN) NUM_COLLECTORS=$(NUM_COLLECTORS) $(SYNTH_VERSION))

$(NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	$(call synthesis,$(NUM_COLLECTORS))

# cell count at each size
count: $(foreach size,$(COUNT_SIZES),build/count_$(size)/$(DESIGN).v)
	@for size in $(COUNT_SIZES); do \
	  echo "NUM_COLLECTORS=$$size $$(grep -E '^(cells|flops|cell_area_um2) ' build/count_$$size/synth_summary.txt | tr '\n' ' ')"; \
	done

.PRECIOUS: build/count_%/inputs.sha256
build/count_%/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SYNTH_INPUTS),$(DESIGN) NUM_COLLECTORS=$* $(SYNTH_VERSION))

build/count_%/$(DESIGN).v: build/count_%/inputs.sha256
	$(call synthesis,$*)

# layout stages, each a script of flow/ run from the repository root
FLOW_STAGES := floorplan pdn place
FLOW_SHARED = $(filter-out $(FLOW_STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl))
FLOW_ENV := DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

define flow_stage
$(BUILD_DIR)/$(2).sha256: $(3) FORCE
	$$(call stamp,$(3) $(SDC_FILE) flow/$(1).tcl $$(FLOW_SHARED),$$(PNR_VERSION))

$(BUILD_DIR)/$(2).odb: $(BUILD_DIR)/$(2).sha256
	@test -f flow/$(1).tcl || { echo "flow/$(1).tcl is missing"; exit 1; }
	$$(call run_logged,$(FLOW_ENV) $$(PNR_RUN) flow/$(1).tcl,$(BUILD_DIR)/$(2).log)

$(1): $(BUILD_DIR)/$(2).odb
endef

$(eval $(call flow_stage,floorplan,1_floorplan,$(NETLIST)))
$(eval $(call flow_stage,pdn,2_pdn,$(BUILD_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,place,3_place,$(BUILD_DIR)/2_pdn.odb))

place: $(BUILD_DIR)/3_place.def
$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# the README's layout picture, drawn from the placed DEF and scaled down
picture: $(BUILD_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -gui -no_splash flow/picture.tcl
	convert $(BUILD_DIR)/3_place.png -resize 560x doc/layout.png

# checks
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTHON := python3

tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) signoff verilator openroad $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

model:
	$(PYTHON) -m model.selftest

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_bench

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff_early

check-floorplan: $(BUILD_DIR)/3_place.def
	openroad -python -exit checks/floorplan_check.py --floorplan $(BUILD_DIR)/1_floorplan.def --placed $(BUILD_DIR)/3_place.def

# the floorplan check must fail on a layout that breaks its rules
check-floorplan-faults: $(BUILD_DIR)/3_place.def
	bash tests/cases/floorplan_faults.sh $(BUILD_DIR)

# negative placed slack passes only while signoff/pending lists it, and a made-up negative log must fail
check-place-timing: $(BUILD_DIR)/3_place.def
	! $(PYTHON) checks/place_timing.py tests/cases/place_negative.log /dev/null > /dev/null
	$(PYTHON) checks/place_timing.py $(BUILD_DIR)/3_place.log signoff/pending

ci: model bench place early check-floorplan check-floorplan-faults check-place-timing

clean:
	rm -rf $(BUILD_DIR)/synth build/count_*
	rm -f $(foreach stage,1_floorplan 2_pdn 3_place,$(addprefix $(BUILD_DIR)/$(stage),.odb .sha256 .log)) $(BUILD_DIR)/3_place.def
