# cwe_slice settings from the clock tree on, apart from the placement's

# clock tree in LVT, then repair against it in POST_CTS_TCL
export SLICE_SDC = $(CWE_ROOT)/constraints/cwe_slice.sdc
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-max_skew 20 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)post_cts.tcl
export SETUP_SLACK_MARGIN = 10
export SLICE_CTS_HOLD_MARGIN = 10

# SRAM clocks: a buffer for each column, and the least lead on the
# registers' mean at any corner, in ps
export SLICE_SRAM_BUFFER = BUFx8_ASAP7_75t_L
export SLICE_SRAM_LEAD = 20

# Global routing repairs hold to a margin of 5 ps. Routes took 4 to 10 ps of
# the tree's margin, and without this repair hold ended at 4.9 ps.
export HOLD_SLACK_MARGIN = 5
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)post_grt.tcl

# final limits in ps: hold to spare for the top's flat timing, and the
# clock-pin slew at the typical corner
export SLICE_HOLD_SPARE = 5
export SLICE_CLOCK_SLEW = 60

# views, each corner in a session of its own
export BLOCK_SDC = $(SLICE_SDC)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
