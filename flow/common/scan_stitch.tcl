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
