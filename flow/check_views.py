# the integrator's views of a build against each other and against the top module's ports:
# check_views.py BUILD [--lef FILE] [--liberty FILE] [--every-port], where --lef and --liberty stand in for the LEF
# abstract and the SS model, to show that the check fails on a bad copy, and --every-port compares every budgeted port
import argparse
import fnmatch
import json
import re
import sys
import tomllib
from bisect import bisect_left
from pathlib import Path

TOLERANCE_PS = 5.0
CORNERS = ("ss", "tt", "ff")
INTERFACE = re.compile(r"^(ats_req|ats_cpl|inv_req|inv_cpl|ring_in|ring_out|bus_in|bus_out|req[0-9]|rsp[0-9])_")
misses = 0


def result(item, detail, passed):
    global misses
    print(f"{item:<44} {detail:<52} {'pass' if passed else 'MISS'}")
    misses += not passed


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(low) >= int(high) else -1
    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


def rtl_ports(design):
    """{bit: direction} of the top module, from its ANSI header."""
    top = design["top"]
    for file in design["files"]:
        text = Path(file).read_text()
        match = re.search(rf"^module\s+{top}\b.*?\((.*?)\);", text, re.S | re.M)
        if not match:
            continue
        header = re.sub(r"//[^\n]*", "", match.group(1))
        ports = {}
        for direction, high, low, name in re.findall(
                r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
            for bit in bits(name, high or None, low):
                ports[bit] = direction
        return ports
    sys.exit(f"check_views: no module {top} in the design's files")


def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                for bit in bits(name.lstrip("\\"), high, low):
                    ports[bit] = direction
            elif line.startswith("endmodule"):
                break
    return ports


def lef_pins(path):
    """{pin: (direction, use, [(layer, x1, y1, x2, y2) in nm])}"""
    pins, name, layer = {}, None, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = ["", "", []]
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
        elif name and words[0] == "DIRECTION":
            pins[name][0] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name][1] = words[1].lower()
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name][2].append((layer, *(round(float(value) * 1000) for value in words[1:5])))
    return pins


def def_pins(path):
    """{pin: [(layer, x1, y1, x2, y2)]} in the die's frame, from the DEF's PINS section"""
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x),
            "FE": lambda x, y: (y, x)}
    pins, name, shapes, origin, inside = {}, None, [], (0, 0), False
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                origin = tuple(int(value) for value in re.findall(r"-?\d+", line)[:2])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                if match := re.match(r"\s*- (\S+)", line):
                    name, shapes = match.group(1), []
                if match := re.search(r"\+ LAYER (\S+).*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    shapes.append((match.group(1), *map(int, match.groups()[1:])))
                if match := re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line):
                    x, y = int(match.group(1)) - origin[0], int(match.group(2)) - origin[1]
                    rects = []
                    for layer, x1, y1, x2, y2 in shapes:
                        (a, b), (c, d) = turn[match.group(3)](x1, y1), turn[match.group(3)](x2, y2)
                        rects.append((layer, x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d)))
                    pins.setdefault(name, []).extend(rects)
    return pins


def liberty(path):
    """The library as nested groups: {'type', 'name', 'attributes', 'groups'}"""
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if match := re.match(r"(\w+)\s*\((.*)\)\s*\{$", line):
            group = {"type": match.group(1), "name": match.group(2).strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
        elif match := re.match(r"(\w+)\s*:\s*(.*?)\s*;?$", line):
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
        elif (match := re.match(r"(index_\d|values)\s*\((.*)\)\s*;$", line)):
            stack[-1]["attributes"][match.group(1)] = [
                [float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(2))]
    return root["groups"][0]


def groups(group, kind):
    for child in group["groups"]:
        if child["type"] == kind:
            yield child
        yield from groups(child, kind) if child["type"] in ("cell", "bus") else ()


def lookup(axis, value):
    """the two points of an axis around a value, for linear inter- or extrapolation"""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect_left(axis, value), 1), len(axis) - 1)
    return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])


