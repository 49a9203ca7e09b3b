#!/usr/bin/env python3
"""Layout targets of the routed slice and the placed top."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import Report, Unreadable, read_def, read_lef, read_package_constant, signal_pins  # noqa: E402

SLVT_SHARE = 32.0
HOLD_SHARE = 10.0
CHAIN_LENGTH = 300
ASPECT = 1.8
ASPECT_TOLERANCE = 0.1
CHANNEL = 12.0

# The repairs name the buffers of their hold passes hold<N>, and the top's ECO
# stage names its own eco_hold<N>.
HOLD_NAME = re.compile(r"^(eco_)?hold\d+$")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--package", default="rtl/cwe_pkg.sv")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and slice LEFs")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files for cell areas")
    return parser.parse_args()


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{\s*(?:[^{}]*?)\barea\s*:\s*([\d.]+)",
                                 text):
            areas[match.group(1)] = float(match.group(2))
    if not areas:
        raise Unreadable("no cell area in the Liberty files")
    return areas


def logic_cells(design, masters):
    """Standard cells of a layout, without fill, taps and blocks."""
    cells = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in masters:
            raise Unreadable(f"{design['path']}: no LEF for {master}")
        if masters[master][2] == "CORE":
            cells[name] = master
    return cells


def check_vt(report, level, cells):
    threshold = [m for m in cells.values() if m.endswith(("_L", "_SL"))]
    slvt = sum(1 for m in threshold if m.endswith("_SL"))
    share = 100.0 * slvt / len(threshold) if threshold else 0.0
    report.check(f"{level} SLVT share", bool(threshold) and share <= SLVT_SHARE,
                 f"{slvt} of {len(threshold)} cells, {share:.1f}% (at most {SLVT_SHARE:g}%)")


def hold_area(cells, areas):
    total = held = 0.0
    count = 0
    for name, master in cells.items():
        if master not in areas:
            raise Unreadable(f"no Liberty area for {master}")
        total += areas[master]
        if HOLD_NAME.match(name):
            held += areas[master]
            count += 1
    return total, held, count


def check_hold(report, level, total, held, count):
    share = 100.0 * held / total if total else 0.0
    report.check(f"{level} hold buffers", total > 0 and share <= HOLD_SHARE,
                 f"{count} cells, {held:.1f} of {total:.1f} um2, {share:.2f}% (at most {HOLD_SHARE:g}%)")


def check_chains(report, level, path, design, expected):
    record = json.loads(Path(path).read_text())
    chains = record.get("chains", [])
    lengths = [chain["length"] for chain in chains]
    listed = all(chain["length"] == len(chain["cells"]) for chain in chains)
    placed = all(cell.replace("\\", "") in design["components"]
                 for chain in chains for cell in chain["cells"])
    report.check(f"{level} chains", len(chains) == expected and listed and placed
                 and max(lengths, default=CHAIN_LENGTH + 1) <= CHAIN_LENGTH,
                 f"{len(chains)} chains (expected {expected}), longest {max(lengths, default=0)}"
                 f" (at most {CHAIN_LENGTH}), cells listed {'in full' if listed else 'short'},"
                 f" {'all' if placed else 'not all'} in the layout")


def check_outline(report, design):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.check("top outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.2f} : 1 (about {ASPECT:g} : 1)")


def check_channels(report, design, masters, slices):
    placed = {}
    for index in range(slices):
        component = design["components"].get(f"u_slice{index}")
        if component is None or component["origin"] is None:
            report.check("slice columns", False, f"u_slice{index} is missing or unplaced")
            return
        width = masters[component["master"]][0]
        placed[index] = (component["origin"][0], component["origin"][0] + width)

    columns = []
    for column in range(slices // 2):
        north, south = placed[2 * column], placed[2 * column + 1]
        report.check(f"column {column}", abs(north[0] - south[0]) < 1e-3,
                     f"slices {2 * column} and {2 * column + 1} at x = {north[0]:.3f} and {south[0]:.3f} um")
        columns.append((min(north[0], south[0]), max(north[1], south[1])))

    for column in range(len(columns) - 1):
        gap = columns[column + 1][0] - columns[column][1]
        report.check(f"channel {column}-{column + 1}", 0 <= gap <= CHANNEL,
                     f"{gap:.3f} um (at most {CHANNEL:g} um)")


def check_pin_edges(report, design, masters, slices):
    wrong = {}
    pred_x = {index: [] for index in range(slices)}
    edges, unplaced = signal_pins(design)
    for name, edge in edges.items():
        pred = re.match(r"pred(\d+)_", name)
        if pred:
            want = "north"
            pred_x[int(pred.group(1))].append(design["pins"][name]["at"][0])
        elif name.startswith("recon_in"):
            want = "west"
        elif name.startswith("recon_out"):
            want = "east"
        else:
            want = "south"
        if edge != want:
            wrong.setdefault(f"{want} but {edge}", []).append(name)
    detail = ", ".join(f"{len(names)} {kind} ({names[0]})" for kind, names in wrong.items())
    report.check("top pin edges", not wrong and not unplaced,
                 detail or f"{len(design['pins'])} pins on their edges"
                 + (f", {len(unplaced)} unplaced" if unplaced else ""))

    # The two slices of a column share its span, each bit above its own pin,
    # so the order is taken column by column.
    spans = []
    for index in range(slices):
        xs = pred_x[index]
        if not xs:
            report.check("prediction order", False, f"no pins of pred{index}")
            return
        spans.append((min(xs), max(xs)))
    columns = [(min(spans[2 * c][0], spans[2 * c + 1][0]), max(spans[2 * c][1], spans[2 * c + 1][1]))
               for c in range(slices // 2)]
    inside = []
    for index, (low, high) in enumerate(spans):
        origin = design["components"][f"u_slice{index}"]["origin"][0]
        width = masters[design["components"][f"u_slice{index}"]["master"]][0]
        if low < origin or high > origin + width:
            inside.append(f"pred{index}")
    ordered = all(columns[c][1] < columns[c + 1][0] for c in range(len(columns) - 1))
    report.check("prediction order", ordered and not inside,
                 "columns west to east: "
                 + ", ".join(f"pred{2 * c}/{2 * c + 1} {low:.1f}-{high:.1f}" for c, (low, high) in enumerate(columns))
                 + " um" + (f", outside their slice: {' '.join(inside)}" if inside else ""))


def check_north_order(report, design, slices):
    """Each prediction port in one run of pins along the north edge, slice 0
    westmost and the last slice eastmost."""
    edges, _ = signal_pins(design)
    north = []
    for name, edge in edges.items():
        pred = re.match(r"pred(\d+)_", name)
        if pred and edge == "north":
            north.append((design["pins"][name]["at"][0], int(pred.group(1))))
    runs = []
    for _, port in sorted(north):
        if runs and runs[-1][0] == port:
            runs[-1][1] += 1
        else:
            runs.append([port, 1])
    ordered = [port for port, _ in runs] == list(range(slices))
    if ordered:
        detail = f"pred0 to pred{slices - 1} west to east, one run each, {len(north)} pins"
    else:
        shown = ", ".join(f"pred{port} x{count}" for port, count in runs[:8])
        detail = (f"{len(runs)} runs west to east (want {slices}, pred0 first): {shown}"
                  + (f" and {len(runs) - 8} more" if len(runs) > 8 else ""))
    report.check("north pin order", ordered, detail)


def main():
    args = parse_args()
    report = Report()
    try:
        masters, _ = read_lef(args.lef)
        areas = read_areas(args.lib)
        slices = read_package_constant(args.package, "SLICES")
        slice_chains = read_package_constant(args.package, "SLICE_CHAINS")
        top_chains = read_package_constant(args.package, "TOP_CHAINS")

        slice_design = read_def(args.slice_def)
        slice_cells = logic_cells(slice_design, masters)
        check_vt(report, "slice", slice_cells)
        slice_total, slice_held, slice_count = hold_area(slice_cells, areas)
        check_hold(report, "slice", slice_total, slice_held, slice_count)
        check_chains(report, "slice", args.slice_chains, slice_design, slice_chains)

        top_design = read_def(args.top_def)
        top_cells = logic_cells(top_design, masters)
        check_vt(report, "top", top_cells)
        top_total, top_held, top_count = hold_area(top_cells, areas)
        check_hold(report, "top", top_total, top_held, top_count)
        check_hold(report, "top with slices", top_total + slices * slice_total,
                   top_held + slices * slice_held, top_count + slices * slice_count)
        check_chains(report, "top", args.top_chains, top_design, top_chains)

        check_outline(report, top_design)
        check_channels(report, top_design, masters, slices)
        check_pin_edges(report, top_design, masters, slices)
        check_north_order(report, top_design, slices)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL  target checks could not run: {error}")
        return 1

    if report.failed:
        print(f"target checks failed: {report.failed}")
        return 1
    print("target checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
