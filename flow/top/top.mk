# Top level: floorplan, scan, power grid, early drop analysis, placement,
# then clock tree, routing, GDS and the timing of both modes
#
# Each stage runs alone through its do- target, and only when the digest of its inputs
# changes, so a touch redoes nothing. The synthesis results are marked old (-o), which keeps
# the stock flow from ever synthesizing; a new netlist reaches it through the copies below.

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(TOP_ROOT)/flow/top
TOP_WORK := $(abspath $(BUILD))/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/cwe_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/cwe_top/base
TOP_STAMPS := $(TOP_WORK)/stamps

# the synthesized top and the slice abstract
TOP_NETLIST ?= $(SYNTH_DIR)/cwe_top.v
TOP_SDC ?= $(TOP_ROOT)/constraints/cwe_top.sdc
SLICE_VIEWS ?= $(abspath $(BUILD))/slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/cwe_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/cwe_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/cwe_slice_fast.lib
SLICE_TYP_LIB ?= $(SLICE_VIEWS)/cwe_slice_typ.lib
SLICE_GDS ?= $(abspath $(BUILD))/slice/results/asap7/cwe_slice/base/6_final.gds
SLICE_TIMING_REPORT ?= $(abspath $(BUILD))/slice/reports/asap7/cwe_slice/base/7_timing_func_slow.rpt
TOP_LIMITS := $(TOP_ROOT)/signoff/cwe_top.limits.toml

TOP_CONFIG = $(TOP_FLOW)/config.mk
TOP_ORFS_VARIABLES = NUM_CORES=$(LAYOUT_THREADS) \
	TOP_NETLIST_FILE=$(abspath $(TOP_NETLIST)) TOP_SDC_FILE=$(abspath $(TOP_SDC)) \
	TOP_SLICE_LEF=$(abspath $(SLICE_LEF)) TOP_SLICE_SLOW_LIB=$(abspath $(SLICE_SLOW_LIB)) \
	TOP_SLICE_FAST_LIB=$(abspath $(SLICE_FAST_LIB)) TOP_SLICE_GDS=$(abspath $(SLICE_GDS)) \
	TOP_SLICE_TIMING_REPORT=$(abspath $(SLICE_TIMING_REPORT)) TOP_SLICE_TYP_LIB=$(abspath $(SLICE_TYP_LIB))
ORFS_TOP = $(call orfs,TOP)

# read by every stage
TOP_COMMON = $(TOP_FLOW)/config.mk $(TOP_FLOW)/rc.tcl $(TOP_WORK)/floorplan.mk $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)
TOP_GENERATED = $(TOP_WORK)/floorplan.mk

.PHONY: FORCE floorplan-top place-top ir-early-top
FORCE:

$(eval $(call layout_inputs,TOP,$(TOP_NETLIST),$(TOP_SDC)))

# outline and floorplan script from the slice abstract
$(TOP_WORK)/floorplan.mk $(TOP_WORK)/floorplan.tcl &: $(SLICE_LEF) $(TOP_FLOW)/floorplan.py $(TOP_ROOT)/rtl/cwe_pkg.sv
	python3 $(TOP_FLOW)/floorplan.py --lef $(SLICE_LEF) --package $(TOP_ROOT)/rtl/cwe_pkg.sv \
	  --tcl $(TOP_WORK)/floorplan.tcl --mk $(TOP_WORK)/floorplan.mk
	@touch $(TOP_WORK)/floorplan.mk $(TOP_WORK)/floorplan.tcl

$(eval $(call layout_step,TOP,1_synth,1_2_yosys.v 1_2_yosys.sdc,))
$(eval $(call layout_step,TOP,2_1_floorplan,1_synth.odb 1_synth.sdc,$(TOP_WORK)/floorplan.tcl $(TOP_FLOW)/floorplan_util.tcl \
	$(TOP_FLOW)/post_floorplan.tcl $(TOP_ROOT)/flow/common/scan_swap.tcl $(TOP_SDC)))
$(eval $(call layout_step,TOP,2_2_floorplan_macro,2_1_floorplan.odb 2_1_floorplan.sdc,))
$(eval $(call layout_step,TOP,2_3_floorplan_tapcell,2_2_floorplan_macro.odb 2_1_floorplan.sdc,$(TOP_FLOW)/tapcell.tcl))
$(eval $(call layout_step,TOP,2_4_floorplan_pdn,2_3_floorplan_tapcell.odb 2_1_floorplan.sdc,$(TOP_FLOW)/pdn.tcl))
$(eval $(call layout_step,TOP,3_1_place_gp_skip_io,2_floorplan.odb 2_floorplan.sdc,$(TOP_FLOW)/stitch.tcl \
	$(TOP_ROOT)/flow/common/scan_stitch.tcl))
