#!/usr/bin/env python3
# Vidalia-RCU scan chain definitions

import argparse
import os
import re
import sys
from pathlib import Path

DESIGN_TOP = "vidalia_rcu"
CHAINS = 24
SCAN_ENABLE = "tst_scan_en"
TEST_MODE = "tst_mode"
SHIFT_CLOCKS = ["clk", "hclk"]
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeram_256x128.lef"]

# Scan-in and output pin of each kind of chain cell, and whether the output inverts
CHAIN_PINS = {"flop": ("SI", "QN", 1), "lockup": ("D", "Q", 0)}

problems = []


def fail(message):
    print(f"FAIL view_scan_chains: {message}", flush=True)
    sys.exit(1)


def problem(message):
    problems.append(message)
    if len(problems) <= 20:
        print(f"FAIL view_scan_chains: {message}", flush=True)


def cell_kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("DLL"):
        return "lockup"
    return None


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return directions


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\].,;:{}])")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def read_netlist(path):
    # Ports with their direction, and every instance with its master and pin connections
    stream = tokens(path.read_text())
    ports = {}
    instances = {}
    statement = []
    in_top = False
    for token in stream:
        if token == ("name", "module"):
            statement = [token]
            continue
        if token == ("name", "endmodule"):
            in_top = False
            statement = []
            continue
        if token != ("mark", ";"):
            statement.append(token)
            continue
        if statement and statement[0] == ("name", "module"):
            in_top = len(statement) > 1 and statement[1][1] == DESIGN_TOP
        elif in_top and statement:
            read_statement(statement, ports, instances)
        statement = []
    if not ports or not instances:
        fail(f"{path} holds no module {DESIGN_TOP} with ports and instances")
    return ports, instances


def read_statement(statement, ports, instances):
    keyword = statement[0][1]
    if keyword in ("input", "output", "inout"):
        width = None
        rest = statement[1:]
        if rest and rest[0] == ("mark", "["):
            high, low = int(rest[1][1]), int(rest[3][1])
            width = (high, low)
            rest = rest[5:]
        for kind, value in rest:
            if kind != "name":
                continue
            if width is None:
                ports[value] = keyword
            else:
                for bit in range(min(width), max(width) + 1):
                    ports[f"{value}[{bit}]"] = keyword
        return
    if keyword in ("wire", "assign", "supply0", "supply1"):
        if keyword == "assign":
            fail("the netlist has assign statements, which this reader does not follow")
        return
    master, name = statement[0][1], statement[1][1]
    pins = {}
    position = 3
    while position < len(statement):
        if statement[position] == ("mark", "."):
            pin = statement[position + 1][1]
            depth = 0
            position += 2
            nets = []
            while True:
                kind, value = statement[position]
                if value == "(" and kind == "mark":
                    depth += 1
                elif value == ")" and kind == "mark":
                    depth -= 1
                    if depth == 0:
                        break
                elif kind == "name":
                    if statement[position + 1] == ("mark", "["):
                        value = f"{value}[{statement[position + 2][1]}]"
                        position += 3
                    nets.append(value)
                elif kind == "const":
                    nets.append(value)
                position += 1
            pins[pin] = nets
        position += 1
    instances[name] = (master, pins)


def read_chain_file(path):
    # Chain header, then one line an element: instance, kind (flop or latch), clock
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\S+) length (\d+)", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                fail(f"{path}:{number}: chain {index} is defined twice")
            current = {"scan_in": header.group(2), "scan_out": header.group(3), "length": int(header.group(4)),
                       "cells": []}
            chains[index] = current
            continue
        element = re.fullmatch(r"\s+(\S+) (flop|latch) (\S+)", line)
        if element is None or current is None:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        kind = "flop" if element.group(2) == "flop" else "lockup"
        current["cells"].append((element.group(1), kind, element.group(3)))
    return chains


def read_shift_constraints(path):
    text = path.read_text()
    periods = {}
    for clock in SHIFT_CLOCKS:
        found = re.search(rf"^set {clock}_period (\d+(?:\.\d+)?)\s*$", text, re.MULTILINE)
        if found is None:
            fail(f"{path} sets no {clock}_period")
        periods[clock] = float(found.group(1))
    values = {}
    for port in (SCAN_ENABLE, TEST_MODE):
        found = re.search(rf"^set_case_analysis ([01]) \[get_ports {port}\]", text, re.MULTILINE)
        if found is None:
            fail(f"{path} holds no case analysis on {port}")
        values[port] = int(found.group(1))
    if len(set(periods.values())) != 1:
        fail(f"{path} gives the shift clocks different periods {periods}")
    return periods[SHIFT_CLOCKS[0]], values


