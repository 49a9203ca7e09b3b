# Synthesis by gatesyn, place and route by laypnr through ORFS

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# netlist testbenches are built by poppy, which takes Verilator's options
SIM_VERILATE ?= poppy verilate

# $(call synthesize,LEVEL,SDC,LOG) runs the synthesis script on RTL_FILES
synthesize = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl $(1) $(SYNTH_DIR) $(2) $(RTL_FILES) > $(3) 2>&1

# ORFS's layout stages run in laypnr, with its own repair options and steps
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR) ROUTER_REPAIR_ARGS='$(ROUTER_REPAIR_ARGS)' \
	ROUTER_ROUTED_REPAIR=$(ROUTER_ROUTED_REPAIR)

# laypnr's own repair options and steps, which the top's layout hooks take when set.
# On the global routes repair moves no placed cell, which keeps the clock tree as built.
ROUTER_REPAIR_ARGS = -skip_cell_moves
ROUTER_ROUTED_REPAIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/routed_repair.tcl

# laypnr as a plain timer, for the flat timing of the top; the script sets its threads
TIMING_SHELL = $(LAYPNR) -exit -no_init -no_splash
