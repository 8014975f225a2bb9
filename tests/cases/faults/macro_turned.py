#!/usr/bin/env python3
# Fault: slack macro turned

import re
import sys
from pathlib import Path

PLACED_DEF = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/4_place.def")
MACRO = "u_slack_ab.g_lane[0].u_sram_hi.u_macro"


def main():
    if not PLACED_DEF.is_file():
        sys.exit(f"macro_turned: cannot read {PLACED_DEF}")

    # Turn the macro from MY (FN in DEF) to R0 (N)
    print(f"macro_turned: turning {MACRO} in {PLACED_DEF}", flush=True)
    # DEF escapes the brackets of an instance name
    def_name = MACRO.replace("[", "\\[").replace("]", "\\]")
    pattern = re.compile(r"^(\s*- " + re.escape(def_name) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN( ;)$")
    damaged = PLACED_DEF.with_name(PLACED_DEF.name + ".damaged")
    turned = 0
    with PLACED_DEF.open() as source, damaged.open("w") as target:
        for line in source:
            line, count = pattern.subn(r"\1N\2", line)
            turned += count
            target.write(line)

    # Keep the damaged copy only if exactly one macro was turned
    if turned != 1:
        damaged.unlink()
        sys.exit(f"macro_turned: {MACRO} faces FN on {turned} lines of {PLACED_DEF}, not one")
    damaged.replace(PLACED_DEF)
    print(f"macro_turned: {MACRO} now faces N (R0) instead of FN (MY)", flush=True)


if __name__ == "__main__":
    main()
