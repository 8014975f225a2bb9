#!/usr/bin/env python3
# Fault: standard cells renamed to SLVT

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
NETLIST = FLOW / "6_final.v"


def main():
    if not NETLIST.is_file():
        sys.exit(f"rvt_to_slvt: cannot read {NETLIST}")

    # Rename every RVT and LVT cell to its SLVT twin
    # LVT cells are renamed too, so the share comes to exactly 100% whatever the layout's mix.
    print(f"rvt_to_slvt: renaming RVT and LVT cells to SLVT in {NETLIST}", flush=True)
    master = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(R|L)(?=\s)", re.MULTILINE)
    text = NETLIST.read_text()
    text, renamed = master.subn(r"\1SL", text)
    if not renamed:
        sys.exit(f"rvt_to_slvt: no RVT or LVT cell in {NETLIST}")
    damaged = NETLIST.with_name(NETLIST.name + ".damaged")
    damaged.write_text(text)
    damaged.replace(NETLIST)
    print(f"rvt_to_slvt: {renamed} cells renamed to SLVT", flush=True)


if __name__ == "__main__":
    main()
