#!/usr/bin/env python3
"""Shift simulation of a stitched netlist through every scan chain."""

import argparse
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

VARIANTS = ("L", "SL")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--design", default="cwe_slice")
    parser.add_argument("--cells", required=True, type=Path, help="folder of the kit's RVT cell models")
    parser.add_argument("--model", action="append", default=[], type=Path, help="macro model")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4, help="random loads after the numbered ones")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    return parser.parse_args()


# ---------------------------------------------------------------- cell models

def split_blocks(text):
    """Yield (kind, name, lines) for each module and primitive of a model file."""
    block = None
    for line in text.splitlines():
        if block is None:
            match = re.match(r"\s*(module|primitive)\s+(\w+)", line)
            if match:
                block = (match.group(1), match.group(2), [line])
            continue
        block[2].append(line)
        if re.match(r"\s*end(module|primitive)\b", line):
            yield block
            block = None


def without_specify(lines):
    """Drop the specify block and drive each delayed_ wire from its pin.

    The models take their data through the delayed pins of $setuphold, which
    nothing drives once the timing checks are gone.
    """
    kept = []
    inside = False
    delayed = []
    for line in lines:
        if re.match(r"\s*specify\b", line):
            inside = True
            continue
        if inside:
            if re.match(r"\s*endspecify\b", line):
                inside = False
            continue
        if line.lstrip().startswith("`"):
            continue
        match = re.match(r"\s*wire\s+(.*delayed_.*);", line)
        if match:
            delayed += [name.strip() for name in match.group(1).split(",")]
        kept.append(line)
    assigns = [f"\tassign {name} = {name[len('delayed_'):]};" for name in delayed]

    # The clock tree has no delay here, so a flop's output is held back by
    # 10 ps to keep a flop on a later buffer from taking its neighbour's new
    # value at the same edge.
    if any("altos_dff" in line for line in kept):
        kept = [re.sub(r"^\s*buf\s*\((QN?),\s*(\w+)\);", r"\tassign #0.01 \1 = \2;", line)
                for line in kept]
    return kept[:-1] + assigns + kept[-1:]


def build_cells(cell_dir, used, out_path):
    primitives = {}
    modules = {}
    for path in sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v")):
        for kind, name, lines in split_blocks(path.read_text()):
            if kind == "primitive":
                primitives.setdefault(name, [l for l in lines if not l.lstrip().startswith("`")])
            elif name.endswith("_ASAP7_75t_R"):
                modules[name[: -len("_R")]] = without_specify(lines)
    text = ["`timescale 1ns/1ps"]
    for lines in primitives.values():
        text += lines
    missing = []
    for cell in sorted(used):
        base, _, variant = cell.rpartition("_")
        if base not in modules or variant not in VARIANTS:
            missing.append(cell)
            continue
        lines = list(modules[base])
        lines[0] = lines[0].replace(base + "_R", cell, 1)
        text += lines
    out_path.write_text("\n".join(text) + "\n")
    return missing


# ----------------------------------------------------------------- testbench

def verilog_name(def_name):
    """The netlist's escaped identifier for a DEF instance name."""
    plain = def_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain):
        return plain
    return "\\" + plain + " "


def ports_of(netlist_text, design):
    header = re.search(rf"module\s+{design}\s*\((.*?)\);(.*?)\n\s*\n", netlist_text, re.S)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                         header.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (kind, width)
    return ports


def bits(values):
    return "".join(str(v) for v in reversed(values))


