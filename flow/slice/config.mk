# cwe_slice layout settings for the ORFS flow, read through the top-level Makefile

export PLATFORM = asap7
export DESIGN_NAME = cwe_slice
export DESIGN_NICKNAME = cwe_slice

SLICE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis comes from the project's own netlist
export SYNTH_NETLIST_FILES = $(CWE_SYNTH_DIR)/cwe_slice.v
export SDC_FILE = $(CWE_ROOT)/constraints/cwe_slice.sdc

# libraries, with the SRAM's only view in both corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_DIR)rc.tcl

# floorplan
export SLICE_SYNTH_STAT = $(CWE_SYNTH_DIR)/cwe_slice.stat.txt
# The outline is fixed from the first synthesis, whose 17,138 cells came to
# 54% of a 97.956 x 98.010 um die, so that the top can plan around it. Left
# empty, it follows SLICE_UTILIZATION.
export SLICE_UTILIZATION = 54
export SLICE_OUTLINE = 98 98
export SLICE_OUTER_PORTS = pred_*
export SLICE_FLOORPLAN_TCL = $(WORK_HOME)/floorplan/cwe_slice_floorplan.tcl
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)outline.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)post_floorplan.tcl
export IO_CONSTRAINTS = $(SLICE_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_DIR)pdn.tcl
export POST_PDN_TCL = $(SLICE_DIR)post_pdn.tcl

# layers up to M5, where the top's straps land
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# scan
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.json
export SCAN_MAX_CHAIN_LENGTH = 300
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)stitch.tcl

# placement, with LVT port buffers
export PLACE_DENSITY = 0.65
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)post_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree, routing and views
include $(SLICE_DIR)backend.mk
