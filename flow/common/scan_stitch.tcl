# Stitch the scan flops into chains by location and write the chain file

# Each chain gets a vertical strip of equal count. It climbs the strip's
# west half and comes back down its east half, so that both of its ends
# lie at the south edge, where the scan ports go.
proc scan_strips {flops chains} {
    set by_x [lsort -real -index 1 $flops]
    set count [llength $by_x]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {($chain * $count) / $chains}]
        set last [expr {(($chain + 1) * $count) / $chains - 1}]
        set strip [lrange $by_x $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
        lappend order [lmap flop [concat $up $down] {lindex $flop 0}]
    }
    return $order
}

proc scan_bus_width {block base} {
    set width 0
    while {[$block findBTerm "$base\[$width\]"] ne "NULL"} { incr width }
    return $width
}

# Drop a net whose only remaining pins are the outputs of tie cells, with
# those cells.
proc scan_drop_tie_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
}

# By default the chains take the whole scan bus. A level that owns only part
# of it gives the first bit and the number of chains.
proc scan_stitch {chain_file max_length {in_base scan_in} {out_base scan_out} {first 0} {chains ""}} {
    set block [ord::get_db_block]
    set width [scan_bus_width $block $in_base]
    if {$width == 0 || $width != [scan_bus_width $block $out_base]} {
        error "scan_stitch: $in_base and $out_base must be buses of one width"
    }
    if {$chains eq ""} { set chains [expr {$width - $first}] }
    if {$first < 0 || $chains < 1 || $first + $chains > $width} {
        error "scan_stitch: chains $first to [expr {$first + $chains - 1}] do not fit $in_base of $width bits"
    }

    # scan flops with their places
    set flops {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match SDF* $name]} continue
        set scan_input [$inst findITerm SI]
        if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
            error "scan_stitch: [$inst getName] has no free SI pin"
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            error "scan_stitch: [$inst getName] is not placed; stitch after global placement"
        }
        set box [$inst getBBox]
        lappend flops [list $inst [$box xCenter] [$box yCenter]]
    }
    set count [llength $flops]
    if {$count < $chains} { error "scan_stitch: $count scan flops for $chains chains" }
    set longest [expr {($count + $chains - 1) / $chains}]
    if {$longest > $max_length} {
        error "scan_stitch: $count scan flops need chains of $longest, over the limit of $max_length"
    }

    # wire each chain from its input port through its flops to its output port
    set records {}
    set chain $first
    foreach cells [scan_strips $flops $chains] {
        set in_term [$block findBTerm "$in_base\[$chain\]"]
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "$in_base\[$chain\]"]
            $in_term connect $in_net
        }
        set out_term [$block findBTerm "$out_base\[$chain\]"]
        set previous $in_net
        set names {}
        foreach inst $cells {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
                $output connect $previous
            }
            lappend names [$inst getName]
        }
        set old [$out_term getNet]
        $out_term disconnect
        if {$old ne "NULL"} { scan_drop_tie_net $old }
        $out_term connect $previous
        lappend records [list $chain "$in_base\[$chain\]" "$out_base\[$chain\]" $names]
        incr chain
    }

    scan_write_chains $chain_file $records
    utl::info FLW 902 "scan_stitch: $count scan flops in $chains chains of at most $longest"
}

proc scan_json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Each SDFH stores the complement of its SI, so a chain of n flops inverts
# the bit it shifts n times.
proc scan_write_chains {path records} {
    set design [[ord::get_db_block] getName]
    set out [open $path w]
    puts $out "\{"
    puts $out "  \"design\": [scan_json_string $design],"
    puts $out "  \"groups\": 1,"
    puts $out "  \"cell_output\": \"QN\","
    puts $out "  \"cell_inverts\": true,"
    puts $out "  \"chains\": \["
    set last [lindex $records end 0]
    foreach record $records {
        lassign $record index in_port out_port names
        puts $out "    \{"
        puts $out "      \"index\": $index,"
        puts $out "      \"group\": 0,"
        puts $out "      \"scan_in\": [scan_json_string $in_port],"
        puts $out "      \"scan_out\": [scan_json_string $out_port],"
        puts $out "      \"length\": [llength $names],"
        puts $out "      \"inverts\": [expr {[llength $names] % 2 ? "true" : "false"}],"
        puts $out "      \"cells\": \["
        puts $out "        [join [lmap name $names {scan_json_string $name}] ",\n        "]"
        puts $out "      \]"
        puts $out "    \}[expr {$index < $last ? "," : ""}]"
    }
    puts $out "  \]"
    puts $out "\}"
    close $out
}

# The cell that drives a flop's clock pin
proc scan_clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

