"""A copy of a flat netlist without one output of its top: netlist_without_output.py NETLIST OUTPUT COPY."""
import re
import sys

netlist, output, copy = sys.argv[1:]
text = open(netlist).read()
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"{netlist}: no module header")
ports = [name.strip() for name in header.group(1).split(",")]
if output not in ports:
    sys.exit(f"{netlist}: the top has no port {output}")
kept = ",\n    ".join(name for name in ports if name != output)
text = text[:header.start(1)] + kept + text[header.end(1):]
# the output's drivers stay, on a wire of the same width that nothing reads
text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(output)}\s*;", rf"\1wire\2 {output};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{netlist}: no declaration of the output {output}")
open(copy, "w").write(text)
