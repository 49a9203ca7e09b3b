"""Readable scan chain definitions of a finished level, traced through its final netlist."""

import argparse
import json
import re
import sys

FOLLOW = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTS = re.compile(r"^(CK)?INV")
OUTPUT_PINS = {"Y", "QN", "GCLK"}
TEST_GATE = re.compile(r"^u_test_clocks\.(g_group\[(\d+)\]\.u_gate|u_axi_gate)\.u_icg$")


class Fault(Exception):
    pass


def plain(name):
    """A netlist or chain-file name without Verilog's or the database's escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def bus_bits(text):
    """Declared ports: {bit name: direction}."""
    ports = {}
    for direction, low_high, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if low_high:
                high, low = map(int, low_high[1:-1].split(":"))
                for bit in range(min(low, high), max(low, high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


class Netlist:
    def __init__(self, path, block_outputs=None):
        with open(path) as source:
            text = source.read()
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise Fault(f"{path}: expected one module, found {modules}")
        self.name = modules[0]
        self.ports = bus_bits(text)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        block_outputs = block_outputs or {}

        for cell, name, body in re.findall(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);\s*$", text, re.M | re.S):
            if cell in ("module", "input", "output", "inout", "wire"):
                continue
            name = plain(name)
            self.cells[name] = cell
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [plain(bit) for bit in value[1:-1].split(",")]
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                elif value:
                    pins[pin] = plain(value)
            self.pins[name] = pins
            outputs = block_outputs.get(cell)
            for pin, net in pins.items():
                if (outputs is not None and pin in outputs) or (outputs is None and pin in OUTPUT_PINS):
                    self.driver[net] = (name, pin)

        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.driver[plain(target)] = ("assign", plain(source))

    def back(self, net):
        """Follows a net back through buffers and inverters: (kind, name, pin, inversions)."""
        inversions = 0
        for _ in range(10000):
            if self.ports.get(net) == "input":
                return ("port", net, None, inversions)
            found = self.driver.get(net)
            if found is None:
                raise Fault(f"net {net} has no driver in the netlist")
            name, pin = found
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if FOLLOW.match(cell) and pin == "Y":
                inversions ^= bool(INVERTS.match(cell))
                net = self.pins[name].get("A")
                if net is None:
                    raise Fault(f"{name} ({cell}) has no input A")
                continue
            return ("pin", name, pin, inversions)
        raise Fault(f"net {net}: no end found")

    def clock_root(self, net):
        """The test clock gate or clock port behind a clock net, through the design's own gates."""
        for _ in range(64):
            kind, name, pin, _inversions = self.back(net)
            if kind == "port":
                return name
            if pin == "GCLK" and self.cells[name].startswith("ICG"):
                if TEST_GATE.match(name):
                    return name
                net = self.pins[name].get("CLK")
                continue
            raise Fault(f"clock net {net} comes from {name}/{pin} ({self.cells[name]})")
        raise Fault(f"clock net {net}: no root found")

    def net_of(self, instance, pin):
        if instance not in self.pins:
            raise Fault(f"{instance} is not in the netlist")
        net = self.pins[instance].get(pin)
        if net is None:
            raise Fault(f"{instance} has no {pin} connection")
        return net


def read_chains(path, design):
    with open(path) as source:
        data = json.load(source)
    if data.get("design") != design:
        raise Fault(f"{path} is for {data.get('design')}, not {design}")
    if data.get("cell_output") != "QN" or data.get("cell_inverts") is not True:
        raise Fault(f"{path}: expected flops that store the complement on QN")
    chains = []
    for chain in data["chains"]:
        cells = [plain(cell) for cell in chain["cells"]]
        if chain["length"] != len(cells):
            raise Fault(f"{path}: chain {chain['index']} says length {chain['length']} with {len(cells)} flops")
        chains.append(dict(chain, cells=cells))
    return chains


