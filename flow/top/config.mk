# cwe_top layout settings for the ORFS flow, read through flow/top/top.mk

export PLATFORM = asap7
export DESIGN_NAME = cwe_top
export DESIGN_NICKNAME = cwe_top
export NUM_CORES ?= 4

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TOP_FLOW_DIR = $(TOP_DIR)

# synthesis comes from the project's own netlist
export SYNTH_NETLIST_FILES = $(TOP_NETLIST_FILE)
export SDC_FILE = $(TOP_SDC_FILE)

# libraries: LVT first, since it gives the registers and clock buffers, as in synthesis; the slice's own views
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_FAST_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TOP_SLICE_TYP_LIB)
export LAYER_PARASITICS_FILE = $(TOP_DIR)/rc.tcl

# floorplan: outline, slices and ports from flow/top/floorplan.py
include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# scan: flops swapped after the floorplan, the top's chains stitched after a first placement
export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl
export TOP_CONSTRAINTS = $(TOP_SDC_FILE)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.json
export SCAN_MAX_CHAIN_LENGTH = 300

# layers: signals to M7, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement, with the commit registers held beside the evaluator's clock gates in the global
# placement, and setup repair at the slow corner after detailed placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl

# Slew and load limits with a margin of a quarter and a fifth at each repair of the design, so
# that the long nets stay under the libraries' 320 ps once routed. Run T10 left 106 pins over.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl
export SKIP_REPORT_METRICS = 1

# clock tree, routing and GDS
include $(TOP_DIR)/backend.mk
