#!/usr/bin/env python3
# Fault: underated slow model

import re
import sys
from pathlib import Path

VIEWS = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views")
MODEL = VIEWS / "vidalia_rcu_slow.lib"
# Undo the late derate on the maximum clock-to-output arcs, as the model writer gave them before
# flow/view_model_derate.py. The read-back's comparison of the model with the netlist must then fail.
LATE = 1.05


def main():
    if not MODEL.is_file():
        sys.exit(f"model_underated: cannot read {MODEL}")
    lines = MODEL.read_text().split("\n")
    out = []
    direction = None
    group = None
    depth = 0
    changed = 0
    for line in lines:
        if re.match(r'\s*pin\s*\(', line):
            direction = None
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found:
            direction = found.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = []
            depth = 0
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                text = "\n".join(group)
                if direction == "output" and re.search(r"timing_type\s*:\s*rising_edge\s*;", text) \
                        and not re.search(r"^\s*sdf_cond\s*:", text, re.M):
                    text = re.sub(r"(cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\s*\()(.*?)(\);)",
                                  lambda match: match.group(1) + re.sub(
                                      r"-?\d+(?:\.\d*)?", lambda number: f"{float(number.group(0)) / LATE:.3f}",
                                      match.group(2)) + match.group(3), text, flags=re.S)
                    changed += 1
                out.extend(text.split("\n"))
                group = None
            continue
        out.append(line)
    if changed == 0:
        sys.exit(f"model_underated: no clock-to-output arc found in {MODEL}")
    MODEL.write_text("\n".join(out))
    print(f"model_underated: {changed} clock-to-output arcs of {MODEL} divided by {LATE}")


if __name__ == "__main__":
    main()