$(eval $(call layout_step,TOP,3_2_place_iop,3_1_place_gp_skip_io.odb 2_floorplan.sdc,))
$(eval $(call layout_step,TOP,3_3_place_gp,3_2_place_iop.odb 2_floorplan.sdc,$(TOP_FLOW)/pre_global_place.tcl \
	$(TOP_FLOW)/post_global_place.tcl))
$(eval $(call layout_step,TOP,3_4_place_resized,3_3_place_gp.odb 2_floorplan.sdc,))
$(eval $(call layout_step,TOP,3_5_place_dp,3_4_place_resized.odb 2_floorplan.sdc,$(TOP_FLOW)/post_place.tcl \
	$(TOP_FLOW)/chains.tcl))

# constraints that a step writes beside its database
$(TOP_RESULTS)/1_synth.sdc: $(TOP_RESULTS)/1_synth.odb ;
$(TOP_RESULTS)/2_1_floorplan.sdc: $(TOP_RESULTS)/2_1_floorplan.odb ;
$(TOP_RESULTS)/2_floorplan.sdc: $(TOP_RESULTS)/2_floorplan.odb ;

# the stage databases that the next stage reads
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_TOP) do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_5_place_dp.odb
	$(ORFS_TOP) do-3_place do-3_place.sdc

# DEF copies for the tools that read no database of the router's
$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) 3_place.odb.def
	mv $(TOP_RESULTS)/3_place.odb.def $@

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.def


# Drop at the estimated workload on the first floorplan, fed only at the bumps. The DEF
# carries the grid to the bump script; the report says pass only within the top's limit.
$(TOP_RESULTS)/2_floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) 2_floorplan.odb.def
	mv $(TOP_RESULTS)/2_floorplan.odb.def $@

$(TOP_STAMPS)/ir_early.inputs: FORCE | $(TOP_RESULTS)/2_floorplan.def
	@$(call digest,$(TOP_RESULTS)/2_floorplan.def $(TOP_FLOW)/bumps.py $(TOP_FLOW)/ir_early.tcl $(TOP_LIMITS),)

$(TOP_REPORTS)/ir_early.rpt: $(TOP_STAMPS)/ir_early.inputs
	python3 $(TOP_FLOW)/bumps.py --def $(TOP_RESULTS)/2_floorplan.def --toml $(TOP_WORK)/bumps.toml \
	  --vsrc $(TOP_WORK)/ir_early
	rm -f $@
	$(ORFS_TOP) -C $(TOP_WORK)/ir_early run RUN_SCRIPT=$(TOP_FLOW)/ir_early.tcl RUN_LOG_NAME_STEM=ir_early \
	  IR_SOURCES=$(TOP_WORK)/ir_early TOP_LIMITS=$(TOP_LIMITS)
	@test -f $@

ir-early-top: $(TOP_REPORTS)/ir_early.rpt
	@cat $<
	@grep -q '^result: pass' $<

# ------------------------------------------------------------ clock tree to GDS

TOP_BACKEND = $(TOP_FLOW)/backend.mk $(TOP_FLOW)/reports.tcl $(TOP_FLOW)/clock_align.tcl \
	$(TOP_ROOT)/flow/common/reports.tcl $(TOP_ROOT)/flow/common/tree_repair.tcl
$(TOP_RESULTS)/3_place.sdc: $(TOP_RESULTS)/3_place.odb ;

# clock tree and repair against it
$(eval $(call layout_step,TOP,4_1_cts,3_place.odb 3_place.sdc,$(TOP_BACKEND) $(TOP_FLOW)/post_cts.tcl $(TOP_SDC) \
	$(SLICE_TIMING_REPORT)))
$(TOP_STAMPS)/4_1_cts.inputs: | $(SLICE_TIMING_REPORT)
$(TOP_RESULTS)/4_cts.sdc: $(TOP_RESULTS)/4_1_cts.odb ;

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_1_cts.odb
	$(ORFS_TOP) do-4_cts

# routing, judged at global route before the detailed router starts
$(eval $(call layout_step,TOP,5_1_grt,4_cts.odb 4_cts.sdc,$(TOP_BACKEND) $(TOP_FLOW)/post_grt.tcl))
$(TOP_RESULTS)/5_1_grt.sdc: $(TOP_RESULTS)/5_1_grt.odb ;
$(eval $(call layout_step,TOP,5_2_route,5_1_grt.odb 5_1_grt.sdc,$(TOP_BACKEND)))
$(eval $(call layout_step,TOP,5_3_fillcell,5_2_route.odb 5_1_grt.sdc,$(TOP_BACKEND) $(ROUTER_ROUTED_REPAIR) \
	$(TOP_FLOW)/vt_recovery.tcl))
