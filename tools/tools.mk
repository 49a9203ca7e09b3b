# Synthesis by gatesyn, place and route by laypnr through ORFS

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# $(call synthesize,LEVEL,SDC,LOG) runs the synthesis script on RTL_FILES
synthesize = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" NUM_CORES=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl $(1) $(SYNTH_DIR) $(2) $(RTL_FILES) > $(3) 2>&1

# ORFS's layout stages run in laypnr
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR)