# Links of a chain whose two flops hang on one clock leaf
proc scan_shared_links {block cells} {
    set shared 0
    set previous ""
    foreach cell $cells {
        set leaf [scan_clock_leaf [$block findInst $cell]]
        if {$leaf eq $previous} { incr shared }
        set previous $leaf
    }
    return $shared
}

# The first cell above a leaf of the clock tree whose name matches the pattern, found
# through the tree's buffers and gates; the port's name where none does
proc scan_clock_root {block leaf pattern} {
    set inst [$block findInst $leaf]
    for {set step 0} {$inst ne "NULL" && $step < 64} {incr step} {
        if {[string match $pattern [$inst getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set inst NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq "NULL"} { return [[lindex [$net getBTerms] 0] getName] }
    }
    return ""
}

# Once the tree is built, each chain takes its flops leaf by leaf, the leaves in the order in
# which the chain first met them. A link between two flops of one leaf shares the whole clock
# path, so on-chip variation leaves it no hold to pad. The set of flops stays, so each chain
# keeps its ports and its group. Where late_root is given (a pattern of the names of clock
# roots, found up the tree by root_pattern), the leaves under other roots come first and the
# chain ends under such a root, on a flop not matched by keep_off_end. At the top that puts
# the AXI-domain flops, whose clock comes later than the core's in shift, ahead of the core
# flops, so that no link and no scan output takes the later clock against the earlier one.
# Otherwise the last flop stays, which keeps the chain's end.
proc scan_order_by_leaf {chain_file {root_pattern ""} {late_root ""} {keep_off_end ""}} {
    set block [ord::get_db_block]
    set channel [open $chain_file]
    set chains [dict get [chain_json [read $channel]] chains]
    close $channel

    set records {}
    set before 0
    set after 0
    set links 0
    set crossings 0
    foreach chain $chains {
        set cells [dict get $chain cells]
        incr before [scan_shared_links $block $cells]
        incr links [expr {[llength $cells] - 1}]

        set last [lindex $cells end]
        set members {}
        foreach cell [lrange $cells 0 end-1] {
            dict lappend members [scan_clock_leaf [$block findInst $cell]] $cell
        }
        set early {}
        set late {}
        foreach leaf [dict keys $members] {
            set root [scan_clock_root $block $leaf $root_pattern]
            if {$late_root eq "" || [string match $late_root $root]} {
                lappend late {*}[dict get $members $leaf]
            } else {
                lappend early {*}[dict get $members $leaf]
            }
        }
        set last_root [scan_clock_root $block [scan_clock_leaf [$block findInst $last]] $root_pattern]
        if {$late_root eq "" || [string match $late_root $last_root]} {
            lappend late $last
        } else {
            lappend early $last
            for {set i [expr {[llength $late] - 1}]} {$i >= 0} {incr i -1} {
                set cell [lindex $late $i]
                if {$keep_off_end eq "" || ![string match $keep_off_end $cell]} {
                    set late [concat [lreplace $late $i $i] [list $cell]]
                    break
                }
            }
        }
        set ordered [concat $early $late]
        if {[llength $early] && [llength $late]} { incr crossings }

        # each scan input to the output net of the flop before it, the first to the net that
        # fed the old first flop, behind the port's buffer
        set head [[[$block findInst [lindex $cells 0]] findITerm SI] getNet]
        set previous ""
        foreach cell $ordered {
            set scan_input [[$block findInst $cell] findITerm SI]
            if {$previous eq ""} {
                if {$cell ne [lindex $cells 0]} { $scan_input disconnect; $scan_input connect $head }
            } else {
                $scan_input disconnect
                $scan_input connect [[[$block findInst $previous] findITerm QN] getNet]
            }
            set previous $cell
        }
        # A new last flop takes over the scan output at the port's own buffer, which drives the
        # port alone. Nothing nearer the old last flop moves, since a buffer there may also feed
        # the flop's functional loads.
        if {[lindex $ordered end] ne $last} {
            set new [[[$block findInst [lindex $ordered end]] findITerm QN] getNet]
            set port [$block findBTerm [dict get $chain scan_out]]
            set net [$port getNet]
            set driver NULL
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$driver ne "NULL" && $loads == 0 && [regexp {^BUF} [[$driver getMaster] getName]]} {
                set input [$driver findITerm A]
                $input disconnect
                $input connect $new
            } else {
                $port disconnect
                $port connect $new
            }
        }
        incr after [scan_shared_links $block $ordered]
        lappend records [list [dict get $chain index] [dict get $chain scan_in] [dict get $chain scan_out] $ordered]
    }
    # buffers that drove only a scan input before
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} continue
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }

    scan_write_chains $chain_file $records
    utl::info FLW 903 "scan_order_by_leaf: links on one clock leaf $before to $after of $links,\
 $crossings chains cross clock roots once, $removed idle buffers removed"
}
