# cwe_top settings from the clock tree on

# Clock tree in LVT, balanced against the slices' insertion delay from their
# views, then repair against it in POST_CTS_TCL at both corners. Leaves of
# up to 40 registers within 60 um took the core registers' mean latency at SS
# from 528 to 424 ps, and the setup miss before repair from 138 to 77 ps.
#
# Without a buffer distance, one leaf buffer of group clock 0 drove four branches over 470 um
# of M6 and M7, 107 ps of wire at FF, and the active register set behind it came 100 ps late.
#
# The slew target keeps a quarter of sign-off's 60 ps at TT in hand, and the clusters are smaller
# to match: with a target of 60 ps and 60 um clusters, run T20 read up to 71.9 ps on 11 register
# clock pins at TT once routed.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-max_skew 30 -max_slew 45 -sink_clustering_size 40 -sink_clustering_max_diameter 50 \
	-distance_between_buffers 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 10

# Nets longer than this are cut by the repair of the design after the tree, since a single
# buffer's net of 130 um or more broke the slew limit once routed (run T22). On the global routes
# the same repair, with their pessimistic slews, put in 35,632 buffers (run T24).
export TOP_MAX_WIRE_LENGTH = 100
export TOP_CTS_HOLD_MARGIN = 10
export TOP_SLICE_VIEWS = $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB)

# AXI-domain tree delayed to within 10 ps of the core tree's mean at SS, by
# at most 12 buffers
export TOP_AXI_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export TOP_AXI_DELAY_TOLERANCE = 10
export TOP_AXI_DELAY_LIMIT = 12
export TOP_SHIFT_TAP_BUFFER = BUFx12f_ASAP7_75t_L

# Slice clock pins delayed until the slices' registers meet the top's registers' mean at SS, with
# the slice's register latency from its own final timing report. The 18 ps of allowance are what
# the top's tree gained on the slices' pins from the tree's placement estimate to the routed layout
# in run T18 (13 ps on the top's mean, 5 ps lost at the slices' pins).
export TOP_SLICE_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export TOP_SLICE_CLOCK_ALLOWANCE = 18
export TOP_SLICE_DELAY_TOLERANCE = 8
export TOP_SLICE_DELAY_LIMIT = 8

# Routing: signals on M2 to M7. The flow's repair on the global routes is
# replaced by POST_GLOBAL_ROUTE_TCL, because its repair_design ran for over
# seven minutes without an end at this size. Hold is repaired to 5 ps there,
# with the registers and the clock tree held in place. The router's own
# repair of routed timing, where the tools provide one, runs ahead of the
# fill cells.
export SKIP_INCREMENTAL_REPAIR = 1
export HOLD_SLACK_MARGIN = 5
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_grt.tcl
export TOP_GRT_REPAIR_ARGS = $(ROUTER_REPAIR_ARGS)
export PRE_FILLCELL_TCL = $(ROUTER_ROUTED_REPAIR)
export TOP_ROUTED_CLOCK_SLEW = 45
export TOP_VT_RECOVERY_SLACK = 50
export TOP_VT_RECOVERY_BATCH = 500

# the routed slices in the GDS; their SRAMs stay the kit's empty stubs
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
