"""Expected chains for the shift simulation: scan_chains.py CHAIN_LIST NETLIST FOLDER.

Writes FOLDER/chains.svh (length, offset, clock, inversions up to each flip-flop) and FOLDER/probes.svh (each
flip-flop's output in chain order). Fails on a line it can't parse, a chain out of order, chains other than seven on
clk and one on ring_clk, and a scan flip-flop of the netlist in no chain that is not a synchronizer's first stage or a
spare flip-flop (spare_*) with D, SI and SE on a TIELO output."""
import os
import re
import sys

chain_list, netlist, folder = sys.argv[1:]
for path in (chain_list, netlist):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such file")
chain_count = 8
domains = ["clk"] * 7 + ["ring_clk"]

lines = open(chain_list).read().splitlines()
if not lines or lines[0].split("\t") != ["chain", "order", "instance", "domain", "inverting"]:
    sys.exit(f"{chain_list}: no header line 'chain order instance domain inverting'")
chains = {}
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("yes", "no"):
        sys.exit(f"{chain_list}:{number}: can't parse '{line}'")
    chain, order, instance, domain, inverting = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4] == "yes"
    flops = chains.setdefault(chain, {"domain": domain, "flops": []})
    if domain != flops["domain"]:
        sys.exit(f"{chain_list}:{number}: chain {chain} changes domain to {domain}")
    if order != len(flops["flops"]):
        sys.exit(f"{chain_list}:{number}: chain {chain} has order {order} where {len(flops['flops'])} is next")
    flops["flops"].append((instance, inverting))
if sorted(chains) != list(range(chain_count)):
    sys.exit(f"{chain_list}: chains {sorted(chains)}, expected 0 to {chain_count - 1}")
for chain, domain in enumerate(domains):
    if chains[chain]["domain"] != domain:
        sys.exit(f"{chain_list}: chain {chain} on {chains[chain]['domain']}, expected {domain}")

listed = [instance for chain in range(chain_count) for instance, _ in chains[chain]["flops"]]
if len(set(listed)) != len(listed):
    sys.exit(f"{chain_list}: a flip-flop is listed twice")
text = open(netlist).read()
scan_flops = re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", text, re.M)
if not scan_flops:
    sys.exit(f"{netlist}: no scan flip-flop")
# spare flip-flops wait outside the chains with every data input tied low
instances = re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S)
low = {pins["L"] for master, name, body in instances if master.startswith("TIELO")
       for pins in [dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))] if "L" in pins}
spares = []
for master, name, body in instances:
    if not (master.startswith("SDFH") and name.startswith("spare_")):
        continue
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    loose = [pin for pin in ("D", "SI", "SE") if pins.get(pin) not in low]
    if loose:
        sys.exit(f"{netlist}: spare flip-flop {name} has {', '.join(loose)} off a tie-low output")
    spares.append(name)
outside = sorted(set(scan_flops) - set(listed) - set(spares))
unlisted = [name for name in outside if not re.search(r"_sync\.stage1(\[[0-9]+\])?\$", name)]
if unlisted:
    sys.exit(f"{netlist}: {len(unlisted)} scan flip-flops in no chain, first {unlisted[0]}")

lengths = [len(chains[chain]["flops"]) for chain in range(chain_count)]
offsets = [sum(lengths[:chain]) for chain in range(chain_count)]
parity = []
for chain in range(chain_count):
    inverted = 0
    for _, inverting in chains[chain]["flops"]:
        inverted ^= inverting
        parity.append(inverted)
flop_count = len(parity)
bits = "".join(str(bit) for bit in reversed(parity))

def array(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"

with open(f"{folder}/chains.svh", "w") as out:
    out.write(f"// written by tests/scan/scan_chains.py from {chain_list}\n")
    out.write(f"localparam int chain_count = {chain_count};\n")
    out.write(f"localparam int flop_count = {flop_count};\n")
    out.write(f"localparam int chain_length [chain_count] = {array(lengths)};\n")
    out.write(f"localparam int chain_offset [chain_count] = {array(offsets)};\n")
    out.write(f"localparam bit chain_ring [chain_count] = {array(int(domain == 'ring_clk') for domain in domains)};\n")
    out.write(f"localparam bit [flop_count-1:0] flop_inverted = {flop_count}'b{bits};\n")
with open(f"{folder}/probes.svh", "w") as out:
    out.write(f"// written by tests/scan/scan_chains.py from {chain_list}\n")
    for index, instance in enumerate(listed):
        out.write(f"assign flop_state[{index}] = dut.\\{instance} .QN;\n")
print(f"scan chains: {', '.join(str(length) for length in lengths)} flip-flops, {flop_count} in all; "
      f"{len(scan_flops)} scan flip-flops in the netlist, {len(outside)} synchronizer first stages and "
      f"{len(spares)} spare flip-flops left out")
