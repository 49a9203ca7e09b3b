# Placement checks: constraints in one mode, macros and supply connections

foreach name {PLACE_CHECK_DB PLACE_CHECK_SDC PLACE_CHECK_LIBS PLACE_CHECK_DIR SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set mode $::env(SIGNOFF_MODE)
set shown 20

foreach lib $::env(PLACE_CHECK_LIBS) { read_liberty $lib }
read_db $::env(PLACE_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Each check gives its name and the lines that fail it. The first few are
# printed, and the check fails if there is any.
set failed {}
proc verdict {check faults} {
    global failed shown
    if {![llength $faults]} {
        puts "check $check: pass"
        return
    }
    lappend failed $check
    set count [llength $faults]
    puts "check $check: FAIL, $count [expr {$count == 1 ? "fault" : "faults"}]"
    foreach fault [lrange $faults 0 [expr {$shown - 1}]] { puts "  - $fault" }
    if {[llength $faults] > $shown} { puts "  - and [expr {[llength $faults] - $shown}] more" }
}

# constraints that match nothing
# Every warning while the SDC is read counts, not only STA's object not
# found, since an exception with an empty list is dropped with a warning.
set faults {}
if {[catch {tee -variable sdc_log [list read_sdc $::env(PLACE_CHECK_SDC)]} message]} {
    lappend faults "read_sdc stopped: $message"
    set sdc_log ""
}
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} { lappend faults [string trim $line] }
}
verdict "sdc ($mode)" $faults

# unconstrained endpoints, unclocked registers and the rest of check_setup
# Its warnings stand at the start of a line, and the pins behind each are
# indented below it.
tee -variable setup_log {check_setup -verbose}
set faults {}
set details 0
foreach line [split $setup_log \n] {
    if {[string trim $line] eq ""} continue
    if {[string is space [string index $line 0]]} {
        incr details
    } else {
        lappend faults $line
    }
}
if {$details && ![llength $faults]} { lappend faults "check_setup listed $details pins without a warning" }
verdict "constrained ($mode)" $faults

# macros: placed, inside the core, on the grid, clear of each other's halo
set faults {}
set macros {}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] is not placed ([$inst getPlacementStatus])"
        continue
    }
    lappend macros $inst
}
if {$count == 0} { lappend faults "the layout holds no macro" }

set core [$block getCoreArea]
set grid 0
if {[$tech hasManufacturingGrid]} { set grid [$tech getManufacturingGrid] }
if {$grid <= 0} { lappend faults "the technology gives no manufacturing grid" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies outside\
            the core ([$core xMin] [$core yMin] [$core xMax] [$core yMax])"
    }
    if {$grid > 0} {
        lassign [$inst getOrigin] x y
        foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} {
                lappend faults "$name at ([$box xMin] [$box yMin]) is off the manufacturing grid of $grid database units"
                break
            }
        }
    }
}

# The halo box holds the keep-out on the left, bottom, right and top.
set reach {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$halo ne "NULL"} {
        set keep [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    dict set reach $inst $keep
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [dict get $reach $other] x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName] or its halo"
        }
    }
}
verdict "macros ($count)" $faults

# supply pins, each on a net of its own kind
set faults {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend faults "$pin is on no net"
        } elseif {[$net getSigType] ne $kind} {
            lappend faults "$pin ($kind) is on [$net getName] ([$net getSigType])"
        }
    }
}
if {$pins == 0} { lappend faults "no instance has a supply pin" }
verdict "supply pins ($pins)" $faults

# supply grid
set faults {}
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
}
foreach name {VDD VSS} {
    if {$name ni $supplies} { lappend faults "no supply net $name" }
}
foreach name $supplies {
    set errors [file join $::env(PLACE_CHECK_DIR) grid_$name.rpt]
    file delete $errors
    set command [list check_power_grid -net $name -error_file $errors]
    set grid_log ""
    if {[catch {tee -variable grid_log $command} result] || $result != 1} {
        lappend faults "check_power_grid -net $name: $result, details in $errors"
        foreach line [split $grid_log \n] {
            if {[regexp {WARNING|ERROR} $line]} { lappend faults [string trim $line] }
        }
    }
}
verdict "grid ([join $supplies {, }])" $faults

if {[llength $failed]} {
    puts "placement checks in $mode mode failed: [join $failed {; }]"
    exit 1
}
puts "placement checks in $mode mode passed"
