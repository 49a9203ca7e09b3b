# Antalya-CWE: synthesis of both levels and the layout of the slice

BUILD ?= build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all FORCE
all: synth-slice synth-top check-floorplan
FORCE:

.DELETE_ON_ERROR:

include tools/tools.mk

ROOT := $(CURDIR)
KIT := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT)/lib/NLDM

include flow/common/layout.mk

# ---------------------------------------------------------------- synthesis

SYNTH_DIR := $(BUILD)/synth
RTL_FILES ?= rtl/cwe_pkg.sv $(filter-out rtl/cwe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the slow corner, LVT ahead of SLVT
SYNTH_LIBS := $(foreach vt,LVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib
SYNTH_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT)/lef/fakeram7_128x64.lef
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_LEFS)

.PHONY: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/cwe_slice.v
synth-top: $(SYNTH_DIR)/cwe_top.v

$(SYNTH_DIR)/cwe_slice.inputs: FORCE
	@$(call digest,$(SYNTH_INPUTS) constraints/cwe_slice.sdc)

$(SYNTH_DIR)/cwe_top.inputs: FORCE
	@$(call digest,$(SYNTH_INPUTS) constraints/cwe_top.sdc)

# synthesis at the layouts' thread count (see LAYOUT_THREADS)
$(SYNTH_DIR)/cwe_slice.v $(SYNTH_DIR)/cwe_top.v: override NUM_CORES = $(LAYOUT_THREADS)

$(SYNTH_DIR)/cwe_slice.v: $(SYNTH_DIR)/cwe_slice.inputs
	@echo "synthesis of cwe_slice, log in $(SYNTH_DIR)/cwe_slice.log"
	@$(call synthesize,slice,constraints/cwe_slice.sdc,$(SYNTH_DIR)/cwe_slice.log)
	@grep -v '^#' $(SYNTH_DIR)/cwe_slice.results.txt

$(SYNTH_DIR)/cwe_top.v: $(SYNTH_DIR)/cwe_top.inputs
	@echo "synthesis of cwe_top, log in $(SYNTH_DIR)/cwe_top.log"
	@$(call synthesize,top,constraints/cwe_top.sdc,$(SYNTH_DIR)/cwe_top.log)
	@grep -v '^#' $(SYNTH_DIR)/cwe_top.results.txt

# ------------------------------------------------------------- slice layout

SLICE_WORK := $(abspath $(BUILD))/slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/cwe_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_FLOW := flow/slice

# the kit's list less the scan flops, and DFFHQx4, which has no scan twin
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

SLICE_CONFIG = $(ROOT)/$(SLICE_FLOW)/config.mk
SLICE_ORFS_VARIABLES = CWE_ROOT=$(ROOT) CWE_SYNTH_DIR=$(abspath $(SYNTH_DIR)) NUM_CORES=$(LAYOUT_THREADS)
ORFS_SLICE = $(call orfs,SLICE)

SLICE_COMMON = $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/rc.tcl

$(eval $(call layout_inputs,SLICE,$(SYNTH_DIR)/cwe_slice.v,constraints/cwe_slice.sdc))

$(eval $(call layout_step,SLICE,1_synth,1_2_yosys.v 1_2_yosys.sdc,))
$(eval $(call layout_step,SLICE,2_1_floorplan,1_synth.odb 1_synth.sdc,$(SYNTH_DIR)/cwe_slice.stat.txt \
	$(SLICE_FLOW)/floorplan.py $(SLICE_FLOW)/outline.tcl $(SLICE_FLOW)/post_floorplan.tcl \
	$(SLICE_FLOW)/pins.tcl flow/common/scan_swap.tcl))
$(eval $(call layout_step,SLICE,2_2_floorplan_macro,2_1_floorplan.odb 2_1_floorplan.sdc,$(SLICE_FLOW)/macros.tcl))
$(eval $(call layout_step,SLICE,2_3_floorplan_tapcell,2_2_floorplan_macro.odb 2_1_floorplan.sdc,))
$(eval $(call layout_step,SLICE,2_4_floorplan_pdn,2_3_floorplan_tapcell.odb 2_1_floorplan.sdc, \
	$(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/post_pdn.tcl))
$(eval $(call layout_step,SLICE,3_1_place_gp_skip_io,2_floorplan.odb 2_floorplan.sdc, \
	$(SLICE_FLOW)/stitch.tcl flow/common/scan_stitch.tcl))
$(eval $(call layout_step,SLICE,3_2_place_iop,3_1_place_gp_skip_io.odb 2_floorplan.sdc,))
$(eval $(call layout_step,SLICE,3_3_place_gp,3_2_place_iop.odb 2_floorplan.sdc,))
$(eval $(call layout_step,SLICE,3_4_place_resized,3_3_place_gp.odb 2_floorplan.sdc,))
$(eval $(call layout_step,SLICE,3_5_place_dp,3_4_place_resized.odb 2_floorplan.sdc,$(SLICE_FLOW)/post_place.tcl))

# constraints that a step writes beside its database
$(SLICE_RESULTS)/1_synth.sdc: $(SLICE_RESULTS)/1_synth.odb ;
$(SLICE_RESULTS)/2_1_floorplan.sdc: $(SLICE_RESULTS)/2_1_floorplan.odb ;
$(SLICE_RESULTS)/2_floorplan.sdc: $(SLICE_RESULTS)/2_floorplan.odb ;

# the stage databases that the next stage reads
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_SLICE) do-2_floorplan do-2_floorplan.sdc

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_5_place_dp.odb
	$(ORFS_SLICE) do-3_place do-3_place.sdc