def trace_chain(netlist, chain):
    """Walks a chain of the flow's chain file back from its output port to its input port.

    Every link is followed through the netlist's buffers and inverters, so a chain file
    that no longer fits the netlist stops here. Returns the inversions outside the flops.
    """
    cells = chain["cells"]
    kind, name, pin, inversions = netlist.back(chain["scan_out"])
    expected = ("pin", cells[-1], "QN")
    if (kind, name, pin) != expected:
        raise Fault(f"chain {chain['index']}: {chain['scan_out']} comes from {name}/{pin}, not {cells[-1]}/QN")
    for step in range(len(cells) - 1, -1, -1):
        kind, name, pin, parity = netlist.back(netlist.net_of(cells[step], "SI"))
        inversions ^= parity
        if step == 0:
            if (kind, name) != ("port", chain["scan_in"]):
                raise Fault(f"chain {chain['index']}: the first flop {cells[0]} takes {name}, not {chain['scan_in']}")
        elif (kind, name, pin) != ("pin", cells[step - 1], "QN"):
            raise Fault(f"chain {chain['index']}: {cells[step]} takes {name}/{pin}, not {cells[step - 1]}/QN")
    return inversions


def clock_name(root, level):
    if level == "slice":
        if root != "clk":
            raise Fault(f"a slice flop is clocked from {root}, not the port clk")
        return "clk"
    match = TEST_GATE.match(root)
    if not match:
        raise Fault(f"a top flop is clocked from {root}, not a test clock gate")
    return f"shift_clk{match.group(2)}" if match.group(2) is not None else "shift_clk_axi"


def flop_clock(netlist, flop, level):
    return clock_name(netlist.clock_root(netlist.net_of(flop, "CLK")), level)


def slice_rows(netlist, chains):
    rows = []
    for chain in chains:
        outside = trace_chain(netlist, chain)
        rows.append(dict(index=chain["index"], group="-", first=flop_clock(netlist, chain["cells"][0], "slice"),
                         last=flop_clock(netlist, chain["cells"][-1], "slice"), scan_in=chain["scan_in"],
                         scan_out=chain["scan_out"], length=len(chain["cells"]),
                         inverts=(len(chain["cells"]) + outside) % 2 == 1, via="", cells=chain["cells"]))
    return rows


def top_rows(netlist, chains, slice_chains):
    rows = []
    for chain in chains:
        outside = trace_chain(netlist, chain)
        first = flop_clock(netlist, chain["cells"][0], "top")
        last = flop_clock(netlist, chain["cells"][-1], "top")
        for clock in (first, last):
            if clock not in ("shift_clk0", "shift_clk_axi"):
                raise Fault(f"chain {chain['index']} of the top has a flop on {clock}, outside group 0")
        rows.append(dict(index=chain["index"], group=0, first=first, last=last, scan_in=chain["scan_in"],
                         scan_out=chain["scan_out"], length=len(chain["cells"]),
                         inverts=(len(chain["cells"]) + outside) % 2 == 1, via="top", cells=chain["cells"]))

    # the slices' chains, from each top output port that a slice drives back to its input port
    by_index = {chain["index"]: chain for chain in slice_chains}
    for port in sorted((bit for bit, direction in netlist.ports.items()
                        if direction == "output" and bit.startswith("scan_out[")),
                       key=lambda bit: int(bit[9:-1])):
        index = int(port[9:-1])
        if any(row["index"] == index for row in rows):
            continue
        kind, instance, pin, inversions = netlist.back(port)
        if kind != "pin" or netlist.cells[instance] != "cwe_slice" or not pin.startswith("scan_out["):
            raise Fault(f"{port} comes from {instance}/{pin}, neither a chain of the top nor a slice")
        bit = int(pin[9:-1])
        kind, source, _pin, parity = netlist.back(netlist.net_of(instance, f"scan_in[{bit}]"))
        if kind != "port" or source != f"scan_in[{index}]":
            raise Fault(f"{port} leaves {instance} chain {bit}, whose input comes from {source}, not scan_in[{index}]")
        group = netlist.clock_root(netlist.net_of(instance, "clk"))
        clock = clock_name(group, "top")
        inner = by_index[bit]
        length = len(inner["cells"])
        rows.append(dict(index=index, group=int(TEST_GATE.match(group).group(2)), first=clock, last=clock,
                         scan_in=f"scan_in[{index}]", scan_out=port, length=length,
                         inverts=(length + inversions + parity) % 2 == 1, via=f"{instance} chain {bit}",
                         cells=[f"{instance}/{cell}" for cell in inner["cells"]]))
    return sorted(rows, key=lambda row: row["index"])


