#!/usr/bin/env python3
"""Write the slice's floorplan Tcl: outline, SRAM columns and pin edges."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# The SRAMs' M4 pins sit on the 0.048 um track grid, and 2.16 um is the
# first step that is on both that grid and the rows.
MACRO_Y_STEP = 2.16
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
# Prediction pins: vertical M5 on its track grid, the size the pin placer gives, with
# three free tracks between neighbours and at least 20 um from either corner
PIN_LAYER = "M5"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_TRACKS = 4
PIN_WIDTH = 0.024
PIN_LENGTH = 0.084
PIN_INSET = 20.0


def fail(message):
    sys.exit(f"floorplan.py: {message}")


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def cell_usage(stat_path):
    """Counts by cell from synthesis's report of the flat design."""
    counts = {}
    for line in open(stat_path):
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
        if match and match.group(2) != "cells":
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        fail(f"no cell counts in {stat_path}")
    return counts


def scan_twin(master):
    for plain, scan in SCAN_TWINS.items():
        if master.startswith(plain + "x"):
            return scan + master[len(plain):]
    return master


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="cell usage report of synthesis")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--macro", default="fakeram7_128x64")
    parser.add_argument("--utilization", type=float, required=True,
                        help="cells with their scan twins plus macros over the core, in percent")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed die size in um; derived from --utilization if left out")
    parser.add_argument("--margin", type=float, default=1.08, help="core to die edge in um")
    parser.add_argument("--halo", type=float, default=2.0, help="keep-out around each SRAM in um")
    parser.add_argument("--outer-ports", default="pred_*", help="ports on the outer (north) edge")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = cell_usage(args.stat)

    # area at the floorplan, by LEF size and with every flop as its scan twin
    synthesized = placed = 0.0
    for master, count in counts.items():
        twin = scan_twin(master)
        for name in (master, twin):
            if name not in sizes:
                fail(f"{name} is in no LEF given")
        synthesized += count * sizes[master][0] * sizes[master][1]
        placed += count * sizes[twin][0] * sizes[twin][1]
    macros = counts.get(args.macro, 0)
    if macros == 0 or macros % 2:
        fail(f"{macros} {args.macro} do not split into two equal columns")
    macro_width, macro_height = sizes[args.macro]

    # outline
    if args.outline:
        core_width = snap_down(args.outline[0] - 2 * args.margin, SITE_WIDTH)
        core_height = snap_down(args.outline[1] - 2 * args.margin, ROW_HEIGHT)
    else:
        side = math.sqrt(placed / (args.utilization / 100.0))
        core_width = snap_up(side, SITE_WIDTH)
        core_height = snap_up(side, ROW_HEIGHT)
    core = (args.margin, args.margin, args.margin + core_width, args.margin + core_height)
    if args.outline:
        die = (0.0, 0.0, args.outline[0], args.outline[1])
    else:
        die = (0.0, 0.0, core[2] + args.margin, core[3] + args.margin)
    core_area = core_width * core_height

    # SRAM columns, flush with the core's west and east edges
    per_column = macros // 2
    gap = snap_up(2 * args.halo, MACRO_Y_STEP)
    stack = per_column * macro_height + (per_column - 1) * gap
    bottom = snap_down(core[1] + (core_height - stack) / 2, MACRO_Y_STEP)
    if bottom < core[1] or bottom + stack > core[3] or 2 * macro_width > core_width:
        fail("the SRAM columns do not fit the core")
    west = core[0]
    east = snap_down(core[2] - macro_width, SITE_WIDTH, core[0])
    slots = []
    for x, orient in ((west, "MY"), (east, "R0")):
        for row in range(per_column):
            y = bottom + stack - macro_height - row * (macro_height + gap)
            slots.append((x, y, orient))

    summary = (f"{sum(counts.values())} cells, core {core_width:.3f} x {core_height:.3f} um, "
               f"die {die[2]:.3f} x {die[3]:.3f} um; utilization {100 * synthesized / core_area:.1f}% "
               f"as synthesized, {100 * placed / core_area:.1f}% with scan flops "
               f"(target {args.utilization:g}%)")
    lines = [
        f"# cwe_slice floorplan from {args.stat}",
        f"# {summary}",
        "",
        "proc slice_outline {} {",
        f"    set ::env(DIE_AREA) {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}",
        f"    set ::env(CORE_AREA) {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        "}",
        "",
        "# SRAMs in name order, half to the west column (MY) and half to the east",
        "# (R0), each from north to south, so that every pin edge faces the middle",
        "proc slice_macros {} {",
        f"    set cells [get_cells -hierarchical -filter \"ref_name == {args.macro}\"]",
        "    set srams [lsort -dictionary [lmap cell $cells {get_full_name $cell}]]",
        f"    if {{[llength $srams] != {macros}}} {{",
        f"        error \"expected {macros} {args.macro}, found [llength $srams]\"",
        "    }",
        "    set slots {",
    ]
    lines += [f"        {{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in slots]
    lines += [
        "    }",
        f"    set halo [ord::microns_to_dbu {args.halo}]",
        "    foreach name $srams slot $slots {",
        "        lassign $slot x y orient",
        "        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact",
        "        set inst [[ord::get_db_block] findInst $name]",
        "        $inst setPlacementStatus FIRM",
        "        odb::dbBox_create $inst $halo $halo $halo $halo",
        "    }",
        "}",
        "",
        "# Prediction pins at fixed places on the outer edge, so that the abstract and the",
        "# top's port runs stay put from one layout to the next: data in bit order west to east,",
        "# valid and ready in the middle, every fourth track, centred. All others on the inner edge.",
        "proc slice_pins {} {",
        f"    set outer [lmap port [get_ports {{{args.outer_ports}}}] {{get_full_name $port}}]",
        "    set data [lsort -dictionary [lsearch -all -inline -glob $outer {*data*}]]",
        "    set control [lsort [lsearch -all -inline -not -glob $outer {*data*}]]",
        "    set middle [expr {[llength $data] / 2}]",
        "    set order [concat [lrange $data 0 [expr {$middle - 1}]] $control [lrange $data $middle end]]",
        f"    set step [expr {{{PIN_TRACKS} * {PIN_PITCH}}}]",
        f"    set first [expr {{{PIN_OFFSET} + round(({die[2]:.3f} - ([llength $order] - 1) * $step) / 2.0 / {PIN_PITCH}) * {PIN_PITCH}}}]",
        f"    if {{$first < {PIN_INSET}}} {{",
        "        error \"[llength $order] prediction pins do not fit the outer edge\"",
        "    }",
        "    foreach name $order index [lsearch -all $order *] {",
        "        set x [format %.3f [expr {$first + $index * $step}]]",
        f"        place_pin -pin_name $name -layer {PIN_LAYER} -location [list $x {die[3] - PIN_LENGTH / 2:.3f}] \\",
        f"            -pin_size {{{PIN_WIDTH} {PIN_LENGTH}}}",
        "    }",
        "    puts \"Prediction pins: [llength $order] on the outer edge from [format %.3f $first] to $x um\"",
        "",
        "    set inner {}",
        "    foreach port [concat [all_inputs] [all_outputs]] {",
        "        set name [get_full_name $port]",
        "        if {$name ni $outer} { lappend inner $name }",
        "    }",
        "    set_io_pin_constraint -pin_names $inner -region bottom:*",
        "}",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"cwe_slice floorplan: {summary}")


if __name__ == "__main__":
    main()
