# Antalya-CWE top, functional mode and scan shift (times in ps, loads in fF)
#
# SIGNOFF_MODE selects the mode, func when it is not set. In shift, clk runs only the clock
# sequencer and the group clocks are generated at the four group clock gates.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "cwe_top.sdc: unknown mode $mode" }

# The cell that drives a clock pin, behind any clock buffers; empty for a port
proc clock_driver {pin} {
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} { return $cell }
    if {[string match ICG* [get_property $cell ref_name]]} { return $cell }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# The test clock cell above a clock pin, through buffers and the design's own clock gates
proc clock_root {pin} {
  for {set step 0} {$step < 32} {incr step} {
    set cell [clock_driver $pin]
    if {$cell eq "" || [string match u_test_clocks.* [get_full_name $cell]]} { break }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$pin eq ""} { break }
  }
  return [expr {$cell eq "" ? "" : [get_full_name $cell]}]
}

# The value at a register's output pin for a given stored value; most ASAP7 flops have QN only
proc register_output {register value} {
  set pin [get_pins -of_objects $register -filter "direction == output"]
  if {[get_property $pin lib_pin_name] eq "QN"} { set value [expr {!$value}] }
  return [list $value $pin]
}

# Test clock cells: group g's gate clocks slices 2g and 2g+1, the AXI-domain mux feeds its own gate
set group_gates [lmap group {0 1 2 3} { clock_driver [get_pins u_slice[expr {2 * $group}]/clk] }]
set axi_gate [get_cells -filter "ref_name =~ ICG*" u_test_clocks.u_axi_gate*]
set axi_mux [clock_driver [get_pins [get_full_name $axi_gate]/CLK]]
set clock_select [get_cells u_test_clocks.clock_select*]
set scan_enable [get_cells u_test_clocks.scan_enable*]

# Mux inputs by the clock that reaches them. Before mapping the mux is one generic cell whose
# inputs share a name, so an arc of it cannot be named there.
set group_clock_inputs {}
set mux_input_names {}
foreach pin [get_pins -of_objects $axi_mux -filter "direction == input"] {
  set driver [clock_driver $pin]
  if {$driver eq [lindex $group_gates 0]} { lappend group_clock_inputs $pin }
  lappend mux_input_names [get_full_name $pin]
}
set mux_mapped [expr {[llength [lsort -unique $mux_input_names]] == [llength $mux_input_names]}]

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