def table_value(table, templates, point):
    template = templates.get(table["name"], {"attributes": {}})["attributes"]
    values = table["attributes"]["values"]
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable:
            index = table["attributes"].get(f"index_{number}", template[f"index_{number}"])[0]
            axes.append(lookup(index, point[variable]))
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        low, high, share = axes[0]
        return row[low] + share * (row[high] - row[low])
    (low1, high1, share1), (low2, high2, share2) = axes

    def along(row):
        return values[row][low2] + share2 * (values[row][high2] - values[row][low2])
    return along(low1) + share1 * (along(high1) - along(low1))


def model_timing(library, load_ff):
    """{pin: {kind: (clock, ps)}}: setup and hold at the port at zero slews, and clock to output at the load"""
    templates = {group["name"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cell = next(groups(library, "cell"))
    found = {}
    for pin in groups(cell, "pin"):
        capacitance = float(pin["attributes"].get("capacitance", 0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": capacitance + load_ff}
        for timing in groups(pin, "timing"):
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing["attributes"].get("timing_type"))
            names = ("rise_constraint", "fall_constraint")
            if timing["attributes"].get("timing_type") == "rising_edge":
                # the writer gives the early times in the groups with an sdf_cond
                kind = "early" if "sdf_cond" in timing["attributes"] else "late"
                names = ("cell_rise", "cell_fall")
            if not kind:
                continue
            values = [table_value(table, templates, point) for table in timing["groups"] if table["type"] in names]
            value = min(values) if kind == "early" else max(values)
            found.setdefault(pin["name"], {})[kind] = (timing["attributes"]["related_pin"], value)
    return found


def block_timing(path):
    """the block's own timing at one corner: reference arrivals and each port's slacks, with and without derates"""
    reference, ports = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "reference":
            reference[words[1], words[2]] = (words[3], float(words[4]), float(words[5]))
        elif words[0] == "port":
            ports.setdefault(words[2], {"direction": words[3]})[words[1]] = (float(words[4]), float(words[5]))
    return reference, ports


def budget(limits, port, direction):
    for entry in limits["timing"]["port"]:
        key = f"{direction}_ns"
        if key in entry and "func" in entry.get("modes", ["func"]) and \
                any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            return [value * 1000 for value in entry[key]]
    return None


def port_figures(port, direction, arcs, own, reference, limits, clocks):
    """[(label, from model, from block)] for one port: the setup budget and the hold slack, inputs with the
    constraints' derates, outputs without, neither with the shared clock path's credit"""
    kinds = ("setup", "hold") if direction == "input" else ("late", "early")
    low, high = budget(limits, port, direction)
    clock = arcs[kinds[0]][0]
    period = clocks[clock]["period_ns"] * 1000
    hold_margin, setup_margin = (value * 1000 for value in clocks[clock]["uncertainty_ns"])
    state = "derated" if direction == "input" else "nominal"
    _, early, late = reference[state, clock]
    setup_slack, hold_slack = own[state]
    if direction == "input":
        return [("setup budget", period - setup_margin - arcs["setup"][1] - late, high + setup_slack),
                ("hold slack", early + low - arcs["hold"][1] - hold_margin, hold_slack)]
    return [("setup budget", period - setup_margin - arcs["late"][1] + early, high + setup_slack),
            ("hold slack", arcs["early"][1] - late - hold_margin + low, hold_slack)]


def compare_names(item, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    detail = f"{len(found)} of {len(expected)}"
    for label, names in (("missing", missing), ("extra", extra), ("direction", turned)):
        if names:
            detail += f", {label} {' '.join(names[:3])}{' ...' if len(names) > 3 else ''}"
    result(item, detail, not (missing or extra or turned))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--lef")
    parser.add_argument("--liberty")
    parser.add_argument("--design", default="designs/dtlb.json")
    parser.add_argument("--limits", default="signoff/dtlb.limits.toml")
    parser.add_argument("--every-port", action="store_true")
    arguments = parser.parse_args()
    handoff = Path(arguments.build) / "handoff"
    lef_path = arguments.lef or handoff / "dtlb.lef"
    liberty_paths = {corner: handoff / f"dtlb_{corner}.lib" for corner in CORNERS}
    if arguments.liberty:
        liberty_paths["ss"] = Path(arguments.liberty)
    limits = tomllib.loads(Path(arguments.limits).read_text())

    ports = rtl_ports(json.loads(Path(arguments.design).read_text()))
    print(f"top module: {len(ports)} port bits; LEF {lef_path}; SS Liberty {liberty_paths['ss']}")

    # pins against the top module's ports
    lef = lef_pins(lef_path)
    compare_names("LEF signal pins", {name: pin[0] for name, pin in lef.items() if pin[1] == "signal"}, ports)
    supplies = {name: pin[1] for name, pin in lef.items() if pin[1] in ("power", "ground")}
    result("LEF supply pins", " ".join(f"{name} {use}" for name, use in sorted(supplies.items())),
           supplies == {"VDD": "power", "VSS": "ground"})
    libraries = {corner: liberty(path) for corner, path in liberty_paths.items()}
    for corner, library in libraries.items():
        pins = {pin["name"]: pin["attributes"].get("direction") for pin in groups(next(groups(library, "cell")), "pin")}
        compare_names(f"Liberty {corner.upper()} pins", pins, ports)
    compare_names("netlist ports", netlist_ports(handoff / "dtlb.v"), ports)

    # LEF pin shapes where the DEF has them
    layout = def_pins(Path(arguments.build) / "final" / "dtlb.def")
    moved = sorted(name for name in set(lef) | set(layout)
                   if sorted(lef.get(name, ["", "", []])[2]) != sorted(layout.get(name, [])))
    result("LEF pin shapes equal the DEF's", f"{len(lef) - len(moved)} of {len(layout)} pins" +
           (f", differ: {' '.join(moved[:3])}{' ...' if len(moved) > 3 else ''}" if moved else ""), not moved)

    # port budgets of each model against the block's own timing at its corner
    clocks = {clock["name"]: clock for clock in limits["timing"]["clock"] if "func" in clock["modes"]}
    for corner in CORNERS:
        reference, own = block_timing(handoff / "views" / f"block_timing_{corner}.txt")
        model = model_timing(libraries[corner], limits["timing"]["port"][-1].get("load_ff", 0.0))
        classes = {}
        for port, timing in own.items():
            if (match := INTERFACE.match(port)) and budget(limits, port, timing["direction"]):
                classes.setdefault((match.group(1), timing["direction"]), []).append(port)
        print(f"port budgets at {corner.upper()}, model against the block, within {TOLERANCE_PS:g} ps "
              "(inputs with the constraints' derates, outputs without, neither with the shared clock path's credit)")
        for (interface, direction), names in sorted(classes.items()):
            names = sorted(names)
            worst = min(names, key=lambda name: own[name]["derated"][0])
            for port in names if arguments.every_port else dict.fromkeys([worst, names[0], names[-1]]):
                arcs = model.get(port, {})
                kinds = ("setup", "hold") if direction == "input" else ("late", "early")
                if not all(kind in arcs for kind in kinds):
                    result(f"{corner.upper()} {direction} {port}",
                           f"no {' or '.join(k for k in kinds if k not in arcs)} arc in the model", False)
                    continue
                for label, from_model, from_block in port_figures(port, direction, arcs, own[port], reference,
                                                                  limits, clocks):
                    result(f"{corner.upper()} {direction} {port}",
                           f"{label}: model {from_model:7.1f}, block {from_block:7.1f} ps",
                           abs(from_model - from_block) <= TOLERANCE_PS)

    print(f"view check: {misses} misses" if misses else "view check: every item passed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
