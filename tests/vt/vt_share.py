"""Cells of a flat netlist by threshold flavour: vt_share.py NETLIST LIMIT MACRO...

Counts standard-cell instances by their ASAP7 suffix (_R, _L, _SL), without taps, fill and decap cells and without
the macros named. Fails where the SLVT share exceeds LIMIT percent, on an instance of any other cell, and on a
netlist without cells."""
import os
import re
import sys

netlist, limit, *macros = sys.argv[1:]
if not os.path.isfile(netlist):
    sys.exit(f"{netlist}: no such netlist")
limit = float(limit)
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
flavours = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
cell = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")

counts = dict.fromkeys(flavours.values(), 0)
left_out = {"TAPCELL": 0, "FILLER": 0, "DECAP": 0, "macro": 0}
unknown = {}
for line in open(netlist):
    found = re.match(r"^\s*(\w+)\s+\\?\S+\s*\(", line)
    if not found or found.group(1) in keywords:
        continue
    master = found.group(1)
    if master in macros:
        left_out["macro"] += 1
        continue
    name = cell.match(master)
    if not name:
        unknown[master] = unknown.get(master, 0) + 1
        continue
    kind = physical.match(name.group(1))
    if kind:
        left_out[kind.group(1)] += 1
    else:
        counts[flavours[name.group(2)]] += 1

total = sum(counts.values())
print(f"{'flavour':8} {'cells':>8} {'share':>7}")
for flavour, count in counts.items():
    print(f"{flavour:8} {count:8d} {100 * count / max(total, 1):6.1f}%")
print(f"{'counted':8} {total:8d}")
print(f"left out: {left_out['TAPCELL']} taps, {left_out['FILLER']} fill, {left_out['DECAP']} decap cells, "
      f"{left_out['macro']} macros")
failed = False
if unknown:
    print(f"unknown cells: {', '.join(f'{master} ({count})' for master, count in sorted(unknown.items()))}")
    failed = True
if total == 0:
    print(f"{netlist}: no standard cell found")
    failed = True
share = 100 * counts["SLVT"] / max(total, 1)
verdict = "MISS" if share > limit else "pass"
print(f"SLVT share {share:.1f}% against at most {limit:g}%: {verdict}")
failed |= share > limit
print(f"vt check: {'failed' if failed else 'passed'}")
sys.exit(1 if failed else 0)
