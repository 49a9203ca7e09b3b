# AXI-domain clock against the core clock

# Mean midway arrival at the top's registers of one clock, at one corner
proc align_register_mean {clock corner} {
  set figures [top_register_clocks $corner]
  if {![dict exists $figures $clock]} { error "clock align: no registers on $clock" }
  return [lindex [dict get $figures $clock] 3]
}

# The tree builder balances the AXI-domain tree on its own, and at SS it came
# out up to 120 ps ahead of the core tree, so that every path from an
# AXI-domain register to a core register missed hold. We delay axi_clk at the
# mux's inputs, one buffer at a time until the AXI-domain registers' mean is
# within the tolerance of the core registers' mean. Shift takes the mux's other
# inputs, which come later already, and does not see these buffers. A tree that
# comes out late is only reported.
proc align_axi_clock {cell corner tolerance limit} {
  set block [ord::get_db_block]
  lassign [align_mux] mux taps others

  # The tree may reach the mux's axi_clk inputs from two leaves. They take the first one's net,
  # and a leaf left without a load goes.
  set net [[lindex $others 0] getNet]
  foreach iterm [lrange $others 1 end] {
    set old [$iterm getNet]
    if {$old eq $net} continue
    $iterm disconnect
    $iterm connect $net
    set loads 0
    foreach other [$old getITerms] { if {[$other isInputSignal]} { incr loads } }
    if {!$loads && ![llength [$old getBTerms]]} {
      set leaf [lindex [align_driver [lindex [$old getITerms] 0]] 0]
      if {$leaf ne "" && [string match clkbuf* [$leaf getName]]} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
      }
    }
  }
  set pins [lmap iterm $others { get_pins [$mux getName]/[[$iterm getMTerm] getName] }]
  set location [$mux getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]

  set buffers {}
  while {1} {
    set gap [expr {[align_register_mean clk $corner] - [align_register_mean axi_clk $corner]}]
    utl::info FLW 931 [format "clock align: %d buffers, AXI-domain registers %.1f ps ahead of the core registers at %s" \
      [llength $buffers] $gap $corner]
    if {$gap <= $tolerance} break
    if {[llength $buffers] == $limit} {
      utl::error FLW 932 [format "clock align: %.1f ps still to make up after %d buffers" $gap $limit]
    }
    lappend buffers [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_axi_delay -net_name clknet_axi_delay]
    estimate_parasitics -placement
  }
  if {$gap < -$tolerance} {
    utl::warn FLW 933 [format "clock align: AXI-domain registers %.1f ps behind the core registers at %s" [expr {-$gap}] $corner]
  }
  if {[llength $buffers]} { set_dont_touch $buffers }
  return [llength $buffers]
}

# The instance that drives an instance pin's net, and that driver's output
proc align_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [list [$other getInst] $other] }
  }
  return {}
}

# Whether an instance pin hangs on a port through buffers only
proc align_from_port {iterm port} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    set driver [lindex [align_driver $iterm] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set iterm [$driver findITerm A]
  }
}

# The AXI-domain clock mux, and its inputs that group clock 0 reaches through
# buffers (the mapped mux can take a clock on two) and the others: {mux taps others}
proc align_mux {} {
  set block [ord::get_db_block]
  set gate [get_cells -filter "ref_name =~ ICG*" u_test_clocks.g_group\[0\].*]
  if {[llength $gate] != 1} { error "clock align: [llength $gate] clock gates for group 0, not one" }
  set gate [$block findInst [get_full_name $gate]]
  set axi_gate [$block findInst [get_full_name [get_cells -filter "ref_name =~ ICG*" u_test_clocks.u_axi_gate*]]]

  set mux [lindex [align_driver [$axi_gate findITerm CLK]] 0]
  while {$mux ne "" && [string match clkbuf* [$mux getName]]} {
    set mux [lindex [align_driver [$mux findITerm A]] 0]
  }
  if {$mux eq ""} { error "clock align: no mux ahead of the AXI-domain clock gate" }

  set taps {}
  set others {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [lindex [align_driver $iterm] 0]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set driver [lindex [align_driver [$driver findITerm A]] 0]
    }
    if {$driver eq $gate} {
      lappend taps $iterm
    } elseif {[align_from_port $iterm axi_clk]} {
      lappend others $iterm
    }
  }
  if {![llength $others]} { error "clock align: axi_clk reaches no input of [$mux getName]" }
  return [list $mux $taps $others]
}

# In shift the AXI domain runs on group clock 0, which the tree builder hangs
# on a leaf of group 0's tree, and its registers then came 450 ps after the
# core registers. We move the mux's group clock input onto a buffer of its
# own at the group clock gate's output, the earliest point of that clock.
proc align_shift_tap {cell} {
  set block [ord::get_db_block]
  set gate [get_cells -filter "ref_name =~ ICG*" u_test_clocks.g_group\[0\].*]
  set gate [$block findInst [get_full_name $gate]]
  lassign [align_mux] mux taps others

  # buffers of group 0's tree that fed only the mux
  set leaves {}
  foreach iterm $taps {
    set first [lindex [align_driver $iterm] 0]
    if {$first ne $gate} { lappend leaves $first }
  }
  if {![llength $taps]} { error "clock align: group clock 0 reaches no input of [$mux getName]" }

  set root [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach tap $taps {
    $tap disconnect
    $tap connect $root
    lappend pins [get_pins [$mux getName]/[[$tap getMTerm] getName]]
  }
  foreach leaf [lsort -unique $leaves] {
    set output [[$leaf findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $output
    }
  }
  set location [$gate getLocation]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name clkbuf_shift_tap -net_name clknet_shift_tap]
  set_dont_touch $buffer
  utl::info FLW 934 "clock align: [llength $taps] inputs of [$mux getName] moved to the output of [$gate getName]"
}

# Slice clocks against the top's registers.
#
# The tree builder balances a slice's clock pin against the span of its view's insertion delay,
# whose low end is the SRAMs' early clock, so the slice's registers came out 19 to 50 ps ahead
# of the top's registers once routed (run T18), and the prediction inputs, whose budgets count
# from the top's mean, missed setup. Each slice's pin is delayed one buffer at a time until its
# registers' mean, the pin's midway arrival plus the slice's own register latency, is within
# the tolerance of the top's mean plus an allowance for what the top's tree gains on its routed wires.
proc align_slice_clocks {cell corner latency allowance tolerance limit} {
  set block [ord::get_db_block]
  set target [expr {[align_register_mean clk $corner] + $allowance}]
  set count 0
  foreach slice [top_slices] {
    set pin [get_pins $slice/clk]
    set iterm [[$block findInst $slice] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "clock align: no location for $slice/clk" }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    set buffers {}
    while {1} {
      lassign [top_clock_arrival $pin $corner] clock early late
      set gap [expr {$target - (($early + $late) / 2.0 + $latency)}]
      if {$gap <= $tolerance} break
      if {[llength $buffers] == $limit} {
        utl::error FLW 936 [format "clock align: %s still %.1f ps ahead after %d buffers" $slice $gap $limit]
      }
      lappend buffers [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name clkbuf_slice_delay -net_name clknet_slice_delay]
      estimate_parasitics -placement
    }
    utl::info FLW 935 [format "clock align: %s, %d buffers, registers %.1f ps from the target at %s" \
      $slice [llength $buffers] [expr {-$gap}] $corner]
    if {[llength $buffers]} { set_dont_touch $buffers }
    incr count [llength $buffers]
  }
  return $count
}
