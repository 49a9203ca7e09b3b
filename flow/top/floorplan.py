#!/usr/bin/env python3
"""Writes the top floorplan (Tcl) and its outline (make variables) from the slice abstract."""

import argparse
import math
import re
from pathlib import Path

# ASAP7 grids: cell site, row, and the M5 track pitch that the slice pins sit on
SITE = 0.054
ROW = 0.270
SLICE_GRID_X = 0.432
SLICE_GRID_Y = 0.540


def snap(value, grid, rounding=round):
    return round(rounding(value / grid - 1e-9) * grid, 3)


def package(path):
    found = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", Path(path).read_text()))
    return {name: int(value) for name, value in found.items()}


def slice_size(lef):
    text = Path(lef).read_text()
    macro = re.search(r"^\s*MACRO\s+cwe_slice\b(.*?)^\s*END\s+cwe_slice\b", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"{lef}: no MACRO cwe_slice")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise SystemExit(f"{lef}: cwe_slice has no SIZE")
    return float(size.group(1)), float(size.group(2))


def plan(width, height, channel, spine, edge_x, edge_y, core_margin, columns):
    # Columns keep the slice pins on the M5 tracks, so the column pitch is rounded up to that grid
    pitch_x = snap(width + channel, SLICE_GRID_X, math.ceil)
    left = snap(edge_x, SLICE_GRID_X, math.ceil)
    bottom = snap(edge_y, SLICE_GRID_Y, math.ceil)
    spine = snap(spine, SLICE_GRID_Y, math.ceil)
    north = snap(bottom + height + spine, SLICE_GRID_Y, math.ceil)

    die_x = snap(left + (columns - 1) * pitch_x + width + left, SLICE_GRID_X, math.ceil)
    die_y = snap(north + height + bottom, SLICE_GRID_Y, math.ceil)
    core = (snap(core_margin, SITE, math.ceil), snap(core_margin, ROW, math.ceil),
            snap(die_x - core_margin, SITE, math.floor), snap(die_y - core_margin, ROW, math.floor))

    slices = []
    for column in range(columns):
        x = round(left + column * pitch_x, 3)
        slices.append((2 * column, x, north, "R0"))
        slices.append((2 * column + 1, x, bottom, "MX"))
    return {
        "die": (die_x, die_y), "core": core, "slices": slices,
        "channel": round(pitch_x - width, 3), "spine": round(north - bottom - height, 3),
        "pitch_x": pitch_x, "left": left, "bottom": bottom, "north": north,
        "width": width, "height": height, "columns": columns,
    }