class Netlist:
    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        for name, (master, pins) in instances.items():
            if master not in directions:
                fail(f"no LEF gives the pins of {master} (instance {name})")
            for pin, nets in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    for net in nets:
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net]} and {(name, pin)}")
                        self.driver[net] = (name, pin)
        self.clock_of = {}

    def source(self, net):
        # Walk back through buffers and inverters to a port or another cell's output
        inversions = 0
        for _ in range(64):
            if self.ports.get(net) == "input":
                return ("port", net), inversions
            if net not in self.driver:
                return ("undriven", net), inversions
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if re.match(r"(BUF|HB)", master) or master.startswith("INV"):
                inversions += master.startswith("INV")
                net = self.instances[name][1]["A"][0]
                continue
            return (name, pin), inversions
        return ("loop", net), inversions

    def clock(self, net):
        # Clock port behind a clock pin, through the tree's buffers and clock gates
        if net in self.clock_of:
            return self.clock_of[net]
        start = net
        inversions = 0
        result = None
        for _ in range(128):
            (name, pin), more = self.source(net)
            inversions += more
            if name == "port":
                result = (pin, inversions)
                break
            if name in ("undriven", "loop"):
                break
            master, pins = self.instances[name]
            if not master.startswith("ICG"):
                break
            net = pins["CLK"][0]
        self.clock_of[start] = result
        return result


def build_chains(chains, netlist):
    records = []
    for index in sorted(chains):
        chain = chains[index]
        cells = chain["cells"]
        expected_in, expected_out = f"tst_si[{index}]", f"tst_so[{index}]"
        if (chain["scan_in"], chain["scan_out"]) != (expected_in, expected_out):
            problem(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}, "
                    f"not from {expected_in} to {expected_out}")
        inversions = 0
        broken = False
        previous = ("port", chain["scan_in"])
        rows = []
        for position, (name, kind, clock) in enumerate(cells):
            if name not in netlist.instances:
                problem(f"chain {index} cell {position}: {name} is not in the netlist")
                broken = True
                previous = ("missing", name)
                rows.append((position, name, kind, "missing", clock, "-", "-", CHAIN_PINS[kind][2]))
                continue
            master, pins = netlist.instances[name]
            if cell_kind(master) != kind:
                problem(f"chain {index} cell {position}: {name} is a {master}, no {kind}")
            scan_pin, out_pin, inverts = CHAIN_PINS[kind]
            if scan_pin not in pins or out_pin not in pins:
                problem(f"chain {index} cell {position}: {name} ({master}) has no {scan_pin} or {out_pin} connection")
                broken = True
                previous = ("missing", name)
                rows.append((position, name, kind, master, clock, scan_pin, out_pin, inverts))
                continue
            source, path_inversions = netlist.source(pins[scan_pin][0])
            if previous[0] != "missing" and source != previous:
                problem(f"chain {index} cell {position}: {name}/{scan_pin} is driven from {source}, not {previous}")
            inversions += path_inversions + inverts
            traced = netlist.clock(pins["CLK"][0]) if "CLK" in pins else None
            if traced is None or traced[0] != clock:
                problem(f"chain {index} cell {position}: {name} is clocked from {traced}, not {clock}")
            elif kind == "flop" and traced[1] % 2:
                problem(f"chain {index} cell {position}: {name} takes the falling edge of {clock}")
            rows.append((position, name, kind, master, clock, scan_pin, out_pin, inverts))
            previous = (name, out_pin)
        if chain["scan_out"] not in netlist.ports or netlist.ports[chain["scan_out"]] != "output":
            problem(f"chain {index}: {chain['scan_out']} is no output port of the netlist")
        else:
            source, path_inversions = netlist.source(chain["scan_out"])
            inversions += path_inversions
            if previous[0] != "missing" and source != previous:
                problem(f"chain {index}: {chain['scan_out']} is driven from {source}, not {previous}")
        flops = sum(1 for row in rows if row[2] == "flop")
        if not broken and flops % 2 != inversions % 2:
            problem(f"chain {index}: {inversions} inversions along the chain, against {flops} flops")
        polarity = "inverting" if inversions % 2 else "non-inverting"
        records.append((index, chain["scan_in"], chain["scan_out"], chain["length"], len(rows), polarity, rows))
    return records


def write_definitions(path, records, sources, shift_period, values):
    lines = [
        "# Vidalia-RCU scan chain definitions",
        f"# Written by flow/view_scan_chains.py from {', '.join(str(source) for source in sources[:-1])} "
        f"and {sources[-1]}.",
        "#",
        "# One record a line, fields separated by one space, the first field naming the record:",
        "#   design TOP",
        "#   scan_enable PORT VALUE          the port that selects shift, and its value during shift",
        "#   test_mode PORT VALUE            a port held at VALUE for the whole scan test",
        "#   shift_clock PERIOD_PS EDGE PORT...",
        "#                                   ports pulsed together as one shift clock, active on EDGE",
        "#   chains COUNT",
        "#   chain CHAIN SCAN_IN SCAN_OUT LENGTH CELLS POLARITY",
        "#                                   LENGTH counts flops, CELLS adds the lockup latches, and",
        "#                                   POLARITY (inverting or non-inverting) runs from SCAN_IN to SCAN_OUT",
        "#   cell CHAIN POSITION INSTANCE KIND MASTER CLOCK SCAN_PIN OUTPUT_PIN INVERTS",
        "#                                   KIND is flop or lockup, POSITION counts from 0 at SCAN_IN,",
        "#                                   and INVERTS is 1 where OUTPUT_PIN gives the complement of SCAN_PIN",
        "# The cell records of a chain follow its chain record in shift order. INSTANCE is the flat",
        "# name of an instance of the top module, which the netlist writes as an escaped identifier",
        "# where it holds dots or brackets.",
        f"design {DESIGN_TOP}",
        f"scan_enable {SCAN_ENABLE} {values[SCAN_ENABLE]}",
        f"test_mode {TEST_MODE} {values[TEST_MODE]}",
        f"shift_clock {shift_period:g} rise {' '.join(SHIFT_CLOCKS)}",
        f"chains {len(records)}",
    ]
    for index, scan_in, scan_out, length, count, polarity, rows in records:
        lines.append(f"chain {index} {scan_in} {scan_out} {length} {count} {polarity}")
        for position, name, kind, master, clock, scan_pin, out_pin, inverts in rows:
            lines.append(f"cell {index} {position} {name} {kind} {master} {clock} {scan_pin} {out_pin} {inverts}")
    path.write_text("\n".join(lines) + "\n")


