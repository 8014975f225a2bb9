#!/usr/bin/env python3
# Vidalia-RCU hand-off views check

import argparse
import filecmp
import re
import sys
from pathlib import Path

DESIGN_TOP = "vidalia_rcu"
CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ["clk", "hclk"]
SRAM_MASTERS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128"]
MACRO_COUNT = 28

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL view_check: {message}", flush=True)


def read_text(path):
    if not path.is_file():
        fail(f"cannot read {path}")
        return None
    return path.read_text()


def netlist_ports(text):
    # Port bits and directions of the top module's declarations
    module = re.search(rf"^module {DESIGN_TOP}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if module is None:
        return {}
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if high == "":
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def check_liberty(path, corner, ports):
    # Every port bit as a pin of one cell, with its direction, and clock-to-output arcs on the outputs
    text = read_text(path)
    if text is None:
        return None
    if not re.search(rf'^library \({DESIGN_TOP}_{corner}\)', text, re.MULTILINE):
        fail(f"{path} is no library {DESIGN_TOP}_{corner}")
    cells = re.findall(r'^\s*cell \("([^"]+)"\)', text, re.MULTILINE)
    if cells != [DESIGN_TOP]:
        fail(f"{path} holds cells {cells}, not {DESIGN_TOP} alone")
    pins = {}
    clocks = set()
    arcs = {}
    delays = {}
    current = kind = related = None
    values = None
    for line in text.splitlines():
        if re.match(r'\s*bus\("', line):
            current = None
            continue
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            current = found.group(1)
            pins[current] = None
            kind = related = None
            continue
        if current is None:
            continue
        found = re.match(r"\s*direction : (\w+);", line)
        if found and pins[current] is None:
            pins[current] = found.group(1)
        if re.match(r"\s*clock : true;", line):
            clocks.add(current)
        found = re.match(r'\s*related_pin : "([^"]+)";', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type : (\w+);", line)
        if found:
            kind = found.group(1)
            arcs.setdefault(current, set()).add((kind, related))
        if kind == "rising_edge" and re.match(r"\s*cell_rise\(", line):
            values = []
            continue
        if values is not None:
            values += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line)]
            if ");" in line:
                delays[current] = max(delays.get(current, 0.0), max(values))
                values = None
    missing = [name for name in ports if name not in pins]
    extra = [name for name in pins if name not in ports]
    wrong = [name for name in ports if name in pins and pins[name] != ports[name]]
    if missing or extra or wrong:
        fail(f"{path}: {len(missing)} ports missing (such as {missing[:3]}), {len(extra)} pins not in the netlist "
             f"(such as {extra[:3]}), {len(wrong)} with another direction (such as {wrong[:3]})")
    if sorted(clocks) != sorted(CLOCKS):
        fail(f"{path} marks {sorted(clocks)} as clocks, not {CLOCKS}")
    outputs = [name for name, direction in ports.items() if direction == "output"]
    timed = [name for name in outputs if any(kind == "rising_edge" for kind, _ in arcs.get(name, ()))]
    if len(timed) != len(outputs):
        fail(f"{path}: {len(outputs) - len(timed)} of {len(outputs)} outputs have no clock-to-output arc")
    inputs = [name for name, direction in ports.items() if direction == "input" and name not in CLOCKS]
    checked = [name for name in inputs if any(kind.startswith("setup") for kind, _ in arcs.get(name, ()))]
    unchecked = sorted(set(inputs) - set(checked))
    print(f"view_check: {path}: {len(pins)} pins, {len(timed)} outputs with clock-to-output arcs, "
          f"{len(checked)} of {len(inputs)} data inputs with setup checks; without: {summarize(unchecked)}",
          flush=True)
    return delays


def summarize(names):
    # Bus names with their bit counts
    groups = {}
    for name in names:
        groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    return ", ".join(f"{bus} ({len(bits)})" if len(bits) > 1 else bus for bus, bits in sorted(groups.items())) \
        or "none"


