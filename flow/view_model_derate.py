#!/usr/bin/env python3
# Timing model derate

import argparse
import re
import sys
from pathlib import Path

DELAY_TABLES = ("cell_rise", "cell_fall")


def fail(message):
    print(f"FAIL view_model_derate: {message}", flush=True)
    sys.exit(1)


def read_ratios(path):
    ratios = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("output", "clock") or fields[3] not in ("max", "min"):
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            derated, plain = float(fields[4]), float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        if plain <= 0.0 or derated <= 0.0:
            fail(f"{path}:{number}: arrival not positive in '{line}'")
        ratios[(fields[0], fields[1], fields[2], fields[3])] = derated / plain
    return ratios


def scale_values(lines, ratio):
    # Scale every number inside the values(...) statement of one table
    text = "\n".join(lines)
    found = re.search(r"values\s*\((.*?)\);", text, re.DOTALL)
    if found is None:
        fail(f"table without values: {lines[0].strip()}")

    def scaled(match):
        return f"{float(match.group(0)) * ratio:.3f}"

    inner = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", scaled, found.group(1))
    return (text[:found.start(1)] + inner + text[found.end(1):]).split("\n")


def process_timing(block, pin, direction, ratios, counts):
    # One timing() group: scale its delay tables if it is a clock-to-output or clock tree arc
    # Scale by the ratio of derated to underated arrival measured in the writer's session, because the model
    # writer leaves the derates off these arcs. Paths through the SRAM macros then carry the macros' own derate.
    header = "\n".join(block)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", header)
    kind = kind.group(1) if kind else "combinational"
    related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', header)
    related = related.group(1) if related else None
    if kind in ("rising_edge", "falling_edge") and direction == "output":
        # Take the arc with sdf_cond as the minimum one and the arc without it as the maximum
        side = "min" if re.search(r"^\s*sdf_cond\s*:", header, re.MULTILINE) else "max"
        key = ("output", pin, related, side)
    elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
        side = kind[:3]
        key = ("clock", pin, pin, side)
    else:
        return block
    if key not in ratios:
        fail(f"no measured {side} arrival from {related} for the {kind} arc of {pin}")
    ratio = ratios[key]
    counts[key] = counts.get(key, 0) + 1
    result = []
    index = 0
    while index < len(block):
        line = block[index]
        table = re.match(r"\s*(\w+)\s*\(", line)
        if table and table.group(1) in DELAY_TABLES:
            end = index
            depth = 0
            while True:
                depth += block[end].count("{") - block[end].count("}")
                if depth <= 0 and end > index:
                    break
                end += 1
                if end >= len(block):
                    fail(f"unterminated {table.group(1)} table in the {kind} arc of {pin}")
            result.extend(scale_values(block[index:end + 1], ratio))
            index = end + 1
            continue
        result.append(line)
        index += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True, type=Path, help="model as the writer gave it")
    parser.add_argument("--ratios", required=True, type=Path, help="arrivals from flow/view_model.tcl")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()
    for path in (args.written, args.ratios):
        if not path.is_file():
            fail(f"cannot read {path}")
    ratios = read_ratios(args.ratios)
    lines = args.written.read_text().split("\n")
    if not any(line.startswith("library (") or line.startswith("library(") for line in lines[:5]):
        fail(f"{args.written} does not start with a library group")

    out = [
        f"/* Vidalia-RCU timing model, written by write_timing_model in flow/view_model.tcl and then changed by",
        f"   flow/view_model_derate.py: each clock-to-output and clock tree arc carries the block's derate (late on",
        f"   maximum arcs, early on minimum arcs, the SRAM macros' own on paths through them), measured as the",
        f"   ratio of derated to underated arrival in the writer's session. Check arcs are as written. */",
    ]
    counts = {}
    pin = None
    direction = None
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            direction = None
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found:
            direction = found.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            end = index
            depth = 0
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth <= 0:
                    break
                end += 1
                if end >= len(lines):
                    fail(f"unterminated timing group of {pin}")
            if pin is None:
                fail(f"timing group outside a pin at line {index + 1}")
            out.extend(process_timing(lines[index:end + 1], pin, direction, ratios, counts))
            index = end + 1
            continue
        out.append(line)
        index += 1

    # Every output and clock with a measured arrival must have had its arc, and no arc twice
    outputs_scaled = {key for key in counts if key[0] == "output"}
    doubled = [key for key, count in counts.items() if count != 1]
    if doubled:
        fail(f"{len(doubled)} arcs appear more than once, the first: {doubled[0]}")
    for clock in ("clk", "hclk"):
        for side in ("max", "min"):
            if ("clock", clock, clock, side) not in counts:
                fail(f"the model has no {side}_clock_tree_path arc on {clock}")
    pins_with_arcs = {key[1] for key in outputs_scaled}
    pairs = {key[1:3] for key in outputs_scaled}
    lone = sorted(pair for pair in pairs if len([key for key in outputs_scaled if key[1:3] == pair]) != 2)
    if lone:
        fail(f"{len(lone)} output arcs lack a minimum or a maximum partner, the first: {lone[0]}")
    args.output.write_text("\n".join(out))
    late = [ratios[key] for key in counts if key[3] == "max"]
    early = [ratios[key] for key in counts if key[3] == "min"]
    print(f"view_model_derate: {len(pins_with_arcs)} outputs ({len(pairs)} clocks of outputs) and 2 clocks, {len(counts)} arcs scaled; late ratios "
          f"{min(late):.4f} to {max(late):.4f}, early {min(early):.4f} to {max(early):.4f}; wrote {args.output}")
    print(f"PASS view_model_derate", flush=True)


if __name__ == "__main__":
    main()
