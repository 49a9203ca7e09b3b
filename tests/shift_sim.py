#!/usr/bin/env python3
"""Shift simulation of a stitched netlist through every scan chain."""

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

VARIANTS = ("L", "SL")

# the top's sequencer, as the interface describes it
GROUP_GATE = re.compile(r"u_test_clocks\.g_group\[(\d+)\]\.u_gate\.u_icg")
AXI_GATE = "u_test_clocks.u_axi_gate.u_icg"
DEAD_TIME = 4

BUFFER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_S?L")
INVERTER = ("INV", "CKINV")


class Failure(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--design", default="cwe_slice")
    parser.add_argument("--partition-netlist", type=Path, help="netlist of the hardened partition")
    parser.add_argument("--partition-chains", type=Path, help="chain file of the hardened partition")
    parser.add_argument("--partition", default="cwe_slice", help="module name of the partition")
    parser.add_argument("--cells", required=True, type=Path, help="folder of the kit's RVT cell models")
    parser.add_argument("--model", action="append", default=[], type=Path, help="macro model")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--extra-clock", action="append", default=[], metavar="NAME=PERIOD",
                        help="free-running clock, period in ns, rising with --clock")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4, help="random loads after the numbered ones")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the build and for the run")
    parser.add_argument("--verilator", default="verilator", help="simulator command")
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
    """Write the models of the used cells; return the missing cells and each cell's outputs."""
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
    outputs = {}
    for cell in sorted(used):
        base, _, variant = cell.rpartition("_")
        if base not in modules or variant not in VARIANTS:
            missing.append(cell)
            continue
        lines = list(modules[base])
        lines[0] = lines[0].replace(base + "_R", cell, 1)
        text += lines
        outputs[cell] = {name.strip() for line in lines
                         for name in re.findall(r"^\s*output\s+([^;]+);", line) for name in name.split(",")}
    out_path.write_text("\n".join(text) + "\n")
    return missing, outputs


# ------------------------------------------------------------------ netlists

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)")


def plain(name):
    return name.strip().lstrip("\\").strip()


def verilog_name(def_name):
    """The netlist's escaped identifier for a DEF instance name."""
    plain_name = def_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain_name):
        return plain_name
    return "\\" + plain_name + " "


def ports_of(netlist_text, design):
    header = re.search(rf"module\s+{design}\s*\((.*?)\);(.*?)\n\s*\n", netlist_text, re.S)
    if not header:
        raise Failure(f"no module {design} in the netlist")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                         header.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (kind, width)
    return ports


def width_of(port):
    return int(re.match(r"\[(\d+):", port[1]).group(1)) + 1 if port[1] else 1


class Netlist:
    """Instances and connectivity of one flat module."""

    def __init__(self, path, design, outputs):
        self.path = path
        self.design = design
        text = path.read_text()
        self.ports = ports_of(text, design)
        body = re.search(rf"^module\s+{design}\b.*?^endmodule", text, re.M | re.S)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, pins in INSTANCE.findall(body.group(0)):
            if cell == "module":
                continue
            name = plain(name)
            connections = {}
            for pin, expr in CONNECTION.findall(pins):
                nets = [plain(net) for net in expr.strip("{}").split(",")] if expr else []
                connections[pin] = nets
                for net in nets:
                    if pin in outputs.get(cell, ()):
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
            self.instances[name] = (cell, connections)

    def port(self, net):
        base = net.split("[")[0]
        return self.ports[base][0] if base in self.ports else None

    def back(self, net):
        """(kind, name, inversions) of what drives a net, behind buffers and inverters."""
        inversions = 0
        while self.port(net) is None:
            name = self.driver.get(net)
            if name is None:
                return "undriven", net, inversions
            cell, connections = self.instances[name]
            if not BUFFER.fullmatch(cell):
                return "cell", name, inversions
            inversions += cell.startswith(INVERTER)
            net = connections["A"][0]
        return "port", net, inversions

    def forward(self, net):
        """(port bit, inversions) of each output that a net reaches through buffers and inverters."""
        reached = []
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if self.port(net) == "output":
                reached.append((net, inversions))
            for name, pin in self.loads.get(net, []):
                cell, connections = self.instances[name]
                if BUFFER.fullmatch(cell) and pin == "A":
                    pending.append((connections["Y"][0], inversions + cell.startswith(INVERTER)))
        return reached

    def clock_source(self, net):
        """(kind, name, inversions) of the group gate, AXI gate or port that clocks a net."""
        inversions = 0
        while True:
            kind, name, count = self.back(net)
            inversions += count
            if kind == "cell":
                cell, connections = self.instances[name]
                if cell.startswith("ICG") and not GROUP_GATE.fullmatch(name) and name != AXI_GATE:
                    net = connections["CLK"][0]
                    continue
            return kind, name, inversions