if {$mode eq "func"} {
  # Register clock, divided by two from the same source with rising edges aligned; not used in shift
  create_clock -name axi_clk -period 2000 [get_ports axi_clk]
} else {
  # Group clock 0: 4 ns, high for 0.5 ns from the first clk edge
  create_generated_clock -name shift_clk0 -source [get_ports clk] -edges {1 2 9} \
    [get_pins [get_full_name [lindex $group_gates 0]]/GCLK]
  # Group clock 1, 1 ns after group 0
  create_generated_clock -name shift_clk1 -source [get_ports clk] -edges {3 4 11} \
    [get_pins [get_full_name [lindex $group_gates 1]]/GCLK]
  # Group clock 2, 2 ns after group 0
  create_generated_clock -name shift_clk2 -source [get_ports clk] -edges {5 6 13} \
    [get_pins [get_full_name [lindex $group_gates 2]]/GCLK]
  # Group clock 3, 3 ns after group 0
  create_generated_clock -name shift_clk3 -source [get_ports clk] -edges {7 8 15} \
    [get_pins [get_full_name [lindex $group_gates 3]]/GCLK]
  # AXI-domain clock: group clock 0 through the mux and the AXI gate. It comes later than the
  # core registers' in shift, and the AXI ports count from its own registers.
  create_generated_clock -name shift_clk_axi -source [get_pins [get_full_name [lindex $group_gates 0]]/GCLK] \
    -divide_by 1 [get_pins [get_full_name $axi_gate]/GCLK]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test clocks
if {$mode eq "func"} {
  # The AXI-domain clock mux selects axi_clk outside shift.
  set_case_analysis {*}[register_output $clock_select 0]
  if {$mux_mapped} {
    # With axi_clk selected the mux output no longer depends on group clock 0, but the mapped mux
    # keeps a consensus term through which the timer would still pass it.
    set_disable_timing $group_clock_inputs
  } else {
    # The same for the unmapped mux, whose inputs cannot be told apart: clk stops at the AXI gate.
    set_sense -type clock -stop_propagation -clocks [get_clocks clk] [get_pins [get_full_name $axi_gate]/CLK]
  }

  # Every clock gate stays shut for four clk cycles after the internal scan enable changes, which
  # the assertion in cwe_test_clocks checks, so its copies have four cycles to reach the registers,
  # clock gates and slices.
  # The slices are named by their scan-enable pins, which hold in the flat netlist too.
  set scan_enable_loads [concat [all_registers] [get_cells -filter "ref_name =~ ICG*" *]]
  set_multicycle_path 4 -setup -start -from $scan_enable -to $scan_enable_loads
  set_multicycle_path 3 -hold -start -from $scan_enable -to $scan_enable_loads
  set_multicycle_path 4 -setup -start -from $scan_enable -through [get_pins u_slice*/scan_en]
  set_multicycle_path 3 -hold -start -from $scan_enable -through [get_pins u_slice*/scan_en]
} else {
  # The internal scan enable and the sequencer's mode register are held at 1 throughout shift,
  # and the core ports' holds at 0, since scan_en is high.
  foreach register $scan_enable { set_case_analysis {*}[register_output $register 1] }
  set_case_analysis {*}[register_output [get_cells u_test_clocks.shift_mode*] 1]
  foreach register [get_cells u_test_clocks.port_open*] { set_case_analysis {*}[register_output $register 0] }
  # The AXI-domain clock mux selects group clock 0 in shift.
  set_case_analysis {*}[register_output $clock_select 1]
  # axi_clk is not used in shift; it is held low so that its mux input carries nothing
  set_case_analysis 0 [get_ports axi_clk]

  # Inside a slice these inputs reach only the data pins of scan flops and the enables of clock
  # gates. In shift every such flop takes its scan input and every gate is held open by its test
  # enable, both from the slice's scan_en, so no slice register captures them. The slices' timing
  # views come from the functional mode and keep these checks, so they are cut here. The
  # assertion slice_scan_enable_in_shift in cwe_test_clocks checks that scan_en is high at every
  # slice clock edge of a shift.
  set_false_path -to [get_pins {u_slice*/pred_valid u_slice*/pred_data* u_slice*/wt_* u_slice*/cost_ready u_slice*/rst_n}]
}

# Port loads and drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
if {$mode eq "func"} {
  set registers [at_mean_arrival axi_clk]
} else {
  set registers [at_mean_arrival shift_clk_axi]
}

# Ports count from the core registers' clock: clk in functional mode, group clock 0 in shift,
# where clk reaches only the sequencer. In shift the functional ports have no budget of their own
# and take the 500 ps of the others.
if {$mode eq "func"} {
  set ports $core
  lassign {400 500 450} pred_budget result_budget recon_budget
} else {
  set ports [at_mean_arrival shift_clk0]
  lassign {500 500 500} pred_budget result_budget recon_budget
}

# Prediction ports, north edge
set_input_delay {*}$ports -max $pred_budget [get_ports {pred*_valid pred*_data*}]
set_input_delay {*}$ports -min 0 [get_ports {pred*_valid pred*_data*}]
set_output_delay {*}$ports -max $pred_budget [get_ports pred*_ready]
set_output_delay {*}$ports -min 0 [get_ports pred*_ready]

# Result port, south edge
set_input_delay {*}$ports -max $result_budget [get_ports res_ready]
set_input_delay {*}$ports -min 0 [get_ports res_ready]
set_output_delay {*}$ports -max $result_budget [get_ports {res_valid res_data*}]
set_output_delay {*}$ports -min 0 [get_ports {res_valid res_data*}]

# Pass-through bus, west to east
set_input_delay {*}$ports -max $recon_budget [get_ports recon_in*]
set_input_delay {*}$ports -min 0 [get_ports recon_in*]
set_output_delay {*}$ports -max $recon_budget [get_ports recon_out*]
set_output_delay {*}$ports -min 0 [get_ports recon_out*]

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$registers -max 1100 $axi_inputs
set_input_delay {*}$registers -min 0 $axi_inputs
set_output_delay {*}$registers -max 1100 $axi_outputs
set_output_delay {*}$registers -min 0 $axi_outputs

# Resets and scan enable
set_input_delay {*}$core -max 500 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$registers -max 1100 [get_ports axi_rst_n]
set_input_delay {*}$registers -min 0 [get_ports axi_rst_n]

# Chains, as the other ports. A chain of the top that begins in the AXI domain takes its scan
# input from those registers' clock in shift, which comes later there than the core's.
proc chain_head {port} {
  set pin [sta::find_pin [get_full_name $port]]
  while {1} {
    set loads {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} { lappend loads [[[$edges next] to] pin] }
    $edges finish
    if {[llength $loads] != 1} { return "" }
    set cell [[lindex $loads 0] instance]
    if {[get_pins -of_objects $cell -filter "lib_pin_name == CLK"] ne ""} { return $cell }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $pin] != 1} { return "" }
  }
}
foreach port [get_ports scan_in*] {
  set clock $ports
  if {$mode eq "shift"} {
    set head [chain_head $port]
    if {$head ne "" && [clock_root [get_pins -of_objects $head -filter "lib_pin_name == CLK"]] eq [get_full_name $axi_gate]} {
      set clock $registers
    }
  }
  set_input_delay {*}$clock -max 500 $port
  set_input_delay {*}$clock -min 0 $port
}
set_output_delay {*}$ports -max 500 [get_ports scan_out*]
set_output_delay {*}$ports -min 0 [get_ports scan_out*]