def check_definitions(path, netlist):
    # Read the written file back and hold it against the netlist
    chains = {}
    cells = {}
    declared = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split(" ")
        if fields[0] == "chains" and len(fields) == 2:
            declared = int(fields[1])
        elif fields[0] == "chain" and len(fields) == 7:
            chains[int(fields[1])] = (int(fields[4]), int(fields[5]))
            cells[int(fields[1])] = []
        elif fields[0] == "cell" and len(fields) == 10:
            chain = int(fields[1])
            if chain not in cells or int(fields[2]) != len(cells[chain]):
                problem(f"{path}:{number}: cell record out of order")
                continue
            cells[chain].append((fields[3], fields[4]))
        elif fields[0] not in ("design", "scan_enable", "test_mode", "shift_clock"):
            problem(f"{path}:{number}: cannot read '{line}'")
    if len(chains) != CHAINS or declared != CHAINS or sorted(chains) != list(range(CHAINS)):
        problem(f"{path} defines {len(chains)} chains (declared {declared}), not {CHAINS}")
    for chain, (length, count) in sorted(chains.items()):
        listed = cells[chain]
        flops = sum(1 for name, kind in listed if kind == "flop")
        if flops != length or len(listed) != count:
            problem(f"chain {chain}: length {length} and {count} cells, but {flops} flops in {len(listed)} cells")
        for name, kind in listed:
            master = netlist.instances.get(name, (None,))[0]
            if master is None or cell_kind(master) != kind:
                problem(f"chain {chain}: {name} is no {kind} of the netlist ({master})")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--shift-sdc", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    lef_dir = Path(flow_home) / "platforms/asap7/lef"
    lefs = [lef_dir / name for name in CELL_LEFS + MACRO_LEFS]
    for path in [arguments.chains, arguments.netlist, arguments.shift_sdc] + lefs:
        if not path.is_file():
            fail(f"cannot read {path}")

    # Read the inputs
    print(f"view_scan_chains: reading {arguments.chains}", flush=True)
    chains = read_chain_file(arguments.chains)
    shift_period, values = read_shift_constraints(arguments.shift_sdc)
    print(f"view_scan_chains: shift at {shift_period:g} ps, {SCAN_ENABLE}={values[SCAN_ENABLE]}, "
          f"{TEST_MODE}={values[TEST_MODE]}", flush=True)
    print(f"view_scan_chains: reading {arguments.netlist}", flush=True)
    ports, instances = read_netlist(arguments.netlist)
    netlist = Netlist(ports, instances, read_pin_directions(lefs))
    print(f"view_scan_chains: {len(instances)} instances, {len(ports)} port bits", flush=True)

    # Trace every chain through the netlist
    records = build_chains(chains, netlist)
    for index, scan_in, scan_out, length, count, polarity, rows in records:
        print(f"view_scan_chains: chain {index} {scan_in} to {scan_out}: {length} flops, "
              f"{count - length} lockup latches, {polarity}", flush=True)

    # Write, then check the written file
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    draft = arguments.output.with_name(arguments.output.name + ".new")
    write_definitions(draft, records, [arguments.chains, arguments.netlist, arguments.shift_sdc], shift_period,
                      values)
    written = check_definitions(draft, netlist)
    if problems:
        draft.replace(arguments.output.with_name(arguments.output.name + ".rejected"))
        arguments.output.unlink(missing_ok=True)
        fail(f"{len(problems)} problems, the definitions are kept as {arguments.output}.rejected")
    draft.replace(arguments.output)
    flops = sum(length for length, count in written.values())
    latches = sum(count - length for length, count in written.values())
    print(f"PASS view_scan_chains: {arguments.output} holds {len(written)} chains, {flops} flops and "
          f"{latches} lockup latches, every one an SDFH flop or DLL latch of {arguments.netlist} "
          f"and traced from its scan input to its scan output", flush=True)


if __name__ == "__main__":
    main()