def port_bit(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", name)
    if not match:
        raise Failure(f"chain port {name} is not a bit of {port}")
    return int(match.group(1))


# -------------------------------------------------------------------- chains

def read_chains(path, design):
    record = json.loads(path.read_text())
    chains = record.get("chains")
    if record.get("design") != design or not chains:
        raise Failure(f"{path} holds no chains of {design}")
    if not isinstance(record.get("cell_inverts"), bool):
        raise Failure(f"{path} does not say whether a scan flop inverts")
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            raise Failure(f"chain {chain['index']} of {design} lists {len(chain['cells'])} cells"
                          f" but gives length {chain['length']}")
        if chain.get("inverts") != bool(chain["length"] & record["cell_inverts"]):
            raise Failure(f"chain {chain['index']} of {design}, {chain['length']} flops, is given"
                          f" as inverting {chain.get('inverts')}")
        chain["names"] = [cell.replace("\\", "") for cell in chain["cells"]]
    return record


def check_stitching(netlist, record):
    """Every scan flop on exactly one chain, and each chain between its own ports."""
    output = record.get("cell_output", "QN")
    on_chain = {}
    for chain in record["chains"]:
        for name in chain["names"]:
            if not netlist.instances.get(name, ("",))[0].startswith("SDF"):
                raise Failure(f"{name} of chain {chain['index']} is no scan flop of {netlist.design}")
            if name in on_chain:
                raise Failure(f"{name} is on chains {on_chain[name]} and {chain['index']}")
            on_chain[name] = chain["index"]
        first = netlist.instances[chain["names"][0]][1]["SI"][0]
        kind, source, inversions = netlist.back(first)
        if (kind, source, inversions % 2) != ("port", chain["scan_in"], 0):
            raise Failure(f"chain {chain['index']} of {netlist.design} starts at {source},"
                          f" not at {chain['scan_in']}")
        last = netlist.instances[chain["names"][-1]][1][output][0]
        reached = [(net, inversions % 2) for net, inversions in netlist.forward(last)
                   if net.startswith("scan_out[")]
        if reached != [(chain["scan_out"], 0)]:
            raise Failure(f"chain {chain['index']} of {netlist.design} ends at {reached},"
                          f" not at {chain['scan_out']}")
    off = sorted(name for name, (cell, _) in netlist.instances.items()
                 if cell.startswith("SDF") and name not in on_chain)
    if off:
        raise Failure(f"{len(off)} scan flops of {netlist.design} are on no chain, {off[0]} first")
    plain_flops = Counter(name.split(".")[0] for name, (cell, _) in netlist.instances.items()
                          if cell.startswith("DFF"))
    print(f"{netlist.design}: {len(on_chain)} scan flops on {len(record['chains'])} chains,"
          f" {sum(plain_flops.values())} flops unscanned"
          + (f" ({', '.join(f'{count} in {unit}' for unit, count in sorted(plain_flops.items()))})"
             if plain_flops else ""))


def clock_of(netlist, net, clock):
    """Group of a clock net and whether it is the AXI domain's.

    With no clock port given, the net must come from a group gate or the AXI
    gate.
    """
    kind, source, inversions = netlist.clock_source(net)
    if inversions % 2 == 0:
        if kind == "port" and source == clock:
            return 0, False
        if kind == "cell":
            match = GROUP_GATE.fullmatch(source)
            if match:
                return int(match.group(1)), False
            if source == AXI_GATE:
                return 0, True
    raise Failure(f"{net} of {netlist.design} is clocked from {source}"
                  f"{' inverted' if inversions % 2 else ''}, not from {clock or 'a group gate'}")


def level_chains(netlist, record, clock):
    """The chains of a netlist whose chain ends are its own ports."""
    chains = []
    for chain in record["chains"]:
        clocks = [clock_of(netlist, netlist.instances[name][1]["CLK"][0], clock)
                  for name in chain["names"]]
        chains.append({
            "number": port_bit(chain["scan_in"], "scan_in"),
            "in_bit": port_bit(chain["scan_in"], "scan_in"),
            "out_bit": port_bit(chain["scan_out"], "scan_out"),
            "length": chain["length"],
            "paths": [verilog_name(name) for name in chain["names"]],
            "groups": [group for group, _ in clocks],
            "axi": [axi for _, axi in clocks],
        })
    return chains


def partition_chains(top, partition, record, args):
    """The partition's chains in every instance of it, as the top's ports reach them."""
    chains = []
    width = width_of(partition.ports["scan_in"])
    instances = sorted((name for name, (cell, _) in top.instances.items() if cell == args.partition),
                       key=lambda name: [int(part) if part.isdigit() else part
                                         for part in re.split(r"(\d+)", name)])
    if not instances:
        raise Failure(f"{top.design} holds no instance of {args.partition}")
    for instance in instances:
        connections = top.instances[instance][1]
        if len(connections["scan_in"]) != width or len(connections["scan_out"]) != width:
            raise Failure(f"the scan ports of {instance} are not connected bit by bit")
        group, _ = clock_of(top, connections[args.clock][0], None)
        bits = []
        for chain in record["chains"]:
            net = connections["scan_in"][width - 1 - port_bit(chain["scan_in"], "scan_in")]
            kind, source, inversions = top.back(net)
            if kind != "port" or not source.startswith("scan_in[") or inversions % 2:
                raise Failure(f"scan_in of chain {chain['index']} in {instance} comes from {source}")
            net = connections["scan_out"][width - 1 - port_bit(chain["scan_out"], "scan_out")]
            reached = [(port, inversions % 2) for port, inversions in top.forward(net)
                       if port.startswith("scan_out[")]
            if len(reached) != 1 or reached[0][1]:
                raise Failure(f"scan_out of chain {chain['index']} in {instance} reaches {reached}")
            chains.append({
                "number": port_bit(source, "scan_in"),
                "in_bit": port_bit(source, "scan_in"),
                "out_bit": port_bit(reached[0][0], "scan_out"),
                "length": chain["length"],
                "paths": [f"{verilog_name(instance)}.{verilog_name(name)}" for name in chain["names"]],
                "groups": [group] * chain["length"],
                "axi": [False] * chain["length"],
            })
            bits.append(chains[-1]["in_bit"])
        print(f"{instance}: group {group}, chains on scan_in {min(bits)} to {max(bits)}")
    return chains


def check_links(chains, groups):
    """Count the links between groups; a chain may only step down one group."""
    crossing = 0
    for chain in chains:
        for position in range(1, chain["length"]):
            upstream, downstream = chain["groups"][position - 1], chain["groups"][position]
            if downstream == upstream:
                continue
            crossing += 1
            if downstream != upstream - 1:
                raise Failure(f"chain {chain['number']} steps from group {upstream} to group"
                              f" {downstream} at flop {position}")
    for name in ("in_bit", "out_bit"):
        used = Counter(chain[name] for chain in chains)
        twice = [bit for bit, count in used.items() if count > 1]
        if twice:
            raise Failure(f"port bit {twice[0]} serves two chains")
    flops = Counter(group for chain in chains for group in chain["groups"])
    axi = sum(sum(chain["axi"]) for chain in chains)
    print(f"scan flops by group: {', '.join(f'{g}: {flops[g]}' for g in range(groups))}"
          + (f", {axi} of them in the AXI domain" if axi else ""))
    print(f"chain links across groups: {crossing}, none from a group to a later one")


# ----------------------------------------------------------------- testbench

def bits(values):
    return "".join(str(int(v)) for v in reversed(values))


def array(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def fall_cycle(sequencer, groups, rounds, align):
    """Cycle of a shift session after which scan_en falls.

    Cycle i ends at the negedge after edge i of the session, edge 0 being
    its first group 0 edge. The sequencer samples scan_en at the next edge
    and leaves shift at the first later edge of the last group, so scan_en
    may be sampled low at any of the four edges before the last round's
    final one. The alignment picks which.
    """
    if not sequencer:
        return rounds - 1
    return groups * (rounds - 1) - 2 + align


def testbench(args, chains, ports, rng, cell_inverts, output, groups, sequencer):
    length = max(chain["length"] for chain in chains)
    count = len(chains)
    flush_bits = 2 * length
    scan_width = width_of(ports["scan_in"])
    extra = dict(clock.split("=") for clock in args.extra_clock)

    flops = sum(chain["length"] for chain in chains)
    axi_flops = sum(sum(chain["axi"]) for chain in chains)
    address_patterns = max(flops - 1, 1).bit_length()
    patterns = address_patterns + args.patterns
    # Each session moves the cycle phase at which scan_en rises on by one,
    # so the alignment at its fall is turned every fourth session to meet
    # every pair of the two.
    aligns = [(session + session // groups) % groups for session in range(patterns + 1)]
    falls = [fall_cycle(sequencer, groups, (flush_bits if session == 0 else 0) + length, aligns[session])
             for session in range(patterns + 1)]

    # Through the sequencer, scan_en is registered and the mode changes an
    # edge later, and every change is followed by the dead time. A capture
    # is the one edge with all gates open: scan_en rises again just in time
    # for the sequencer to leave functional mode at the first open edge.
    entry = DEAD_TIME + 2 if sequencer else 0
    capture = DEAD_TIME - 1 if sequencer else 1

    lines = ["`timescale 1ns/1ps", "module shift_tb;"]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int LONGEST = {length};")
    lines.append(f"  localparam int FLUSH = {flush_bits};")
    lines.append(f"  localparam int PATTERNS = {patterns};")
    lines.append(f"  localparam int GROUPS = {groups};")
    lines.append(f"  localparam int ENTRY = {entry};")
    lines.append(f"  localparam int CAPTURE = {capture};")
    lines.append(f"  localparam logic CELL_INVERTS = 1'b{cell_inverts};")
    lines.append(f"  localparam int NUMBER [CHAINS] = {array(c['number'] for c in chains)};")
    lines.append(f"  localparam int LENGTH [CHAINS] = {array(c['length'] for c in chains)};")
    lines.append(f"  localparam int IN_BIT [CHAINS] = {array(c['in_bit'] for c in chains)};")
    lines.append(f"  localparam int OUT_BIT [CHAINS] = {array(c['out_bit'] for c in chains)};")
    lines.append(f"  localparam int FALL [PATTERNS+1] = {array(falls)};")
    lines.append(f"  localparam int ALIGN [PATTERNS+1] = {array(aligns)};")
    lines.append("")
    lines.append("  logic clk_in = 1'b0;")
    lines.append("  logic scan_en = 1'b0;")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{scan_width - 1}:0] scan_out;")

    # functional inputs held at random values, the resets released after a while
    resets = []
    connections = [f".{args.clock}(clk_in)", ".scan_en(scan_en)", ".scan_in(scan_in)",
                   ".scan_out(scan_out)"]
    for name, (kind, width) in sorted(ports.items()):
        if name in (args.clock, "scan_en", "scan_in", "scan_out"):
            continue
        size = width_of((kind, width))
        if kind == "output":
            lines.append(f"  wire [{size - 1}:0] {name};")
        elif name in extra:
            lines.append(f"  logic {name} = 1'b0;")
        elif name.endswith("rst_n"):
            lines.append(f"  logic {name} = 1'b0;")
            resets.append(name)
        else:
            value = rng.getrandbits(size)
            lines.append(f"  logic [{size - 1}:0] {name} = {size}'h{value:x};")
        connections.append(f".{name}({name})")
    lines.append(f"  {args.design} dut ({', '.join(connections)});")
    lines.append("")

    # flop outputs in chain order
    for index, chain in enumerate(chains):
        lines.append(f"  wire [{chain['length'] - 1}:0] state_{index};")
        for position, path in enumerate(chain["paths"]):
            lines.append(f"  assign state_{index}[{position}] = dut.{path}.{output};")
    lines.append("")
    lines.append("  logic [LONGEST-1:0] loaded [PATTERNS*CHAINS];")
    lines.append("  logic [FLUSH-1:0] flush [CHAINS];")
    lines.append("  logic [LONGEST-1:0] axi_domain [CHAINS];")
    lines.append("  logic [LONGEST-1:0] current [CHAINS];")
    lines.append("  logic [LONGEST-1:0] captured [CHAINS];")
    lines.append("  int errors = 0;")
    lines.append("  int checked = 0;")
    lines.append("  int chain_misses [CHAINS];")
    lines.append("  int edges = 0;")
    lines.append("  int reset_edge = 0;")
    lines.append("  int rise_seen [GROUPS];")
    lines.append("  int fall_seen [GROUPS];")
    lines.append("  int axi_changes = 0;")
    lines.append("")
    lines.append("  always #0.5 clk_in = ~clk_in;")
    lines.append("  always @(posedge clk_in) edges++;")
    for name, period in sorted(extra.items()):
        half = float(period) / 2
        lines.append(f"  initial begin #0.5; forever begin {name} = 1'b1; #{half}; {name} = 1'b0; #{half}; end end")
    lines.append("")
    lines.append("  task automatic miss(string what, int chain, int position, logic got, logic want);")
    lines.append("    if (errors < 20) $display(\"MISS %s chain %0d bit %0d: got %b, expected %b\","
                 " what, NUMBER[chain], position, got, want);")
    lines.append("    errors++;")
    lines.append("    chain_misses[chain]++;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic sample();")
    for index in range(count):
        lines.append(f"    current[{index}] = LONGEST'(state_{index});")
    lines.append("  endtask")
    lines.append("")

    # The bit fed in at round r: the flush, then the load of a pattern after
    # padding for a chain shorter than the longest. The bit fed in at step k
    # of a load ends in flop n-1-k after n-k inversions.
    lines.append("  function automatic logic in_bit(int chain, int r, int flush_rounds, int pattern);")
    lines.append("    int n = LENGTH[chain];")
    lines.append("    int k = r - flush_rounds - (LONGEST - n);")
    lines.append("    if (pattern < 0 || k < 0) return flush[chain][r % FLUSH];")
    lines.append("    return loaded[pattern * CHAINS + chain][n - 1 - k] ^ (CELL_INVERTS & 1'((n - k) % 2));")
    lines.append("  endfunction")
    lines.append("")

    # One session of shift. Before each round, a chain of n flops shows the
    # state of its last flop: the state found at the start for the first n
    # rounds, then the bit fed in n rounds earlier after n inversions.
    lines.append("  task automatic session(int flush_rounds, int pattern, int unload, int fall);")
    lines.append("    for (int r = 0; r < flush_rounds + LONGEST; r++) begin")
    lines.append("      for (int c = 0; c < CHAINS; c++) begin")
    lines.append("        int n = LENGTH[c];")
    lines.append("        logic got = scan_out[OUT_BIT[c]];")
    lines.append("        logic want;")
    lines.append("        if (r >= n) begin")
    lines.append("          want = in_bit(c, r - n, flush_rounds, pattern) ^ (CELL_INVERTS & 1'(n % 2));")
    lines.append("          checked++;")
    lines.append("          if (got !== want) miss(r < flush_rounds ? \"flush\" : \"shift\", c, r, got, want);")
    lines.append("        end else if (unload >= 0) begin")
    lines.append("          want = captured[c][n - 1 - r] ^ (CELL_INVERTS & 1'(r % 2));")
    lines.append("          checked++;")
    lines.append("          if (got !== want) miss(\"unload\", c, r, got, want);")
    lines.append("        end")
    lines.append("        scan_in[IN_BIT[c]] = in_bit(c, r, flush_rounds, pattern);")
    lines.append("      end")
    lines.append("      for (int g = 0; g < GROUPS; g++) begin")
    lines.append("        @(negedge clk_in);")
    lines.append("        if (r * GROUPS + g == fall) scan_en = 1'b0;")
    lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic enter(int pattern);")
    lines.append("    scan_en = 1'b1;")
    lines.append("    if (pattern < PATTERNS) rise_seen[(edges + 1 - reset_edge) % GROUPS]++;")
    lines.append("    repeat (ENTRY) @(negedge clk_in);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic check_load(int pattern);")
    lines.append("    sample();")
    lines.append("    for (int c = 0; c < CHAINS; c++)")
    lines.append("      for (int i = 0; i < LENGTH[c]; i++) begin")
    lines.append("        checked++;")
    lines.append("        if (current[c][i] !== loaded[pattern * CHAINS + c][i])")
    lines.append("          miss(\"load\", c, i, current[c][i], loaded[pattern * CHAINS + c][i]);")
    lines.append("      end")
    lines.append("    fall_seen[ALIGN[pattern]]++;")
    lines.append("    $display(\"pattern %0d load: %0d misses so far\", pattern, errors);")
    lines.append("  endtask")
    lines.append("")

    # The expected unload is the state that the netlist itself holds after
    # the capture, read flop by flop in the order of the chain file.
    lines.append("  task automatic capture_state(int pattern);")
    lines.append("    int changed = 0;")
    lines.append("    int axi_changed = 0;")
    lines.append("    repeat (CAPTURE) @(negedge clk_in);")
    lines.append("    enter(pattern + 1);")
    lines.append("    sample();")
    lines.append("    captured = current;")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      changed += $countones(captured[c] ^ loaded[pattern * CHAINS + c]);")
    lines.append("      axi_changed += $countones((captured[c] ^ loaded[pattern * CHAINS + c]) & axi_domain[c]);")
    lines.append("    end")
    lines.append("    axi_changes += axi_changed;")
    if axi_flops:
        lines.append("    $display(\"pattern %0d capture: %0d flops changed, %0d in the AXI domain\","
                     " pattern, changed, axi_changed);")
    else:
        lines.append("    $display(\"pattern %0d capture: %0d flops changed\", pattern, changed);")
    lines.append("    if (changed == 0) begin")
    lines.append("      $display(\"MISS capture changed no flop\");")
    lines.append("      errors++;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # The first loads spell out each flop's number, one bit a pattern, so two
    # flops that trade places always show. The rest are random.
    lines.append("  initial begin")
    masks = [rng.getrandbits(1) for _ in range(address_patterns)]
    first = 0
    for index, chain in enumerate(chains):
        n = chain["length"]
        flush = [rng.getrandbits(1) for _ in range(flush_bits)]
        lines.append(f"    flush[{index}] = {flush_bits}'b{bits(flush)};")
        lines.append(f"    axi_domain[{index}] = {length}'b{bits(chain['axi'] + [0] * (length - n))};")
        for pattern in range(patterns):
            if pattern < address_patterns:
                load = [((first + i) >> pattern & 1) ^ masks[pattern] for i in range(n)]
            else:
                load = [rng.getrandbits(1) for _ in range(n)]
            lines.append(f"    loaded[{pattern * count + index}] = {length}'b{bits(load + [0] * (length - n))};")
        first += n
    lines.append("")
    lines.append("    repeat (8) @(negedge clk_in);")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append("    reset_edge = edges + 1;")
    lines.append("    repeat (8) @(negedge clk_in);")
    lines.append("")
    lines.append("    enter(0);")
    lines.append("    session(FLUSH, 0, -1, FALL[0]);")
    lines.append("    $display(\"flush: %0d bits checked, %0d misses\", checked, errors);")
    lines.append("    check_load(0);")
    lines.append("    for (int pattern = 1; pattern <= PATTERNS; pattern++) begin")
    lines.append("      capture_state(pattern - 1);")
    lines.append("      session(0, pattern < PATTERNS ? pattern : -1, pattern - 1, FALL[pattern]);")
    lines.append("      if (pattern < PATTERNS) check_load(pattern);")
    lines.append("    end")
    lines.append("    repeat (ENTRY + CAPTURE) @(negedge clk_in);")
    lines.append("")
    if sequencer:
        lines.append("    for (int g = 0; g < GROUPS; g++) begin")
        lines.append("      $display(\"alignment %0d: %0d loads began with scan_en rising at this phase,"
                     " %0d ended with it falling at this offset\", g, rise_seen[g], fall_seen[g]);")
        lines.append("      if (rise_seen[g] == 0 || fall_seen[g] == 0) begin")
        lines.append("        $display(\"MISS no load at alignment %0d\", g);")
        lines.append("        errors++;")
        lines.append("      end")
        lines.append("    end")
    if axi_flops:
        lines.append("    if (axi_changes == 0) begin")
        lines.append("      $display(\"MISS no capture changed an AXI-domain flop\");")
        lines.append("      errors++;")
        lines.append("    end")
    lines.append("    for (int c = 0; c < CHAINS; c++) if (chain_misses[c] != 0)")
    lines.append("      $display(\"MISS chain %0d: %0d bits\", NUMBER[c], chain_misses[c]);")
    lines.append("    if (errors == 0) $display(\"shift-sim: PASS, %0d chains, %0d bits checked\","
                 " CHAINS, checked);")
    lines.append("    else $display(\"shift-sim: FAIL, %0d misses in %0d bits\", errors, checked);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------- main

def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} passed the {timeout} s limit, see {log}")


def simulate(args):
    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    inputs = [args.netlist, args.chains, args.cells, *args.model]
    if args.partition_netlist or args.partition_chains:
        inputs += [args.partition_netlist, args.partition_chains]
    for path in inputs:
        if path is None or not path.exists():
            raise Failure(f"{path} is missing")

    record = read_chains(args.chains, args.design)
    partition_record = read_chains(args.partition_chains, args.partition) if args.partition_chains else None
    if partition_record and partition_record["cell_inverts"] != record["cell_inverts"]:
        raise Failure("the two chain files disagree on whether a scan flop inverts")
    cell_inverts = int(record["cell_inverts"])
    output = record.get("cell_output", "QN")

    netlists = [args.netlist] + ([args.partition_netlist] if partition_record else [])
    texts = [path.read_text() for path in netlists]
    used = {cell for text in texts for cell in re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", text, re.M)}
    cells_file = args.work / "cells.v"
    missing, outputs = build_cells(args.cells, used, cells_file)
    if missing:
        raise Failure(f"no model for {' '.join(missing)}")

    # stitching, ports and clocks of every chain
    if partition_record:
        partition = Netlist(args.partition_netlist, args.partition, outputs)
        check_stitching(partition, partition_record)
        for chain in partition_record["chains"]:
            for name in chain["names"]:
                clock_of(partition, partition.instances[name][1]["CLK"][0], args.clock)
        outputs[args.partition] = {name for name, (kind, _) in partition.ports.items() if kind == "output"}
    top = Netlist(args.netlist, args.design, outputs)
    check_stitching(top, record)
    gates = sorted(int(GROUP_GATE.fullmatch(name).group(1)) for name in top.instances
                   if GROUP_GATE.fullmatch(name))
    sequencer = bool(gates)
    groups = len(gates) if sequencer else 1
    if sequencer and gates != list(range(groups)):
        raise Failure(f"group gates {gates} are not numbered from 0")
    chains = level_chains(top, record, None if sequencer else args.clock)
    if partition_record:
        chains += partition_chains(top, partition, partition_record, args)
    chains.sort(key=lambda chain: chain["number"])
    print(f"{args.design}: {len(chains)} chains, {sum(c['length'] for c in chains)} scan flops,"
          f" {groups} group{'s' if groups > 1 else ''}")
    check_links(chains, groups)

    tb_file = args.work / "shift_tb.sv"
    tb_file.write_text(testbench(args, chains, top.ports, rng, cell_inverts, output, groups, sequencer))

    build = args.work / "obj"
    command = [*shlex.split(args.verilator), "--binary", "--timing", "-j", str(args.threads),
               "--top-module", "shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(build), "-o", "shift_tb",
               str(cells_file), *map(str, args.model), *map(str, netlists), str(tb_file)]
    status = run(command, args.work / "build.log", args.timeout)
    if status != 0:
        raise Failure(f"simulator build exit {status}, see {args.work / 'build.log'}")
    built = time.time()

    log = args.work / "run.log"
    status = run([str(build / "shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                 log, args.timeout)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("flush", "pattern", "alignment", "MISS", "shift-sim")):
            print(line)
    print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    if status != 0 or "shift-sim: PASS" not in text:
        if "shift-sim:" not in text:
            raise Failure(f"simulation exit {status} with no verdict, see {log}")
        return 1
    return 0


def main():
    try:
        return simulate(parse_args())
    except Failure as failure:
        print(f"shift-sim: FAIL, {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
