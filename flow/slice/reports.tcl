# Stage reports: slack by corner, register clocks, SRAM clocks and new cells
source [file join [file dirname [info script]] ../common/reports.tcl]

proc slice_cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

proc slice_is_macro {cell} {
    return [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
}

# Cells that are not in before, by the first word of their names
proc slice_new_cells {before} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        if {![regexp {^[A-Za-z]+} [$inst getName] prefix]} { set prefix other }
        dict update groups $prefix entry {
            if {![info exists entry]} { set entry {0 0.0} }
            lassign $entry count area
            set entry [list [incr count] [expr {$area + [stage_master_area [$inst getMaster]]}]]
        }
    }
    return $groups
}

# Registers on the port paths, less the scan enable's, which reaches every one
proc slice_port_registers {} {
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
    set cells [concat \
        [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set names {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || [slice_is_macro $cell]} continue
        dict set names $name 1
    }
    return $names
}

# Latency, spread and port registers' distance from the mean, at one corner
proc slice_register_clocks {corner port_registers} {
    set low 1e9
    set high -1e9
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[slice_is_macro $cell] || [string match ICG* [get_property $cell ref_name]]} continue
        lassign [sram_clock_arrival $pin $corner] early late
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
    }
    set middles [sram_clock_registers $corner]
    set mean [sram_clock_mean $middles]
    set values [dict values $middles]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set port_off 0.0
    dict for {cell middle} $middles {
        if {[dict exists $port_registers $cell]} { set port_off [expr {max($port_off, abs($middle - $mean))}] }
    }
    return [list [dict size $middles] $low $high $mean $spread $port_off]
}

# Worst setup and hold slack at the SRAMs' inputs, and setup after their reads
proc slice_sram_slack {} {
    set setup 1e9
    set hold 1e9
    set read 1e9
    foreach sram [sram_clock_srams] {
        foreach iterm [$sram getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
            set pin [get_pins [sram_clock_pin_name $iterm]]
            if {[$iterm isOutputSignal]} {
                set read [expr {min($read, [get_property $pin slack_max])}]
            } elseif {[[$iterm getMTerm] getName] ne "clk"} {
                set setup [expr {min($setup, [get_property $pin slack_max])}]
                set hold [expr {min($hold, [get_property $pin slack_min])}]
            }
        }
    }
    return [list $setup $hold $read]
}

# Largest slew at a clock pin of a register, clock gate or SRAM
proc slice_clock_slew {} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}

proc slice_report {path {before {}}} {
    set out [open $path w]
    puts $out "Slack by corner, ps"
    foreach corner [sram_clock_corners] {
        puts $out [format "  %-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $corner \
            {*}[stage_corner_slack $corner]]
    }

    puts $out "\nRegister clocks, ps (skew and port registers by the midway arrival)"
    set ports [slice_port_registers]
    set means {}
    foreach corner [sram_clock_corners] {
        lassign [slice_register_clocks $corner $ports] count low high mean spread port_off
        dict set means $corner $mean
        puts $out [format "  %-5s %d registers, latency %.1f to %.1f, mean %.1f, skew %.1f, port registers within %.1f of the mean" \
            $corner $count $low $high $mean $spread $port_off]
    }
    lassign [slice_clock_slew] slew where
    puts $out [format "  largest clock-pin slew %.1f at %s" $slew $where]

    puts $out "\nSRAM clock against the registers' mean, ps (midway arrival)"
    dict for {sram offsets} [sram_clock_offsets $means] {
        puts $out [format "  %-28s %s" $sram [join [dict map {corner offset} $offsets {format %.1f $offset}] " "]]
    }

    puts $out [format "  SRAM inputs: worst setup %.1f, worst hold %.1f; reads: worst setup %.1f" {*}[slice_sram_slack]]

    lassign [stage_cell_area] count area slvt
    puts $out [format "\nStandard cells: %d, %.1f um2 (taps and fillers left out), %d SLVT (%.1f%%)" \
        $count $area $slvt [expr {100.0 * $slvt / $count}]]
    puts $out [format "Hold buffers: %d, %.1f um2" {*}[stage_named_cells hold*]]
    if {[dict size $before]} {
        puts $out "New cells by name, count and um2:"
        dict for {prefix entry} [slice_new_cells $before] {
            puts $out [format "  %-12s %6d %9.1f" $prefix {*}$entry]
        }
    }
    close $out
    puts [exec cat $path]
}
