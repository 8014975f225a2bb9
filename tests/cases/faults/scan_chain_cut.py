#!/usr/bin/env python3
# Fault: scan chain cut short

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
NETLIST = FLOW / "6_final.v"
CHAINS = FLOW / "scan_chains.txt"
CHAIN = 3
POSITION = 500


def chain_elements(path, chain):
    elements = []
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header[1])
        elif current == chain and line.startswith("  "):
            name, kind, _ = line.split()
            elements.append((name, kind))
    return elements


def main():
    for path in (NETLIST, CHAINS):
        if not path.is_file():
            sys.exit(f"scan_chain_cut: cannot read {path}")

    # Pick two neighbouring flops of the chain
    elements = chain_elements(CHAINS, CHAIN)
    if len(elements) < POSITION + 2:
        sys.exit(f"scan_chain_cut: chain {CHAIN} of {CHAINS} has {len(elements)} elements, too few")
    (dropped, dropped_kind), (follower, follower_kind) = elements[POSITION:POSITION + 2]
    if dropped_kind != "flop" or follower_kind != "flop":
        sys.exit(f"scan_chain_cut: elements {POSITION} and {POSITION + 1} of chain {CHAIN} are not two flops")
    print(f"scan_chain_cut: chain {CHAIN}, {len(elements)} elements; cutting out {dropped}", flush=True)

    # Find the scan input of both flops in the netlist
    lines = NETLIST.read_text().splitlines(keepends=True)
    scan_inputs = {}
    instance = None
    for number, line in enumerate(lines):
        header = re.match(r"\s*SDFH\w+\s+\\?(\S+)\s+\(", line)
        if header:
            instance = header[1]
        if instance in (dropped, follower):
            pin = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", line)
            if pin:
                scan_inputs[instance] = (number, pin)
        if line.rstrip().endswith(");"):
            instance = None
    if len(scan_inputs) != 2:
        sys.exit(f"scan_chain_cut: found the scan input of {len(scan_inputs)} of the two flops in {NETLIST}")

    # Feed the follower from the dropped flop's scan input, which takes that flop out of the chain
    number, pin = scan_inputs[follower]
    net = scan_inputs[dropped][1][1]
    lines[number] = lines[number][:pin.start(1)] + net + lines[number][pin.end(1):]
    damaged = NETLIST.with_name(NETLIST.name + ".damaged")
    damaged.write_text("".join(lines))
    damaged.replace(NETLIST)
    print(f"scan_chain_cut: SI of {follower} moved from {pin[1].strip()} to {net.strip()}; "
          f"chain {CHAIN} is one flop short", flush=True)


if __name__ == "__main__":
    main()
