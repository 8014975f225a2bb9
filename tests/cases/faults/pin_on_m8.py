#!/usr/bin/env python3
# Fault: port pin on M8

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
FINAL_DEF = FLOW / "6_final.def"
PORT = "a_ret_rec[5]"


def main():
    if not FINAL_DEF.is_file():
        sys.exit(f"pin_on_m8: cannot read {FINAL_DEF}")

    # Move the port's pin shape to M8
    print(f"pin_on_m8: moving {PORT} to M8 in {FINAL_DEF}", flush=True)
    damaged = FINAL_DEF.with_name(FINAL_DEF.name + ".damaged")
    section = ""
    in_port = False
    moved = []
    with FINAL_DEF.open() as source, damaged.open("w") as target:
        for line in source:
            if re.match(r"(END )?PINS\b", line):
                section = "" if line.startswith("END") else "pins"
            elif section == "pins" and line.lstrip().startswith("- "):
                in_port = line.split()[1] == PORT
            elif in_port and "+ LAYER " in line:
                moved.append(line.strip())
                line = re.sub(r"\+ LAYER \S+", "+ LAYER M8", line)
            target.write(line)

    # Keep the damaged copy only if the pin had one shape
    if len(moved) != 1:
        damaged.unlink()
        sys.exit(f"pin_on_m8: {PORT} has {len(moved)} pin shapes in {FINAL_DEF}, not one")
    damaged.replace(FINAL_DEF)
    print(f"pin_on_m8: {PORT} shape '{moved[0]}' now on M8", flush=True)


if __name__ == "__main__":
    main()