def tcl(floor, sizes):
    width, height = floor["width"], floor["height"]
    die_x, die_y = floor["die"]
    left, bottom, north = floor["left"], floor["bottom"], floor["north"]
    columns, chains = floor["columns"], sizes["SLICE_CHAINS"]
    top_chains = range(sizes["SLICES"] * chains, sizes["SLICES"] * chains + sizes["TOP_CHAINS"])
    spine_middle = bottom + height + floor["spine"] / 2
    lines = [
        "# Top floorplan: die %.3f x %.3f um, core %s, channels %.3f um, spine %.3f um"
        % (die_x, die_y, " ".join(f"{value:.3f}" for value in floor["core"]), floor["channel"], floor["spine"]),
        "# Written by flow/top/floorplan.py",
        "source $::env(TOP_FLOW_DIR)/floorplan_util.tcl",
        "",
        "# Slices: column c holds slice 2c to the north and slice 2c+1 mirrored to the south",
    ]
    for index, x, y, orientation in floor["slices"]:
        lines.append(f"place_macro -macro_name u_slice{index} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")

    lines += ["", "# Prediction ports on the north edge, slice 0 westmost, each port one group over half its column"]
    die_edge = 1.0
    for column in range(columns):
        west = max(left + column * floor["pitch_x"] - floor["channel"] / 2, die_edge)
        east = min(left + column * floor["pitch_x"] + width + floor["channel"] / 2, die_x - die_edge)
        middle = left + column * floor["pitch_x"] + width / 2
        for index, (start, end) in zip((2 * column, 2 * column + 1), ((west, middle), (middle, east))):
            lines.append(f"place_ports_in_span north M7 {{pred{index}_*}} u_slice{index} {start:.3f} {end:.3f}")

    lines += ["", "# Pass-through bus across the spine, west to east"]
    lines.append(f"place_ports_around west M6 {spine_middle:.3f} 3 {{recon_in*}}")
    lines.append(f"place_ports_around east M6 {spine_middle:.3f} 3 {{recon_out*}}")

    lines += ["", "# South edge: the slices' chains below their columns, the rest at the channels"]
    for column in range(columns):
        lines.append(f"place_ports_over_pins south M7 {{scan_in* scan_out*}} {{u_slice{2 * column} u_slice{2 * column + 1}}}")
    channel_middle = [left + column * floor["pitch_x"] + width + floor["channel"] / 2 for column in range(columns - 1)]
    top_chains = " ".join(f"scan_in[{chain}] scan_out[{chain}]" for chain in top_chains)
    lines.append(f"place_ports_around south M7 {channel_middle[0]:.3f} 4 {{res_*}}")
    lines.append(f"place_ports_around south M7 {channel_middle[columns // 2 - 1]:.3f} 4 "
                 f"{{clk axi_clk rst_n axi_rst_n scan_en {top_chains}}}")
    lines.append(f"place_ports_around south M7 {channel_middle[-1]:.3f} 4 {{s_axi_*}}")
    lines += ["", "check_ports_placed", ""]
    return "\n".join(lines)


def make_variables(floor, sizes):
    die_x, die_y = floor["die"]
    core = " ".join(f"{value:.3f}" for value in floor["core"])
    return "\n".join([
        "# Top outline and scan chains (written by flow/top/floorplan.py)",
        f"export DIE_AREA = 0 0 {die_x:.3f} {die_y:.3f}",
        f"export CORE_AREA = {core}",
        f"export SCAN_FIRST_CHAIN = {sizes['SLICES'] * sizes['SLICE_CHAINS']}",
        f"export SCAN_CHAIN_COUNT = {sizes['TOP_CHAINS']}",
        "",
    ])


def write_if_changed(path, text):
    path = Path(path)
    if path.exists() and path.read_text() == text:
        return
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of cwe_slice")
    parser.add_argument("--package", default=Path(__file__).resolve().parents[2] / "rtl" / "cwe_pkg.sv",
                        help="the RTL package with the slice and chain counts")
    parser.add_argument("--tcl", required=True, help="floorplan script to write")
    parser.add_argument("--mk", required=True, help="make variables to write")
    parser.add_argument("--channel", type=float, default=8.0, help="least channel between columns, um")
    parser.add_argument("--spine", type=float, default=27.0, help="least spine between the rows, um")
    parser.add_argument("--edge-x", type=float, default=4.0, help="west and east margin, um")
    parser.add_argument("--edge-y", type=float, default=5.4, help="north and south margin, um")
    parser.add_argument("--core-margin", type=float, default=0.54, help="die edge to the rows, um")
    args = parser.parse_args()

    sizes = package(args.package)
    width, height = slice_size(args.lef)
    floor = plan(width, height, args.channel, args.spine, args.edge_x, args.edge_y, args.core_margin, sizes["SLICES"] // 2)
    if floor["channel"] > 12.0:
        raise SystemExit(f"channel of {floor['channel']} um is over the 12 um allowed")
    write_if_changed(args.tcl, tcl(floor, sizes))
    write_if_changed(args.mk, make_variables(floor, sizes))

    die_x, die_y = floor["die"]
    print(f"die {die_x:.3f} x {die_y:.3f} um ({die_x / die_y:.2f} : 1), slice {width} x {height} um, "
          f"channel {floor['channel']:.3f} um, spine {floor['spine']:.3f} um")
    for index, x, y, orientation in floor["slices"]:
        print(f"u_slice{index} at ({x:.3f}, {y:.3f}) {orientation}")


if __name__ == "__main__":
    main()
