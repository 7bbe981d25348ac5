SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)
PNR_VERSION = $(shell $(PNR_TOOL) --version)

# synthesis takes its settings from the environment
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# equivalence of a netlist and the rtl, run in a work folder with a wall-clock budget
EQUIV_WALL_S := 900
EQUIV_RUN = EQUIV_WALL_S=$(EQUIV_WALL_S) tools/eqcheck.sh
