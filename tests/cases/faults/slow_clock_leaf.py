#!/usr/bin/env python3
# Fault: slow clock leaf buffer

import re
import sys
from pathlib import Path

FLOW = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
FINAL_DEF = FLOW / "6_final.def"
# A hold buffer has the pins of a buffer (A, Y) and a far weaker drive
SLOW_MASTER = "HB1xp67_ASAP7_75t_R"


def leaf_buffer(path):
    """The clk leaf buffer that clocks the most register pins and nothing else."""
    best = (0, None)
    section = False
    connections = None
    with path.open() as source:
        for line in source:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                break
            elif section and line.lstrip().startswith("- "):
                connections = "" if re.match(r"\s*- clknet_leaf_\d+_clk\s", line) else None
            if connections is None:
                continue
            connections += line.split("+")[0]
            if "+" in line or ";" in line:
                pins = re.findall(r"\( (\S+) (\S+) \)", connections)
                driver = [instance for instance, pin in pins if pin == "Y" and instance.startswith("clkbuf_leaf_")]
                sinks = [pin for instance, pin in pins if pin != "Y"]
                if len(driver) == 1 and sinks and all(pin == "CLK" for pin in sinks) and len(sinks) > best[0]:
                    best = (len(sinks), driver[0])
                connections = None
    return best


def main():
    if not FINAL_DEF.is_file():
        sys.exit(f"slow_clock_leaf: cannot read {FINAL_DEF}")

    # Pick a leaf buffer of clk from the nets
    print(f"slow_clock_leaf: reading the clk leaf nets of {FINAL_DEF}", flush=True)
    sinks, leaf = leaf_buffer(FINAL_DEF)
    if leaf is None:
        sys.exit(f"slow_clock_leaf: no clk leaf buffer that drives register clock pins alone in {FINAL_DEF}")
    print(f"slow_clock_leaf: {leaf} clocks {sinks} register pins", flush=True)

    # Swap its master for the hold buffer
    pattern = re.compile(r"^(\s*- " + re.escape(leaf) + r" )(BUF\S+)( \+)")
    damaged = FINAL_DEF.with_name(FINAL_DEF.name + ".damaged")
    swapped = []
    with FINAL_DEF.open() as source, damaged.open("w") as target:
        for line in source:
            match = pattern.match(line)
            if match:
                swapped.append(match[2])
                line = pattern.sub(rf"\g<1>{SLOW_MASTER}\3", line)
            target.write(line)

    # Keep the damaged copy only if one buffer was swapped
    if len(swapped) != 1:
        damaged.unlink()
        sys.exit(f"slow_clock_leaf: {leaf} is a buffer component {len(swapped)} times in {FINAL_DEF}, not once")
    damaged.replace(FINAL_DEF)
    print(f"slow_clock_leaf: {leaf} was {swapped[0]}, now {SLOW_MASTER}", flush=True)


if __name__ == "__main__":
    main()
