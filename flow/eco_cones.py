"""Size of a functional patch between two flat netlists of the same design.

usage: eco_cones.py START_NETLIST NEW_NETLIST [--list FILE]

The changed registers are found by structure: every register, clock gate or macro input that the new netlist's added
registers reach through logic. Each changed endpoint's fan-in cone, back to registers, macros and ports, is what a
patch copies in; the same endpoints' cones in the start netlist are what it removes, less the cells that unchanged
endpoints still use. The figures go to standard output; the exit status is 1 when a netlist cannot be read.
"""
import glob
import gzip
import re
import sys

LIBRARY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"


def output_pins():
    outputs = {}
    for path in glob.glob(LIBRARY + "/*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def sequential(kind):
    return kind.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fake"))


def read_netlist(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s", text, re.M) or ");" not in text:
        raise SystemExit(f"eco cones: {path} holds no netlist")
    body = text[text.index(");") + 2:]
    cells = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", body, re.S | re.M):
        kind, name, pins = found.group(1), found.group(2), found.group(3)
        if kind in ("input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", pins, re.S):
            connections[pin.group(1)] = pin.group(2).lstrip("\\").strip()
        cells[name] = (kind, connections)
    assigns = {}
    for found in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        assigns[found.group(1).lstrip("\\")] = found.group(2).lstrip("\\")
    return cells, assigns


def graph(cells, assigns, outputs):
    driver = {}
    for name, (kind, connections) in cells.items():
        if kind not in outputs:
            raise SystemExit(f"eco cones: no Liberty cell {kind} (instance {name})")
        for pin, net in connections.items():
            if pin in outputs[kind] or pin.split("[")[0] in outputs[kind]:
                driver[net] = name
    for target, source in assigns.items():
        if source in driver:
            driver[target] = driver[source]
    readers = {}
    for name, (kind, connections) in cells.items():
        for pin, net in connections.items():
            if not (pin in outputs[kind] or pin.split("[")[0] in outputs[kind]):
                readers.setdefault(net, set()).add(name)
    for target, source in assigns.items():
        readers.setdefault(source, set()).update(readers.get(target, set()))
    return driver, readers


def fanin(cells, outputs, driver, endpoints):
    cone = set()
    stack = []
    for endpoint in endpoints:
        kind, connections = cells[endpoint]
        stack.extend(net for pin, net in connections.items() if pin not in outputs[kind])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        cell = driver.get(net)
        if cell is None or cell in cone:
            continue
        kind, connections = cells[cell]
        if sequential(kind):
            continue
        cone.add(cell)
        stack.extend(n for pin, n in connections.items() if pin not in outputs[kind])
    return cone


def main():
    start_path, new_path = sys.argv[1], sys.argv[2]
    listing = sys.argv[sys.argv.index("--list") + 1] if "--list" in sys.argv else None
    outputs = output_pins()
    start_cells, start_assigns = read_netlist(start_path)
    new_cells, new_assigns = read_netlist(new_path)
    if not start_cells or not new_cells:
        raise SystemExit("eco cones: a netlist has no cells")
    start_driver, start_readers = graph(start_cells, start_assigns, outputs)
    new_driver, new_readers = graph(new_cells, new_assigns, outputs)

    start_registers = {n for n, (k, _) in start_cells.items() if sequential(k)}
    new_registers = {n for n, (k, _) in new_cells.items() if sequential(k)}
    added = new_registers - start_registers
    removed = start_registers - new_registers

    # endpoints that the added registers reach through logic
    changed = set(added)
    stack = []
    for name in added:
        kind, connections = new_cells[name]
        stack.extend(net for pin, net in connections.items() if pin in outputs[kind])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for reader in new_readers.get(net, ()):
            kind, connections = new_cells[reader]
            if sequential(kind):
                changed.add(reader)
                continue
            stack.extend(n for pin, n in connections.items() if pin in outputs[kind])

    new_cone = fanin(new_cells, outputs, new_driver, changed)
    kept = [n for n in changed if n in start_cells]
    start_cone = fanin(start_cells, outputs, start_driver, kept)
    still_used = fanin(start_cells, outputs, start_driver, [n for n in start_registers if n not in changed])
    dead = start_cone - still_used

    start_logic = sum(1 for k, _ in start_cells.values() if not sequential(k))
    new_logic = sum(1 for k, _ in new_cells.values() if not sequential(k))
    print(f"start netlist: {len(start_cells)} cells, {len(start_registers)} registers and macros")
    print(f"new netlist: {len(new_cells)} cells, {len(new_registers)} registers and macros")
    print(f"registers added: {len(added)}, removed: {len(removed)}")
    print(f"changed endpoints: {len(changed)} ({len(changed - added)} kept registers, clock gates and macros)")
    print(f"patch logic: {len(new_cone)} cells of the new netlist's {new_logic} ({100.0 * len(new_cone) / new_logic:.1f}%)")
    print(f"patch with added registers: {len(new_cone) + len(added)} cells of {len(new_cells)} "
          f"({100.0 * (len(new_cone) + len(added)) / len(new_cells):.1f}%)")
    print(f"start logic in the changed cones: {len(start_cone)} of {start_logic}, of it dead after the patch: {len(dead)}")
    units = {}
    for name in changed:
        unit = name.split(".")[0].split("/")[0]
        units[unit] = units.get(unit, 0) + 1
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  changed endpoints in {unit}: {count}")
    if listing:
        with open(listing, "w") as out:
            for name in sorted(changed):
                print(name, file=out)


if __name__ == "__main__":
    main()
