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

proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findBTerm $enable_port]
    if {$enable eq "NULL"} { error "scan_swap: no port $enable_port" }
    set enable_net [$enable getNet]

    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set name [$master getName]
        if {[string match SDF* $name] || [string match ICG* $name]} continue
        set twin [scan_twin $name]
        if {$twin eq "" || [set scan [$db findMaster $twin]] eq "NULL"} {
            lappend refused "[$inst getName] ($name)"
            continue
        }

        # make the twin
        set inst_name [$inst getName]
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
    utl::info FLW 901 "scan_swap: $swapped registers now scan flops, enable on $enable_port"
    return $swapped
}
