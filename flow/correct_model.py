# a timing model as written, with its port budgets moved to the block's own timing at the same corner where they
# differ: correct_model.py WRITTEN BLOCK_TIMING OUTPUT [--limits FILE], which prints each change. The model writer left
# out a path through a full adder's carry-to-sum arcs, so a budget can be too generous, and with thin cells it gave
# rsp0_ready at SS a setup budget 15.8 ps short of the block's; a table is shifted as a whole, by what its port
# differs at zero slews
import argparse
import re
import sys
import tomllib
from pathlib import Path

from check_views import block_timing, budget, liberty, model_timing, port_figures

SLACK_PS = 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written")
    parser.add_argument("block_timing")
    parser.add_argument("output")
    parser.add_argument("--limits", default="signoff/dtlb.limits.toml")
    arguments = parser.parse_args()
    limits = tomllib.loads(Path(arguments.limits).read_text())
    clocks = {clock["name"]: clock for clock in limits["timing"]["clock"] if "func" in clock["modes"]}
    reference, own = block_timing(arguments.block_timing)
    model = model_timing(liberty(arguments.written), limits["timing"]["port"][-1].get("load_ff", 0.0))

    # {(pin, kind): ps}: setup and hold constraints rise, late arcs grow, early arcs shrink
    shifts = {}
    for port, timing in sorted(own.items()):
        direction = timing["direction"]
        if not budget(limits, port, direction):
            continue
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        arcs = model.get(port, {})
        if not all(kind in arcs for kind in kinds):
            sys.exit(f"correct_model: no {' or '.join(k for k in kinds if k not in arcs)} arc for {port}")
        figures = port_figures(port, direction, arcs, timing, reference, limits, clocks)
        for kind, (label, from_model, from_block) in zip(kinds, figures):
            if abs(from_model - from_block) > SLACK_PS:
                shift = from_model - from_block
                shifts[port, kind] = -shift if kind == "early" else shift
                print(f"{direction} {port:<28} {label}: model {from_model:7.1f}, block {from_block:7.1f} ps, "
                      f"{kind} tables {shifts[port, kind]:+.2f} ps")

    tables = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
              "late": ("cell_rise", "cell_fall"), "early": ("cell_rise", "cell_fall")}
    pin, kind, shift, changed = None, None, 0.0, set()
    lines = []
    for line in Path(arguments.written).read_text().splitlines(keepends=True):
        if match := re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line):
            pin = match.group(1)
        elif re.match(r"\s*timing\(\)\s*\{", line):
            kind = None
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}.get(match.group(1))
        elif re.match(r"\s*sdf_cond\s*:", line) and kind == "late":
            # the writer gives the early times in the groups with an sdf_cond
            kind = "early"
        elif match := re.match(r"\s*(\w+)\(\w*\)\s*\{", line):
            shift = shifts.get((pin, kind), 0.0) if match.group(1) in tables.get(kind, ()) else 0.0
            if shift:
                changed.add((pin, kind))
        elif shift and re.match(r'\s*(values\()?"', line):
            line = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}", line)
        if line.strip() == "}":
            shift = 0.0
        lines.append(line)
    if changed != set(shifts):
        sys.exit(f"correct_model: tables not found for {sorted(set(shifts) - changed)}")
    Path(arguments.output).write_text("".join(lines))
    print(f"model corrected: {len(shifts)} budgets of {len({pin for pin, _ in shifts})} ports")


if __name__ == "__main__":
    main()
