#!/usr/bin/env python3
"""Writes the bump feed points of the top, VDD and VSS in a checkerboard on one grid over the outline."""

import argparse
import re
from pathlib import Path


def read_def(path):
    """Die box and the M9 supply straps, in microns: {net: [(x1, y1, x2, y2)]}."""
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / unit for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no supply wires")
    straps = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(0), re.M | re.S):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^(]*((?:\(\s*[-\d*\s]+\)\s*)+)", body):
            if layer != "M9":
                continue
            corners = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", points)
            if len(corners) != 2:
                continue
            (x1, y1), (x2, y2) = corners
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            half = float(width) / 2
            x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
            straps.setdefault(net, []).append(((min(x1, x2) - half) / unit, min(y1, y2) / unit,
                                               (max(x1, x2) + half) / unit, max(y1, y2) / unit))
    return die, straps


def bumps(die, pitch, pad):
    """Bump centres and nets: as many as fit with the pad inside the die, the array centred."""
    left, bottom, right, top = die
    columns = int((right - left - pad) // pitch) + 1
    rows = int((top - bottom - pad) // pitch) + 1
    x0 = left + (right - left - (columns - 1) * pitch) / 2
    y0 = bottom + (top - bottom - (rows - 1) * pitch) / 2
    return [(x0 + i * pitch, y0 + j * pitch, "VDD" if (i + j) % 2 == 0 else "VSS")
            for j in range(rows) for i in range(columns)]


def feed_points(centres, straps, pad):
    """Points along every strap of the bump's net that runs under its pad, one a strap width apart."""
    points = {"VDD": [], "VSS": []}
    for x, y, net in centres:
        found = False
        for x1, y1, x2, y2 in straps.get(net, []):
            middle, width = (x1 + x2) / 2, x2 - x1
            if abs(middle - x) > pad / 2 or y1 > y - pad / 2 or y2 < y + pad / 2:
                continue
            found = True
            steps = max(1, int(pad / width + 1e-6))
            for step in range(steps):
                points[net].append((round(middle, 3), round(y - pad / 2 + (step + 0.5) * pad / steps, 3), round(width, 3)))
        if not found:
            raise SystemExit(f"no {net} strap on M9 under the bump at ({x:.1f}, {y:.1f})")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top layout with its power grid")
    parser.add_argument("--toml", required=True, help="sign-off power sources to write")
    parser.add_argument("--vsrc", required=True, help="folder for the drop analysis source files")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump grid pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--vdd", type=float, default=0.70, help="supply of the drop analysis, V")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    centres = bumps(die, args.pitch, args.pad)
    points = feed_points(centres, straps, args.pad)

    lines = [f"# Bumps of the top: {len(centres)} on a {args.pitch:g} um checkerboard, "
             f"{args.pad:g} um pads fed onto the M9 straps below them", "[power]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y, _ in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    Path(args.toml).parent.mkdir(parents=True, exist_ok=True)
    Path(args.toml).write_text("\n".join(lines) + "\n")

    folder = Path(args.vsrc)
    folder.mkdir(parents=True, exist_ok=True)
    for net, volts in (("VDD", args.vdd), ("VSS", 0.0)):
        (folder / f"{net}.vsrc").write_text("".join(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts:g}\n" for x, y, size in points[net]))

    count = {net: sum(1 for *_, bump in centres if bump == net) for net in points}
    print(f"{len(centres)} bumps ({count['VDD']} VDD, {count['VSS']} VSS), "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points")


if __name__ == "__main__":
    main()