def testbench(args, chains, ports, rng, cell_inverts):
    length = max(chain["length"] for chain in chains)
    count = len(chains)
    flush_bits = 2 * length
    scan_in_width = int(re.match(r"\[(\d+):", ports["scan_in"][1]).group(1)) + 1

    lines = ["`timescale 1ns/1ps", "module shift_tb;"]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int LONGEST = {length};")
    lines.append(f"  localparam int FLUSH = {flush_bits};")
    lines.append("  logic clk_in = 1'b0;")
    lines.append("  logic scan_en = 1'b1;")
    lines.append(f"  logic [{scan_in_width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{scan_in_width - 1}:0] scan_out;")

    # functional inputs held at random values, with the reset off
    connections = [f".{args.clock}(clk_in)", ".scan_en(scan_en)", ".scan_in(scan_in)",
                   ".scan_out(scan_out)"]
    for name, (kind, width) in sorted(ports.items()):
        if name in (args.clock, "scan_en", "scan_in", "scan_out"):
            continue
        size = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
        if kind == "output":
            lines.append(f"  wire [{size - 1}:0] {name};")
        elif name.endswith("rst_n"):
            lines.append(f"  logic {name} = 1'b1;")
        else:
            value = rng.getrandbits(size)
            lines.append(f"  logic [{size - 1}:0] {name} = {size}'h{value:x};")
        connections.append(f".{name}({name})")
    lines.append(f"  {args.design} dut ({', '.join(connections)});")
    lines.append("")

    # flop outputs in chain order
    for index, chain in enumerate(chains):
        cells = chain["cells"]
        lines.append(f"  wire [{len(cells) - 1}:0] state_{index};")
        for position, cell in enumerate(cells):
            lines.append(f"  assign state_{index}[{position}] = dut.{verilog_name(cell)}.QN;")
    lines.append("")

    # The first loads spell out each flop's number, one bit a pattern, so two
    # flops that trade places always show. The rest are random.
    flops = sum(chain["length"] for chain in chains)
    address_patterns = max(flops - 1, 1).bit_length()
    patterns = address_patterns + args.patterns
    masks = [rng.getrandbits(1) for _ in range(address_patterns)]
    first = 0
    for index, chain in enumerate(chains):
        n = chain["length"]
        flush = [rng.getrandbits(1) for _ in range(flush_bits)]
        lines.append(f"  localparam logic [FLUSH-1:0] FLUSH_{index} = {flush_bits}'b{bits(flush)};")
        for pattern in range(patterns):
            if pattern < address_patterns:
                load = [((first + i) >> pattern & 1) ^ masks[pattern] for i in range(n)]
            else:
                load = [rng.getrandbits(1) for _ in range(n)]
            # the bit shifted at step k ends in flop n-1-k after n-k inversions
            stream = [rng.getrandbits(1) for _ in range(length - n)]
            stream += [load[n - 1 - k] ^ ((n - k) & cell_inverts) for k in range(n)]
            lines.append(f"  localparam logic [LONGEST-1:0] LOAD_{pattern}_{index} = {length}'b{bits(stream)};")
            lines.append(f"  localparam logic [{n - 1}:0] LOADED_{pattern}_{index} = {n}'b{bits(load)};")
        first += n
    lines.append("")
    lines.append("  int errors = 0;")
    lines.append("  int chain_misses [CHAINS];")
    lines.append("  int checked = 0;")
    lines.append("  always #0.5 clk_in = ~clk_in;")
    lines.append("")
    lines.append("  task automatic miss(string what, int chain, int position, logic got, logic want);")
    lines.append("    if (errors < 20) $display(\"MISS %s chain %0d bit %0d: got %b, expected %b\","
                 " what, chain, position, got, want);")
    lines.append("    errors++;")
    lines.append("    chain_misses[chain]++;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    @(negedge clk_in);")

    # flush
    lines.append("    for (int step = 0; step < FLUSH; step++) begin")
    for index in range(count):
        lines.append(f"      scan_in[{chains[index]['port_bit']}] = FLUSH_{index}[step];")
    lines.append("      @(negedge clk_in);")
    for index, chain in enumerate(chains):
        n = chain["length"]
        parity = int(chain["inverts"])
        bit = chain["out_bit"]
        lines.append(f"      if (step >= {n - 1}) begin checked++; "
                     f"if (scan_out[{bit}] !== (FLUSH_{index}[step - {n - 1}] ^ 1'b{parity})) "
                     f"miss(\"flush\", {index}, step, scan_out[{bit}], "
                     f"FLUSH_{index}[step - {n - 1}] ^ 1'b{parity}); end")
    lines.append("    end")
    lines.append("    $display(\"flush: %0d bits checked, %0d misses\", checked, errors);")
    lines.append("")

    for pattern in range(patterns):
        # load
        lines.append("    for (int step = 0; step < LONGEST; step++) begin")
        for index in range(count):
            lines.append(f"      scan_in[{chains[index]['port_bit']}] = LOAD_{pattern}_{index}[step];")
        lines.append("      @(negedge clk_in);")
        lines.append("    end")
        for index, chain in enumerate(chains):
            lines.append(f"    for (int i = 0; i < {chain['length']}; i++) begin checked++; "
                         f"if (state_{index}[i] !== LOADED_{pattern}_{index}[i]) "
                         f"miss(\"load\", {index}, i, state_{index}[i], LOADED_{pattern}_{index}[i]); end")
        lines.append(f"    $display(\"pattern {pattern} load: %0d misses so far\", errors);")
        lines.append("")

        # The expected unload is the state that the netlist itself holds after
        # the capture, read flop by flop in the order of the chain file.
        lines.append("    scan_en = 1'b0;")
        lines.append("    @(negedge clk_in);")
        lines.append("    scan_en = 1'b1;")
        lines.append("    begin")
        for index, chain in enumerate(chains):
            lines.append(f"      automatic logic [{chain['length'] - 1}:0] captured_{index} = state_{index};")
        lines.append("      int changed = 0;")
        for index in range(count):
            lines.append(f"      changed += $countones(captured_{index} ^ LOADED_{pattern}_{index});")
        lines.append(f"      $display(\"pattern {pattern} capture: %0d flops changed\", changed);")
        lines.append("      if (changed == 0) begin")
        lines.append("        $display(\"MISS capture changed no flop\");")
        lines.append("        errors++;")
        lines.append("      end")
        lines.append("      for (int step = 0; step < LONGEST; step++) begin")
        for index, chain in enumerate(chains):
            n = chain["length"]
            parity = f"1'b{cell_inverts}"
            bit = chain["out_bit"]
            lines.append(f"        if (step < {n}) begin checked++; "
                         f"if (scan_out[{bit}] !== (captured_{index}[{n - 1} - step] ^ ({parity} & step[0]))) "
                         f"miss(\"unload\", {index}, step, scan_out[{bit}], "
                         f"captured_{index}[{n - 1} - step] ^ ({parity} & step[0])); end")
        lines.append("        @(negedge clk_in);")
        lines.append("      end")
        lines.append("    end")
        lines.append("")
    lines.append("    for (int c = 0; c < CHAINS; c++) if (chain_misses[c] != 0)")
    lines.append("      $display(\"MISS chain %0d: %0d bits\", c, chain_misses[c]);")
    lines.append("    if (errors == 0) $display(\"shift-sim: PASS, %0d chains, %0d bits checked\","
                 " CHAINS, checked);")
    lines.append("    else $display(\"shift-sim: FAIL, %0d misses in %0d bits\", errors, checked);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_bit(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    if not match:
        raise SystemExit(f"shift-sim: FAIL, chain port {name} is not a bit of {port}")
    return int(match.group(1))


def main():
    args = parse_args()
    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    for path in [args.netlist, args.chains, args.cells, *args.model]:
        if not path.exists():
            print(f"shift-sim: FAIL, {path} is missing")
            return 1

    record = json.loads(args.chains.read_text())
    chains = record["chains"]
    if record.get("design") != args.design or not chains:
        print(f"shift-sim: FAIL, {args.chains} holds no chains of {args.design}")
        return 1
    if not isinstance(record.get("cell_inverts"), bool):
        print(f"shift-sim: FAIL, {args.chains} does not say whether a scan flop inverts")
        return 1
    cell_inverts = int(record["cell_inverts"])
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            print(f"shift-sim: FAIL, chain {chain['index']} lists {len(chain['cells'])} cells"
                  f" but gives length {chain['length']}")
            return 1
        if chain.get("inverts") != bool(chain["length"] & cell_inverts):
            print(f"shift-sim: FAIL, chain {chain['index']} of {chain['length']} flops is given"
                  f" as inverting {chain.get('inverts')}")
            return 1
        chain["port_bit"] = port_bit(chain["scan_in"], "scan_in")
        chain["out_bit"] = port_bit(chain["scan_out"], "scan_out")

    netlist_text = args.netlist.read_text()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", netlist_text, re.M))
    cells_file = args.work / "cells.v"
    missing = build_cells(args.cells, used, cells_file)
    if missing:
        print(f"shift-sim: FAIL, no model for {' '.join(missing)}")
        return 1

    ports = ports_of(netlist_text, args.design)
    tb_file = args.work / "shift_tb.sv"
    tb_file.write_text(testbench(args, chains, ports, rng, cell_inverts))

    build = args.work / "obj"
    command = [args.verilator, "--binary", "--timing", "-j", str(args.threads),
               "--top-module", "shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(build), "-o", "shift_tb",
               str(cells_file), *map(str, args.model), str(args.netlist), str(tb_file)]
    with open(args.work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"shift-sim: FAIL, Verilator exit {status}, see {args.work / 'build.log'}")
        return 1
    built = time.time()

    run = subprocess.run([str(build / "shift_tb"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{args.seed}"],
                         capture_output=True, text=True)
    (args.work / "run.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(("flush", "pattern", "MISS", "shift-sim")):
            print(line)
    print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    passed = run.returncode == 0 and "shift-sim: PASS" in run.stdout
    if not passed:
        if "shift-sim:" not in run.stdout:
            print(f"shift-sim: FAIL, simulation exit {run.returncode} with no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
