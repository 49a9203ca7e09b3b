#!/usr/bin/env python3
"""Lay out an eqcheck job: the netlist without the named outputs, and the job file."""

import argparse
import re
import sys
from pathlib import Path


def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck_job: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]

    # The port becomes a wire, so the chain cells keep their connections.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"eqcheck_job: found {count} output declarations of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="real folder that eqcheck runs in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--reference", default="in/reference.v", help="path below --dir")
    parser.add_argument("--hints", default="in/stages", help="path below --dir")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    args = parser.parse_args()

    if not args.clock:
        sys.exit("eqcheck_job: name every clock with --clock")
    if args.dir.resolve() != args.dir.absolute():
        sys.exit(f"eqcheck_job: {args.dir} passes a symbolic link")
    for path in (args.reference, args.hints):
        if not (args.dir / path).exists():
            sys.exit(f"eqcheck_job: {args.dir / path} is missing")

    netlist = "in/netlist.v"
    text = remove_outputs(args.netlist.read_text(), args.top, args.remove_port)
    (args.dir / netlist).write_text(text)

    constants = []
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    lines += [
        f"hints: {quoted([args.hints])}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    (args.dir / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
