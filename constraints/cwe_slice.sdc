# cwe_slice constraints in ps and fF, for the mode in SIGNOFF_MODE (func by default)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "cwe_slice.sdc has no mode '$mode'" }

# clock
if {$mode eq "shift"} {
    # the slice's group clock in shift: 4 ns, high for the first 0.5 ns
    create_clock -name clk -period 4000 -waveform {0 500} [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# port drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# The block's timing views are written without drivers, which would count
# the slow library's buffer into every arc at every corner.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports clk] $inputs]
}
set_load 5 $outputs

# The link outputs run far across the top before their first load: up to 25.7 fF at SS in run
# T20, where 37 of them broke the slew limit behind the smallest output drivers. They are given
# that load and some more, so that the slice sizes its drivers for it.
set_load 30 [get_ports {sum_* cost_valid cost_data*}]

# Port budgets against the registers' mean clock arrival: the time used
# outside the slice, from the split of each interface's cycle in the plan.
# Prediction: 400 ps at the chip's port and 200 ps across the top to the pin.
# The link, reset and scan enable come from top registers, and the chains
# from the neighbouring link in their chain.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# prediction port
set_input_delay {*}$outside -max 600 [get_ports {pred_valid pred_data*}]
set_output_delay {*}$outside -max 600 [get_ports pred_ready]

# link to the evaluator and the result merge
set_input_delay {*}$outside -max 500 [get_ports {wt_* cost_ready}]
set_output_delay {*}$outside -max 500 [get_ports {sum_* cost_valid cost_data* busy}]

# reset, scan enable and chains
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]

set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 $outputs

if {$mode eq "func"} {
    # The internal scan enable changes only while every group clock is
    # stopped for four clk cycles, as the assertion group_dead_time in
    # cwe_test_clocks checks, so its paths have four cycles.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    # its hold check stays on the launching edge
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}
