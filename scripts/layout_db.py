"""DEF and LEF reading for the layout checks."""

import re


class Unreadable(Exception):
    pass


def plain(name):
    """Names as odb and DEF escape them, without the escapes."""
    return name.replace("\\", "")


def read_package_constant(path, name):
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, open(path).read())
    if not match:
        raise Unreadable(f"{path} has no {name}")
    return int(match.group(1))


def read_lef(paths):
    """Size and class of each macro, and the routing layers in order."""
    masters, layers = {}, []
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters, layers


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return found


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale,
                               (y + count_y * max(step_y, 1)) / scale))

    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise Unreadable(f"{path}: no {name} section")

    design["components"] = {}
    for statement in parts["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: component not understood: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / scale for v in halo.groups()] if halo else None,
        }

    design["pins"] = {}
    for statement in parts["PINS"]:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: pin not understood: {statement[:80]}")
        name, _, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][plain(name)] = {
            "special": "+ SPECIAL" in rest,
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", rest)),
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    design["nets"] = {}
    design["net_of"] = {}
    design["wire_layers"] = {}
    for statement in parts["NETS"]:
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: net not understood: {statement[:80]}")
        name, rest = plain(match.group(1)), match.group(2)
        head = rest.split("+", 1)[0]
        members = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = members
        for member in members:
            design["net_of"][member] = name
        design["wire_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
    design["supply_layers"] = set()
    for statement in parts.get("SPECIALNETS", []):
        design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


def box(component, masters):
    width, height, _ = masters[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def edge_of(at, die):
    x0, y0, x1, y1 = die
    distances = {"north": y1 - at[1], "south": at[1] - y0, "west": at[0] - x0, "east": x1 - at[0]}
    return min(distances, key=distances.get)


def signal_pins(design):
    """Placed signal pins with the die edge nearest each, and the unplaced ones."""
    edges, unplaced = {}, []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        edges[name] = edge_of(pin["at"], design["die"])
    return edges, unplaced