def check_ports(netlist, rows):
    inputs = sorted(bit for bit, direction in netlist.ports.items() if direction == "input" and bit.startswith("scan_in["))
    used = sorted(row["scan_in"] for row in rows)
    if used != inputs:
        raise Fault(f"{len(rows)} chains for {len(inputs)} scan inputs, or a port used twice")
    flops = [cell for row in rows for cell in row["cells"]]
    if len(set(flops)) != len(flops):
        raise Fault("a flop is on two chains")


def write(path, netlist_path, chains_path, design, rows, level):
    total = sum(row["length"] for row in rows)
    with open(path, "w") as out:
        out.write(f"{design} scan chains: {len(rows)} chains, {total} flops, longest {max(r['length'] for r in rows)}\n")
        out.write(f"traced through {netlist_path}\n")
        out.write(f"order from {chains_path}\n\n")
        out.write("Each scan flop takes SI and stores its complement on QN. A chain inverts when its flops\n"
                  "and the inverters on its way number odd. Flops are listed from scan-in to scan-out,\n"
                  "with their netlist names unescaped.\n")
        if level == "top":
            out.write("Clocks are the shift-mode clocks of the constraints: shift_clk<g> is group clock g,\n"
                      "and shift_clk_axi is group clock 0 behind the AXI-domain clock mux and gate. The\n"
                      "scan input is sampled at the first flop's clock, the scan output changes after the\n"
                      "last flop's clock.\n\n")
        else:
            out.write("Every flop is clocked from the port clk, which at the top is the group clock of the\n"
                      "slice's column.\n\n")
        header = f"{'chain':>5}  {'group':>5}  {'first clock':<13}  {'last clock':<13}  {'scan-in':<13}  " \
                 f"{'scan-out':<14}  {'length':>6}  {'inverts':<7}  through"
        out.write(header + "\n")
        for row in rows:
            out.write(f"{row['index']:>5}  {str(row['group']):>5}  {row['first']:<13}  {row['last']:<13}  "
                      f"{row['scan_in']:<13}  {row['scan_out']:<14}  {row['length']:>6}  "
                      f"{'yes' if row['inverts'] else 'no':<7}  {row['via'] or design}\n")
        for row in rows:
            out.write(f"\nchain {row['index']}: {row['scan_in']} to {row['scan_out']}, {row['length']} flops\n")
            for position, cell in enumerate(row["cells"], 1):
                out.write(f"{position:5d}  {cell}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--chains", required=True, help="the flow's chain file of the level")
    parser.add_argument("--slice-netlist", help="for the top: the slice's final netlist")
    parser.add_argument("--slice-chains", help="for the top: the slice's chain file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        if args.slice_chains:
            with open(args.slice_netlist) as source:
                outputs = {bit for bit, direction in bus_bits(source.read()).items() if direction == "output"}
            netlist = Netlist(args.netlist, {"cwe_slice": outputs})
            rows = top_rows(netlist, read_chains(args.chains, netlist.name), read_chains(args.slice_chains, "cwe_slice"))
            level = "top"
        else:
            netlist = Netlist(args.netlist)
            rows = slice_rows(netlist, read_chains(args.chains, netlist.name))
            level = "slice"
        check_ports(netlist, rows)
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"handoff_chains: {error}", file=sys.stderr)
        return 1
    write(args.output, args.netlist, args.chains, netlist.name, rows, level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
