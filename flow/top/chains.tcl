# Trace of the scan chains in the chain file through the placed netlist

# Pins of the given names that a net reaches through buffers and inverters, each
# with the number of inversions on the way (mod 2): {instance pin parity}, and
# {port PORT parity} for output ports
proc chain_reach {net {pins SI}} {
  set found {}
  set stack [list $net 0]
  set seen {}
  while {[llength $stack]} {
    set stack [lassign $stack net parity]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend found [list [$port getName] PORT $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet] [expr {$parity ^ [regexp {^(CK)?INV} $master]}]
          }
        }
      } elseif {[[$iterm getMTerm] getName] in $pins} {
        lappend found [list [$inst getName] [[$iterm getMTerm] getName] $parity]
      }
    }
  }
  return $found
}

# JSON reader for the chain file: objects become dicts, arrays lists. The
# router's Tcl has no package library, so tcllib's json can't be loaded.
proc chain_json {text} {
  set at 0
  set value [chain_json_value $text at]
  if {[regexp -start $at {\S} $text]} { error "chain file: text after the end, at $at" }
  return $value
}

# Takes the pattern at the position held in at_name, moves past it, and returns
# the indices of its groups
proc chain_json_take {text at_name pattern} {
  upvar $at_name at
  set groups [regexp -start $at -inline -indices "\\A\\s*(?:$pattern)" $text]
  if {![llength $groups]} { error "chain file: no $pattern at $at" }
  set at [expr {[lindex $groups 0 1] + 1}]
  return [lrange $groups 1 end]
}

proc chain_json_value {text at_name} {
  upvar $at_name at
  chain_json_take $text at {}
  switch -- [string index $text $at] {
    "\{" {
      chain_json_take $text at {\{}
      set value {}
      if {![catch {chain_json_take $text at {\}}}]} { return $value }
      while 1 {
        set key [chain_json_value $text at]
        chain_json_take $text at :
        dict set value $key [chain_json_value $text at]
        if {[string index $text [lindex [chain_json_take $text at {(,|\})}] 0 0]] eq "\}"} { return $value }
      }
    }
    "\[" {
      chain_json_take $text at {\[}
      set value {}
      if {![catch {chain_json_take $text at {\]}}]} { return $value }
      while 1 {
        lappend value [chain_json_value $text at]
        if {[string index $text [lindex [chain_json_take $text at {(,|\])}] 0 0]] eq "\]"} { return $value }
      }
    }
    "\"" {
      set inner [lindex [chain_json_take $text at {"((?:[^"\\]|\\.)*)"}] 0]
      return [subst -nocommands -novariables [string range $text {*}$inner]]
    }
    default {
      set found [lindex [chain_json_take $text at {(-?[0-9][0-9.eE+-]*|true|false|null)}] 0]
      return [string range $text {*}$found]
    }
  }
}

# Every chain runs from its input port through its listed flops, in order and
# without an inversion between them, to its output port. Returns the lengths.
proc check_chains {chain_file} {
  set block [ord::get_db_block]
  set channel [open $chain_file]
  set chains [dict get [chain_json [read $channel]] chains]
  close $channel

  set faults {}
  set lengths {}
  set listed {}
  foreach chain $chains {
    set index [dict get $chain index]
    set cells [dict get $chain cells]
    lappend lengths [llength $cells]
    lappend listed {*}$cells
    set net [[$block findBTerm [dict get $chain scan_in]] getNet]
    set step 0
    foreach cell $cells {
      set inputs [lsearch -all -inline -index 1 [chain_reach $net] SI]
      if {$inputs ne [list [list $cell SI 0]]} {
        lappend faults "chain $index at flop $step reaches [lrange $inputs 0 1], not $cell"
        break
      }
      set net [[[$block findInst $cell] findITerm QN] getNet]
      incr step
    }
    if {$step == [llength $cells] && [list [dict get $chain scan_out] PORT 0] ni [chain_reach $net]} {
      lappend faults "chain $index does not end at [dict get $chain scan_out]"
    }
  }

  # every scan flop on exactly one chain
  set on_chain {}
  foreach cell $listed { dict incr on_chain $cell }
  set missing 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr missing }
  }
  if {[dict size $on_chain] != [llength $listed]} { lappend faults "a flop is listed twice" }
  if {$missing} { lappend faults "$missing scan flops are on no chain" }

  if {[llength $faults]} { error "scan chains: [join [lrange $faults 0 4] {; }]" }
  return $lengths
}

# Every scan flop and every clock gate of the top takes the internal scan enable
# in the same polarity. Its root is found back from a clock gate's test enable.
proc check_scan_enable {} {
  set block [ord::get_db_block]
  set gate NULL
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_test_clocks.* [$inst getName]]} {
      set gate $inst
      break
    }
  }
  if {$gate eq "NULL"} { error "scan enable: the top has no clock gate" }

  set net [[$gate findITerm SE] getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }

  set polarity {}
  foreach entry [chain_reach $net SE] {
    lassign $entry name pin parity
    dict set polarity $name $parity
  }
  set wanted [dict get $polarity [$gate getName]]
  set faults {}
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && !([string match ICG* $master] && ![string match u_test_clocks.* [$inst getName]])} continue
    incr count
    if {![dict exists $polarity [$inst getName]] || [dict get $polarity [$inst getName]] != $wanted} {
      lappend faults [$inst getName]
    }
  }
  if {[llength $faults]} {
    error "scan enable: [llength $faults] of $count pins not on [$net getName], such as [lrange $faults 0 2]"
  }
  return $count
}
