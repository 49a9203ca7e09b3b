#!/usr/bin/env python3
"""Hold the placed slice to its floorplan, scan and layer targets."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import (Report, Unreadable, box, overlap, plain, read_def, read_lef,  # noqa: E402
                       read_package_constant, signal_pins)

SCAN_PREFIXES = ("SDFH", "SDFL")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_utilization(report, design, masters, target, tolerance):
    rows = design["rows"]
    if not rows:
        raise Unreadable(f"{design['path']}: no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    area = 0.0
    for component in design["components"].values():
        width, height, kind = masters[component["master"]]
        if kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or kind.startswith("ENDCAP"):
            continue
        area += width * height
    percent = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.check("utilization", abs(percent - target) <= tolerance,
                 f"{percent:.1f}% of the core at the floorplan, target {target:g} +- {tolerance:g}")


def check_macros(report, design, masters, halo, macro):
    srams = {n: c for n, c in design["components"].items() if c["master"] == macro}
    report.check("srams", len(srams) == 6, f"{len(srams)} {macro}")
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    columns = {}
    for name, sram in srams.items():
        if sram["status"] not in ("FIXED", "FIRM", "PLACED"):
            report.check("sram placed", False, f"{name} is {sram['status']}")
            continue
        x0, _, x1, _ = box(sram, masters)
        side = "west" if (x0 + x1) / 2 < middle else "east"
        columns.setdefault(side, []).append((name, sram))
    # R0 keeps the pin edge west and MY turns it east, so each faces the middle
    for side, orient in (("west", "FN"), ("east", "N")):
        column = columns.get(side, [])
        wrong = [n for n, s in column if s["orient"] != orient]
        xs = {round(s["origin"][0], 3) for _, s in column}
        report.check(f"sram column {side}", len(column) == 3 and not wrong and len(xs) == 1,
                     f"{len(column)} SRAMs in orientation {orient}" +
                     (f", wrong: {', '.join(wrong)}" if wrong else "") +
                     (f", at {len(xs)} x positions" if len(xs) > 1 else ""))
    small = [n for n, s in srams.items() if not s["halo"] or min(s["halo"]) < halo - 1e-6]
    report.check("sram halos", not small, f"at least {halo:g} um on every side" +
                 (f"; short: {', '.join(small)}" if small else ""))

    keep_outs = [(box(s, masters)[0] - halo, box(s, masters)[1] - halo,
                  box(s, masters)[2] + halo, box(s, masters)[3] + halo) for s in srams.values()]
    intruders = [n for n, c in design["components"].items()
                 if masters[c["master"]][2].startswith("CORE") and c["origin"]
                 and any(overlap(box(c, masters), k) for k in keep_outs)]
    report.check("sram keep-outs", not intruders,
                 f"{len(intruders)} cells inside a halo" + (f", such as {intruders[0]}" if intruders else ""))
    rows_in = [r for r in design["rows"] if any(overlap(r, k) for k in keep_outs)]
    report.check("sram rows", not rows_in, f"{len(rows_in)} rows reach into a halo")


def check_pins(report, design, outer_pattern):
    wrong, outer = [], 0
    edges, unplaced = signal_pins(design)
    for name, edge in edges.items():
        want = "north" if fnmatch.fnmatchcase(name, outer_pattern) else "south"
        outer += want == "north"
        if edge != want:
            wrong.append(f"{name} on the {edge} edge")
    report.check("pins placed", not unplaced, f"{len(unplaced)} unplaced" +
                 (f", such as {unplaced[0]}" if unplaced else ""))
    report.check("pin edges", not wrong and outer > 0,
                 f"{outer} {outer_pattern} pins north, the others south" +
                 (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


def check_layers(report, design, layers, setting, top_layer, top_supply_layer):
    for layer in (setting, top_layer, top_supply_layer):
        if layer not in layers:
            raise Unreadable(f"{layer} is not a routing layer of the technology LEF")
    above = set(layers[layers.index(top_layer) + 1:])
    pins = [n for n, p in design["pins"].items() if not p["special"] and p["layers"] & above]
    wires = [n for n, used in design["wire_layers"].items() if used & above]
    supply_above = set(layers[layers.index(top_supply_layer) + 1:])
    supply = (design["supply_layers"] | {l for p in design["pins"].values() if p["special"] for l in p["layers"]}) \
        & supply_above
    report.check("routing setting", layers.index(setting) <= layers.index(top_layer),
                 f"MAX_ROUTING_LAYER is {setting}, the limit {top_layer}")
    report.check("layers", not pins and not wires and not supply,
                 f"{len(pins)} signal pins and {len(wires)} signal nets above {top_layer}, "
                 f"supply above {top_supply_layer} on {', '.join(sorted(supply)) or 'no layer'}")


def check_vt(report, design, masters, share):
    cells = [c["master"] for c in design["components"].values()
             if masters[c["master"]][2] == "CORE" and c["master"].endswith(("_L", "_SL"))]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    percent = 100.0 * slvt / max(len(cells), 1)
    report.check("slvt share", percent <= share, f"{slvt} of {len(cells)} cells, {percent:.1f}% (at most {share:g}%)")


def reach(design, net):
    """Pins that a net drives through buffers and inverters, each with its
    parity: True where an odd number of inverters lies on the way."""
    found, seen, stack = [], set(), [(net, False)] if net else []
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in design["nets"].get(current, []):
            if owner == "PIN":
                found.append((owner, pin, inverted))
                continue
            master = design["components"][owner]["master"]
            if master.startswith(PASS_THROUGH) and pin == "A":
                following = design["net_of"].get((owner, "Y"))
                if following:
                    stack.append((following, inverted != ("INV" in master)))
            else:
                found.append((owner, pin, inverted))
    return found


def check_chains(report, design, chain_file, chains_expected, max_length, enable_port):
    try:
        data = json.load(open(chain_file))
        chains = data["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{chain_file}: {error}")
    scan_cells = {n for n, c in design["components"].items() if c["master"].startswith(SCAN_PREFIXES)}
    plain_flops = [n for n, c in design["components"].items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.check("scan flops", not plain_flops and scan_cells,
                 f"{len(scan_cells)} scan flops, {len(plain_flops)} plain registers" +
                 (f", such as {plain_flops[0]}" if plain_flops else ""))

    lengths = [len(chain["cells"]) for chain in chains]
    report.check("chain count", len(chains) == chains_expected,
                 f"{len(chains)} chains, SLICE_CHAINS is {chains_expected}")
    report.check("chain lengths", lengths and max(lengths) <= max_length,
                 f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, at most {max_length}")
    listed = [plain(name) for chain in chains for name in chain["cells"]]
    missing = scan_cells - set(listed)
    unknown = set(listed) - scan_cells
    twice = len(listed) - len(set(listed))
    report.check("chain cover", not missing and not unknown and not twice,
                 f"{len(missing)} scan flops on no chain, {len(unknown)} listed cells not scan flops, "
                 f"{twice} listed twice")

    # trace every chain through the placed netlist
    broken = []
    for chain in chains:
        order = [plain(name) for name in chain["cells"]]
        net = design["net_of"].get(("PIN", chain["scan_in"]))
        for step in range(len(order) + 1):
            reached = reach(design, net)
            scan_inputs = [(owner, inverted) for owner, pin, inverted in reached if pin == "SI"]
            if step == len(order):
                if ("PIN", chain["scan_out"], False) not in reached:
                    broken.append(f"chain {chain['index']} does not end at {chain['scan_out']}")
                break
            if scan_inputs != [(order[step], False)]:
                broken.append(f"chain {chain['index']} at cell {step}: reaches {scan_inputs[:2]}, "
                              f"listed {order[step]}")
                break
            net = design["net_of"].get((order[step], "QN"))
    report.check("chain wiring", not broken, f"{len(chains) - len(broken)} of {len(chains)} chains traced"
                 + (f"; {broken[0]}" if broken else ""))

    # every scan enable pin hangs on the enable port, in its own polarity
    reached = reach(design, design["net_of"].get(("PIN", enable_port)))
    enables = {owner for owner, pin, inverted in reached if pin == "SE" and not inverted}
    loose = scan_cells - enables
    report.check("scan enable", not loose, f"{len(enables & scan_cells)} scan enable pins on {enable_port}" +
                 (f"; {len(loose)} elsewhere, such as {sorted(loose)[0]}" if loose else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the slice's flow settings (config.mk)")
    parser.add_argument("--package", default="rtl/cwe_pkg.sv")
    parser.add_argument("--limits", default="signoff/cwe_slice.limits.toml")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--chains", required=True, help="chain file of the stitch")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--utilization-tolerance", type=float, default=3.0, help="in points")
    parser.add_argument("--slvt-share", type=float, default=32.0, help="most SLVT cells, in percent")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        for key in ("SLICE_UTILIZATION", "MACRO_ROWS_HALO_X", "SLICE_OUTER_PORTS",
                    "SCAN_MAX_CHAIN_LENGTH", "MAX_ROUTING_LAYER"):
            if not settings.get(key):
                raise Unreadable(f"{args.config} does not set {key}")
        chains_expected = read_package_constant(args.package, "SLICE_CHAINS")
        with open(args.limits, "rb") as limits_file:
            routing = tomllib.load(limits_file).get("routing", {})
        if "top_layer" not in routing or "top_supply_layer" not in routing:
            raise Unreadable(f"{args.limits} has no [routing] top_layer and top_supply_layer")
        masters, layers = read_lef([args.tech_lef] + args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        for design in (floorplan, placed):
            strangers = {c["master"] for c in design["components"].values()} - set(masters)
            if strangers:
                raise Unreadable(f"{design['path']}: no LEF for {', '.join(sorted(strangers)[:3])}")

        check_utilization(report, floorplan, masters, float(settings["SLICE_UTILIZATION"]),
                          args.utilization_tolerance)
        check_macros(report, placed, masters, float(settings["MACRO_ROWS_HALO_X"]), "fakeram7_128x64")
        check_pins(report, placed, settings["SLICE_OUTER_PORTS"])
        check_layers(report, placed, layers, settings["MAX_ROUTING_LAYER"],
                     routing["top_layer"], routing["top_supply_layer"])
        check_vt(report, placed, masters, args.slvt_share)
        check_chains(report, placed, args.chains, chains_expected,
                     int(settings["SCAN_MAX_CHAIN_LENGTH"]), "scan_en")
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL  input: {error}")
        return 2
    print(f"check_floorplan: {report.failed} checks failed" if report.failed else "check_floorplan: all passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
