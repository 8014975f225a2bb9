#!/usr/bin/env python3
# Fault: second gate behind a collar gate

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
NETLIST = FLOW / "6_final.v"
MACRO = "u_slack_ab.g_lane[0].u_sram_hi.u_macro"
PIN = "wen_in"
GATE = "AND2x2_ASAP7_75t_R"


def main():
    if not NETLIST.is_file():
        sys.exit(f"collar_gate_doubled: cannot read {NETLIST}")

    # Find the net on the macro's input pin
    print(f"collar_gate_doubled: reading {NETLIST}", flush=True)
    lines = NETLIST.read_text().splitlines(keepends=True)
    instance = None
    found = None
    for number, line in enumerate(lines):
        header = re.match(r"\s*\w+\s+\\?(\S+)\s+\(", line)
        if header:
            instance = header[1]
        if instance == MACRO:
            pin = re.search(r"\." + PIN + r"\((\\\S+ |[^()\s]+)\)", line)
            if pin:
                found = (number, pin)
                break
    if found is None:
        sys.exit(f"collar_gate_doubled: no {MACRO}/{PIN} in {NETLIST}")
    number, pin = found
    net = pin[1]

    # Put a gate in series: the pin now takes the collar output through an AND of it with itself
    lines[number] = lines[number][:pin.start(1)] + "fault_collar_net" + lines[number][pin.end(1):]
    first_wire = next((index for index, line in enumerate(lines) if line.startswith(" wire ")), None)
    end = max((index for index, line in enumerate(lines) if line.startswith("endmodule")), default=None)
    if first_wire is None or end is None:
        sys.exit(f"collar_gate_doubled: {NETLIST} has no wire declaration or no endmodule")
    lines.insert(end, f" {GATE} fault_collar_gate (.A({net}), .B({net}), .Y(fault_collar_net));\n")
    lines.insert(first_wire, " wire fault_collar_net;\n")
    damaged = NETLIST.with_name(NETLIST.name + ".damaged")
    damaged.write_text("".join(lines))
    damaged.replace(NETLIST)
    print(f"collar_gate_doubled: {MACRO}/{PIN} now behind {GATE} fault_collar_gate, fed by {net.strip()}", flush=True)


if __name__ == "__main__":
    main()