# clock tree
$(SLICE_RESULTS)/3_place.sdc: $(SLICE_RESULTS)/3_place.odb ;
SLICE_BACKEND = $(SLICE_FLOW)/backend.mk
SLICE_REPORT_TCL = $(SLICE_FLOW)/sram_clock.tcl $(SLICE_FLOW)/reports.tcl flow/common/reports.tcl
$(eval $(call layout_step,SLICE,4_1_cts,3_place.odb 3_place.sdc,$(SLICE_BACKEND) \
	$(SLICE_FLOW)/post_cts.tcl flow/common/tree_repair.tcl $(SLICE_REPORT_TCL) constraints/cwe_slice.sdc))
$(SLICE_RESULTS)/4_cts.sdc: $(SLICE_RESULTS)/4_1_cts.odb ;
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/4_1_cts.odb
	$(ORFS_SLICE) do-4_cts

# routing
$(eval $(call layout_step,SLICE,5_1_grt,4_cts.odb 4_cts.sdc,$(SLICE_BACKEND) $(SLICE_FLOW)/post_grt.tcl \
	$(SLICE_REPORT_TCL)))
$(SLICE_RESULTS)/5_1_grt.sdc: $(SLICE_RESULTS)/5_1_grt.odb ;
$(eval $(call layout_step,SLICE,5_2_route,5_1_grt.odb 5_1_grt.sdc,$(SLICE_BACKEND)))
$(eval $(call layout_step,SLICE,5_3_fillcell,5_2_route.odb 5_1_grt.sdc,$(SLICE_BACKEND)))
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_3_fillcell.odb
	$(ORFS_SLICE) do-5_route do-5_route.sdc
$(SLICE_RESULTS)/5_route.sdc: $(SLICE_RESULTS)/5_route.odb ;

# final database, DEF, netlist and parasitics, then the GDS
$(eval $(call layout_stamp,SLICE,6_final,5_route.odb 5_route.sdc,$(SLICE_BACKEND),$(LAYOUT_DONT_USE)))
$(SLICE_RESULTS)/6_final.odb: $(SLICE_STAMPS)/6_final.inputs
	$(ORFS_SLICE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef: \
	$(SLICE_RESULTS)/6_final.odb ;
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def
	$(ORFS_SLICE) do-gds

# Timing views, a corner a session, and the timing of each mode and corner.
# CORNERS on the command line leaves a session one corner's libraries.
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/cwe_slice/base
$(eval $(call layout_stamp,SLICE,views,6_final.odb 6_final.spef,$(SLICE_BACKEND) flow/common/block_views.tcl \
	constraints/cwe_slice.sdc,$(LAYOUT_DONT_USE)))
$(SLICE_VIEWS)/cwe_slice_%.lib: $(SLICE_STAMPS)/views.inputs
	$(ORFS_SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/block_views.tcl RUN_LOG_NAME_STEM=7_views_$* \
		CORNERS=$* VIEWS_DIR=$(SLICE_VIEWS) BLOCK_LEF=$(if $(filter slow,$*),1,0)
$(SLICE_VIEWS)/cwe_slice.lef: $(SLICE_VIEWS)/cwe_slice_slow.lib ;

$(eval $(call layout_stamp,SLICE,timing,6_final.odb 6_final.spef,$(SLICE_BACKEND) \
	$(SLICE_FLOW)/final_timing.tcl $(SLICE_REPORT_TCL) constraints/cwe_slice.sdc,$(LAYOUT_DONT_USE)))
$(SLICE_REPORTS)/7_timing_%.rpt: $(SLICE_STAMPS)/timing.inputs
	$(ORFS_SLICE) run RUN_SCRIPT=$(ROOT)/$(SLICE_FLOW)/final_timing.tcl RUN_LOG_NAME_STEM=7_timing_$* \
		SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*))

SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/cwe_slice,.lef _slow.lib _typ.lib _fast.lib)
SLICE_TIMING_FILES = $(foreach mode,func shift,$(foreach corner,slow typ fast, \
	$(SLICE_REPORTS)/7_timing_$(mode)_$(corner).rpt))

.PHONY: floorplan-slice place-slice check-floorplan cts-slice route-slice gds-slice views-slice \
	timing-slice slice
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_place.odb
cts-slice: $(SLICE_RESULTS)/4_cts.odb
route-slice: $(SLICE_RESULTS)/5_route.odb
gds-slice: $(SLICE_RESULTS)/6_final.gds
views-slice: $(SLICE_VIEW_FILES)
timing-slice: $(SLICE_TIMING_FILES)
	@grep -H "WNS" $^
slice: gds-slice views-slice timing-slice

check-floorplan: $(SLICE_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --config $(SLICE_FLOW)/config.mk \
		--floorplan $(SLICE_RESULTS)/2_floorplan.def --placed $(SLICE_RESULTS)/3_place.def \
		--chains $(SLICE_RESULTS)/scan_chains.json --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef \
		$(addprefix --lef ,$(wordlist 2,$(words $(SYNTH_LEFS)),$(SYNTH_LEFS)))

# picture of the routed slice, for the README
SLICE_PICTURE := $(SLICE_WORK)/cwe_slice_routed.png
$(SLICE_PICTURE): $(SLICE_RESULTS)/6_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=500 \
		openroad -exit -no_splash flow/common/picture.tcl > $(SLICE_WORK)/picture.log 2>&1

.PHONY: picture-slice
picture-slice: $(SLICE_PICTURE)
	cp $< doc/cwe_slice_routed.png

# other levels
-include flow/top/top.mk
include flow/common/picture.mk
include flow/ci.mk
include flow/common/shift_power.mk
include flow/handoff.mk
include flow/top/flat.mk
