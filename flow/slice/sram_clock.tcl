# SRAM clocks ahead of the register tree

proc sram_clock_corners {} {
    return [lmap scene [sta::scenes] {$scene name}]
}

# Early and late arrival of the rising clock edge at a pin
proc sram_clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram_clock: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc sram_clock_middle {pin corner} {
    lassign [sram_clock_arrival $pin $corner] early late
    return [expr {($early + $late) / 2.0}]
}

proc sram_clock_srams {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend srams $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
}

proc sram_clock_pin {inst} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} { error "sram_clock: [$inst getName] has no clock pin" }
    return $iterm
}

# The clock gate that drives an SRAM's clock, through the tree's buffers
proc sram_clock_gate {inst} {
    set iterm [sram_clock_pin $inst]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} break
    }
    error "sram_clock: no clock gate found ahead of [$inst getName]"
}

proc sram_clock_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Midway arrival at every register's clock pin, less SRAMs and clock gates
proc sram_clock_registers {corner} {
    set block [ord::get_db_block]
    set middles {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [[$block findInst [get_full_name $cell]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        dict set middles [get_full_name $cell] [sram_clock_middle $pin $corner]
    }
    return $middles
}

proc sram_clock_mean {middles} {
    return [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
}

# Offsets of every SRAM's clock from the registers' mean, {sram {corner offset}}
proc sram_clock_offsets {{means {}}} {
    set offsets {}
    foreach corner [sram_clock_corners] {
        if {![dict exists $means $corner]} {
            dict set means $corner [sram_clock_mean [sram_clock_registers $corner]]
        }
    }
    foreach inst [sram_clock_srams] {
        set pin [get_pins [sram_clock_pin_name [sram_clock_pin $inst]]]
        foreach corner [sram_clock_corners] {
            dict set offsets [$inst getName] $corner \
                [expr {[sram_clock_middle $pin $corner] - [dict get $means $corner]}]
        }
    }
    return $offsets
}

# Drop clock buffers left with no loads, and their drivers in turn
proc sram_clock_prune {inst} {
    while {$inst ne "NULL" && [string match clkbuf* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        set inst NULL
        if {$input ne "NULL"} {
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
            }
        }
    }
}

# The net of the tree's first buffer, or the clock port's own
proc sram_clock_trunk {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}

# The tree builder clocks the SRAMs with the registers, and most SRAM inputs
# then miss their 50 ps hold. We move each column's SRAM clock gates onto a
# buffer of their own on the tree's trunk, which clocks them ahead of the
# registers, and drop the tree buffers left without loads.
proc sram_clock_columns {master} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set columns {}
    foreach sram [sram_clock_srams] {
        set gate [sram_clock_gate $sram]
        set side [expr {[[$gate getBBox] xCenter] < $middle ? "west" : "east"}]
        dict lappend columns $side $gate
    }

    set trunk [sram_clock_trunk]
    dict for {side gates} $columns {
        # a buffer amid the column's gates
        set x 0
        set y 0
        foreach gate $gates {
            incr x [[$gate getBBox] xCenter]
            incr y [[$gate getBBox] yCenter]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_sram_$side]
        $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_sram_$side]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $net

        foreach gate $gates {
            set clock [$gate findITerm CLK]
            set driver NULL
            foreach iterm [[$clock getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            $clock disconnect
            $clock connect $net
            if {$driver ne "NULL"} { sram_clock_prune $driver }
        }
        utl::info FLW 911 "sram_clock: [llength $gates] SRAM clock gates on clkbuf_sram_$side"
    }
    global_connect
    set_dont_touch [get_cells clkbuf_sram_*]
}

# Every SRAM must be clocked at least lead before the registers' mean
proc sram_clock_check {lead} {
    dict for {sram offsets} [sram_clock_offsets] {
        dict for {corner offset} $offsets {
            if {$offset > -$lead} {
                utl::error FLW 912 [format "sram_clock: %s is clocked %.1f ps from the registers' mean at %s, short of a lead of %s ps" \
                    $sram $offset $corner $lead]
            }
        }
    }
}