def check_lef(path, ports):
    text = read_text(path)
    if text is None:
        return
    if not re.search(rf"^MACRO {DESIGN_TOP}\s*$", text, re.MULTILINE):
        fail(f"{path} has no MACRO {DESIGN_TOP}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.MULTILINE)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        shapes = len(re.findall(r"^\s*(?:RECT|POLYGON) ", body, re.MULTILINE))
        pins[name] = (direction.group(1).lower() if direction else None, shapes)
    missing = [name for name in ports if name not in pins]
    wrong = [name for name in ports if name in pins and pins[name][0] != ports[name]]
    bare = [name for name in ports if name in pins and not pins[name][1]]
    if missing or wrong or bare:
        fail(f"{path}: {len(missing)} ports missing (such as {missing[:3]}), {len(wrong)} with another direction, "
             f"{len(bare)} without a shape")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            fail(f"{path} has no supply pin {supply}")
    if not re.search(r"^  OBS\s*$", text, re.MULTILINE):
        fail(f"{path} has no obstructions")
    print(f"view_check: {path}: {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, "
          f"{len(pins)} pins", flush=True)


def check_spef(path, ports):
    # Port bits in *PORTS, read through the name map
    names = {}
    listed = []
    nets = 0
    section = None
    design = None
    if not path.is_file():
        fail(f"cannot read {path}")
        return
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                nets += 1
            elif re.match(r"\*[A-Z]", line):
                section = None
            elif section == "map" and line.startswith("*"):
                index, name = line.split()[:2]
                names[index] = name.replace("\\", "")
            elif section == "ports" and line.strip():
                listed.append(names.get(line.split()[0], line.split()[0]).replace("\\", ""))
    missing = sorted(set(ports) - set(listed))
    if design != DESIGN_TOP or missing or not nets:
        fail(f"{path}: design {design}, {len(missing)} ports missing (such as {missing[:3]}), {nets} nets")
    print(f"view_check: {path}: {len(listed)} ports, {nets} nets", flush=True)


def check_gds(path, reference):
    # The copy of the final layout, with the SRAM macros as named empty cells
    if not path.is_file() or not filecmp.cmp(path, reference, shallow=False):
        fail(f"{path} is no copy of {reference}")
        return
    try:
        import klayout.db as layout_db
    except ImportError:
        fail("cannot import klayout.db to read the GDS")
        return
    layout = layout_db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN_TOP]:
        fail(f"{path} has top cells {tops}, not {DESIGN_TOP}")
        return
    top = layout.cell(DESIGN_TOP)
    placed = 0
    for master in SRAM_MASTERS:
        cell = layout.cell(master)
        if cell is None:
            fail(f"{path} has no cell {master}")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes or cell.child_cells():
            fail(f"{path}: {master} is not empty ({shapes} shapes)")
        placed += sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    if placed != MACRO_COUNT:
        fail(f"{path} places {placed} SRAM macros, not {MACRO_COUNT}")
    print(f"view_check: {path}: top {DESIGN_TOP}, {layout.cells()} cells, {placed} SRAM macros as empty cells",
          flush=True)


def check_pins(folder, source, ports):
    # Every port bit on exactly one edge
    seen = {}
    files = sorted(source.glob("*.txt"))
    for pin_file in files:
        copy = folder / pin_file.name
        if not copy.is_file():
            fail(f"cannot read {copy}")
            continue
        if not filecmp.cmp(copy, pin_file, shallow=False):
            fail(f"{copy} is no copy of {pin_file}")
        for line in copy.read_text().splitlines():
            words = line.split()
            if not words or line.startswith("#") or words[0] == "span":
                continue
            seen.setdefault(words[0], []).append(copy.name)
    missing = [name for name in ports if name not in seen]
    twice = [name for name, edges in seen.items() if len(edges) > 1]
    unknown = [name for name in seen if name not in ports]
    if missing or twice or unknown:
        fail(f"pin orders: {len(missing)} ports on no edge (such as {missing[:3]}), {len(twice)} on two, "
             f"{len(unknown)} names not in the netlist (such as {unknown[:3]})")
    print(f"view_check: {len(files)} pin orders place {len(seen)} port bits", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--flow", required=True, type=Path)
    parser.add_argument("--pins", required=True, type=Path)
    arguments = parser.parse_args()
    views = arguments.views

    # Netlist and its ports
    netlist = views / f"{DESIGN_TOP}.v"
    text = read_text(netlist)
    ports = netlist_ports(text) if text else {}
    if not ports:
        fail(f"{netlist} declares no ports of {DESIGN_TOP}")
        sys.exit(1)
    final = arguments.flow / "6_final.v"
    if not filecmp.cmp(netlist, final, shallow=False):
        print(f"view_check: note that {netlist} differs from {final}", flush=True)
    print(f"view_check: {netlist}: {len(ports)} port bits", flush=True)

    # Timing models, and the fast one faster than the slow one on every output
    delays = {corner: check_liberty(views / f"{DESIGN_TOP}_{corner}.lib", corner, ports) for corner in CORNERS}
    if delays["slow"] and delays["fast"]:
        slower = [name for name in delays["fast"] if delays["fast"][name] >= delays["slow"].get(name, 0.0)]
        if slower:
            fail(f"the fast model's clock-to-output is no shorter than the slow one's on {len(slower)} outputs, "
                 f"such as {slower[:3]}")
        ratio = sum(delays["fast"].values()) / max(sum(delays["slow"].values()), 1e-9)
        print(f"view_check: fast clock-to-output is {ratio:.2f} of slow over {len(delays['fast'])} outputs",
              flush=True)

    # Abstract, parasitics, layout and pin orders
    check_lef(views / f"{DESIGN_TOP}.lef", ports)
    for corner in CORNERS:
        check_spef(views / f"{DESIGN_TOP}_{corner}.spef", ports)
    check_gds(views / f"{DESIGN_TOP}.gds", arguments.flow / "6_final.gds")
    check_pins(views / "pins", arguments.pins, ports)

    if failures:
        print(f"FAIL view_check: {len(failures)} problems in {views}", flush=True)
        sys.exit(1)
    print(f"PASS view_check: {views} holds the netlist, both timing models, the abstract, both parasitics, "
          f"the layout and the pin orders, each with every port", flush=True)


if __name__ == "__main__":
    main()
