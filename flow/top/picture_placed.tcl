# Placed top with its cells coloured by unit, for the documents

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] picture_view.tcl]

# Highlight groups have fixed colours: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 7 blue.
set legend {
  green   "evaluator (u_evaluator)"
  yellow  "recon stages (u_recon_pipe)"
  cyan    "result merge (u_result_merge)"
  magenta "register port (u_axi_regs)"
  red     "test clocks (u_test_clocks)"
  blue    "buffers added by the flow"
}

# registers by unit name, buffers by the flow's prefixes
array set group {}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -glob -- $name {
    u_evaluator.* { set group($name) 0 }
    u_recon_pipe.* { set group($name) 1 }
    u_result_merge.* { set group($name) 2 }
    u_axi_regs.* { set group($name) 3 }
    u_test_clocks.* { set group($name) 4 }
    input* - output* - rebuffer* - split* - max_length* - load_slew* - wire* -
    hold* - clkbuf* - clkload* {
      set group($name) 7
      continue
    }
    default continue
  }
  set visited($name) 1
  lappend frontier [list $inst $group($name)]
}

# Synthesis names only the registers of a unit, and its logic comes out as _123_ or remap123.
# Such a cell takes the unit of the nearest registers it feeds, found by walking back from
# the registers through logic and buffers, one level at a time.
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item inst unit
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists walked([$net getId])]} continue
      set walked([$net getId]) 1
      if {[$net getSigType] ne "SIGNAL"} continue
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        set name [$driver getName]
        if {[info exists visited($name)]} continue
        set visited($name) 1
        if {[string match _*_ $name] || [string match remap* $name]} {
          set group($name) $unit
        } elseif {![info exists group($name)]} {
          continue
        }
        lappend next [list $driver $unit]
      }
    }
  }
  set frontier $next
}

foreach name [array names group] { gui::highlight_inst $name $group($name) }

# cells and slice outlines only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
picture_hide_clutter

# legend under the die, three to a row
lassign [picture_die $block] left bottom right top
set column 0
set row 1
foreach {color text} $legend {
  set x [expr {$left + $column * ($right - $left) / 3}]
  set y [expr {$bottom - 10.0 * $row}]
  gui::add_label $x $y "\u25a0" "left center" $color 14
  gui::add_label [expr {$x + 10}] $y $text "left center" light_gray 11
  if {[incr column] == 3} {
    set column 0
    incr row
  }
}

picture_save [list $left $bottom $right $top] 26
