# Swap every plain flip-flop for its ASAP7 scan twin and tie its enable

# ASAP7's twins have the flop's pins plus SI and SE, so odb can't swap the
# master in place: each flop is made anew under its own name, on its nets.
proc scan_twin {master} {
    foreach {plain scan} {DFFHQN SDFH DFFLQN SDFL} {
        if {[string match ${plain}x* $master]} {
            return [string map [list $plain $scan] $master]
        }
    }
    return ""
}

proc scan_kept {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The enable is a port, or with -net an inner net. -keep lists the patterns
# of instances whose flops stay plain.
proc scan_swap {enable args} {
    set on_net 0
    set keep {}
    while {[llength $args]} {
        set args [lassign $args option]
        switch -- $option {
            -net { set on_net 1 }
            -keep { set args [lassign $args keep] }
            default { error "scan_swap: unknown option $option" }
        }
    }

    set db [ord::get_db]
    set block [ord::get_db_block]
    if {$on_net} {
        set enable_net [$block findNet $enable]
        if {$enable_net eq "NULL"} { error "scan_swap: no net $enable" }
    } else {
        set port [$block findBTerm $enable]
        if {$port eq "NULL"} { error "scan_swap: no port $enable" }
        set enable_net [$port getNet]
    }

    set swapped 0
    set kept 0
    set refused {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set name [$master getName]
        if {[string match SDF* $name] || [string match ICG* $name]} continue
        set inst_name [$inst getName]
        if {[scan_kept $inst_name $keep]} {
            incr kept
            continue
        }
        set twin [scan_twin $name]
        if {$twin eq "" || [set scan [$db findMaster $twin]] eq "NULL"} {
            lappend refused "[$inst getName] ($name)"
            continue
        }

        # make the twin
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set twin_inst [odb::dbInst_create $block $scan "${inst_name}.scan_twin"]
        odb::dbInst_destroy $inst
        $twin_inst rename $inst_name
        foreach {pin net} $nets {
            [$twin_inst findITerm $pin] connect $net
        }
        [$twin_inst findITerm SE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $twin_inst setOrient $orient
            $twin_inst setLocation {*}$location
            $twin_inst setPlacementStatus $status
        }
        incr swapped
    }

    # A register that has no twin would break its chain.
    if {[llength $refused]} {
        error "scan_swap: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
    }
    utl::info FLW 901 "scan_swap: $swapped registers now scan flops, enable on $enable, $kept kept plain"
    return $swapped
}