# ECO on the routed database: first far register clock pins and slow port buffers, on the router's
# own extraction at SS (eco_prepare.tcl); then the last misses that sign-off reads, timed on the
# open extractor's parasitics, which need the layout as DEF. A register counts as far from its
# leaf buffer beyond the tree's cluster diameter (-sink_clustering_max_diameter in backend.mk).
TOP_EXTRACTOR ?= $(shell command -v openroad)
TOP_ECO_SETTINGS = TOP_ECO_HOLD_MARGIN=3 TOP_ECO_PORT_HOLD_MARGIN=25 TOP_ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L \
	TOP_ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_L TOP_ECO_PORT_BUFFER=BUFx6f_ASAP7_75t_SL TOP_ECO_LEAF_REACH=50 \
	TOP_ECO_LEAF_SLEW=60 TOP_ECO_LEAF_BUFFER=BUFx12f_ASAP7_75t_L
TOP_ECO_FILES = ECO_DEF=$(TOP_RESULTS)/5_route.odb.def ECO_SPEF=$(TOP_RESULTS)/5_4_eco.spef \
	ECO_HOLD_LIST=$(TOP_RESULTS)/5_4_eco_fast.txt ECO_SLEW_LIST=$(TOP_RESULTS)/5_4_eco_slow.txt
$(eval $(call layout_stamp,TOP,5_4_eco,5_3_fillcell.odb 5_1_grt.sdc,$(TOP_BACKEND) $(TOP_FLOW)/eco.tcl \
	$(TOP_FLOW)/eco_prepare.tcl $(TOP_FLOW)/eco_extract.tcl $(TOP_FLOW)/eco_find.tcl $(TOP_SDC),$(TOP_ECO_SETTINGS)))
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/5_4_eco.inputs
	$(ORFS_TOP) do-5_route do-5_route.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/eco_prepare.tcl RUN_LOG_NAME_STEM=5_4_eco_prepare CORNERS=slow \
	  $(TOP_ECO_SETTINGS)
	$(ORFS_TOP) 5_route.odb.def
	$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  OPENROAD_EXE=$(TOP_EXTRACTOR) $(TOP_ECO_FILES)
	for corner in fast slow; do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/eco_find.tcl RUN_LOG_NAME_STEM=5_4_eco_find_$$corner \
	    OPENROAD_EXE=$(TOP_EXTRACTOR) ECO_CORNER=$$corner ECO_LIST=$(TOP_RESULTS)/5_4_eco_$$corner.txt \
	    $(TOP_ECO_FILES) $(TOP_ECO_SETTINGS) || exit 1; \
	done
	$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_FILES) $(TOP_ECO_SETTINGS)
	rm -f $(TOP_RESULTS)/5_route.odb.def
$(TOP_RESULTS)/5_route.sdc: $(TOP_RESULTS)/5_route.odb ;

# final database, DEF, netlist and parasitics, then the GDS with the slices'
$(eval $(call layout_stamp,TOP,6_final,5_route.odb 5_route.sdc,$(TOP_BACKEND),))
$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/6_final.inputs
	$(ORFS_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb ;
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(SLICE_GDS)
	$(ORFS_TOP) do-gds

# Timing of each mode at each corner, one corner a session, on the tree's
# placement estimate and on the final parasitics
$(eval $(call layout_stamp,TOP,timing_4_cts,4_cts.odb,$(TOP_BACKEND) $(TOP_FLOW)/mode_timing.tcl $(TOP_SDC),))
$(eval $(call layout_stamp,TOP,timing_6_final,6_final.odb 6_final.spef,$(TOP_BACKEND) \
	$(TOP_FLOW)/mode_timing.tcl $(TOP_SDC),))

# $(call top_timing,STAGE,MODE,CORNER)
define top_timing
$(TOP_REPORTS)/$(1)_timing_$(2)_$(3).rpt: $(TOP_STAMPS)/timing_$(1).inputs
	$$(ORFS_TOP) run RUN_SCRIPT=$(TOP_FLOW)/mode_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing_$(2)_$(3) \
	  TIMING_STAGE=$(1) SIGNOFF_MODE=$(2) CORNERS=$(3)
endef
# The final parasitics are timed at TT too, for the clock-pin slew that sign-off limits there.
top_timing_corners = slow $(if $(filter 6_final,$(1)),typ) fast
$(foreach stage,4_cts 6_final,$(foreach mode,func shift,$(foreach corner,$(call top_timing_corners,$(stage)), \
	$(eval $(call top_timing,$(stage),$(mode),$(corner))))))
top_timing_files = $(foreach mode,func shift,$(foreach corner,$(call top_timing_corners,$(1)), \
	$(TOP_REPORTS)/$(1)_timing_$(mode)_$(corner).rpt))

.PHONY: cts-top route-top gds-top timing-cts-top timing-top top
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
gds-top: $(TOP_RESULTS)/6_final.gds
timing-cts-top: $(call top_timing_files,4_cts)
	@grep -H "setup WNS" $^
timing-top: $(call top_timing_files,6_final)
	@grep -H "setup WNS" $^
top: gds-top timing-top

