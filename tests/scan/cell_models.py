"""The kit's cell models in every threshold flavour: cell_models.py KIT_MODEL... COPY.

The kit has models for RVT cells only, and a cell's function is the same in every flavour, so each model is written
under its RVT, LVT and SLVT name. Each flip-flop's output is delayed by 10 ps, so that in a zero-delay simulation no
new output can reach a flip-flop whose clock arrives through more buffers in the same time step."""
import re
import sys

*models, copy = sys.argv[1:]
if not models:
    sys.exit("cell_models.py: no kit model given")
primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
module = re.compile(r"^module\s+(\w+)_R\b.*?^endmodule\b", re.S | re.M)
flip_flop_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_I?QN?)\);", re.M)
cells = 0
flip_flops = 0
# the kit's files repeat the primitives and some cells, which are written once
written = set()
with open(copy, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    for path in models:
        text = open(path).read()
        for found in primitive.finditer(text):
            if found.group(1) not in written:
                written.add(found.group(1))
                out.write(found.group(0) + "\n")
        for found in module.finditer(text):
            if found.group(1) in written:
                continue
            written.add(found.group(1))
            body = found.group(0)
            if "altos_dff" in body:
                body, outputs = flip_flop_output.subn(r"\1buf #0.01 (\2, \3);", body)
                if outputs == 0:
                    sys.exit(f"cell_models.py: flip-flop {found.group(1)}_R without a recognised output")
                flip_flops += 1
            for suffix in ("R", "L", "SL"):
                renamed = body.replace(found.group(1) + "_R", found.group(1) + "_" + suffix, 1)
                out.write(f"`celldefine\n{renamed}\n`endcelldefine\n")
            cells += 1
if cells == 0:
    sys.exit("cell_models.py: no RVT cell found in the kit's models")
print(f"cell models: {cells} cells, {flip_flops} of them flip-flops, each as RVT, LVT and SLVT")
