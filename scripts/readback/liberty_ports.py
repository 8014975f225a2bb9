#!/usr/bin/env python3
# Timing model port arcs

import argparse
import bisect
import fnmatch
import json
import re
import sys
from pathlib import Path

# Budgets of "Vidalia-RCU integration notes", section "Port timing"
GROUPS = [
    ("retire", "clk", 285.0, ["a_ret_*", "b_ret_*", "a_rst_*", "b_rst_*", "a_vrd_*", "b_vrd_*"]),
    ("log", "clk", 355.0, ["a_log_*", "b_log_*", "a_rpl_*", "b_rpl_*"]),
    ("ras", "clk", 390.0, ["ras_*"]),
    ("ahb", "hclk", 1000.0, ["ahb_*"]),
]
# Groups whose arcs are compared with the netlist: the four above and the test controller
AGREEMENT_GROUPS = [(name, clock, patterns) for name, clock, _, patterns in GROUPS] + [
    ("test", "clk", ["tst_mode", "tst_scan_en", "tst_si*", "tst_so*", "tst_mbist_en", "tst_mbist_done", "tst_mbist_fail"]),
]
FACT_KINDS = {"mean": 9, "reference": 5, "slew": 6, "clockport": 3, "out": 4, "in": 4}
LOAD = 4.0
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def fail(message):
    print(f"FAIL liberty: {message}", flush=True)
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                fail(f"cannot read the Liberty near '{text[position:position + 40]}'")
            return
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield ("string", match.group(2)[1:-1])
        elif match.group(3):
            yield ("mark", match.group(3))
        elif match.group(4):
            yield ("word", match.group(4))


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            fail("the Liberty ends inside a group")
        item = stream[index]
        index += 1
        return item

    def body(group):
        nonlocal index
        while True:
            kind, value = take()
            if kind == "mark" and value == "}":
                return
            if kind == "mark" and value == ";":
                continue
            name = value
            kind, value = take()
            if value == ":":
                parts = []
                while True:
                    kind, value = take()
                    if kind == "mark" and value == ";":
                        break
                    if kind == "mark" and value == "}":
                        index -= 1
                        break
                    parts.append(value)
                group.attributes[name] = " ".join(parts)
            elif value == "(":
                args = []
                while True:
                    kind, value = take()
                    if kind == "mark" and value == ")":
                        break
                    if kind == "mark" and value == ",":
                        continue
                    args.append(value)
                kind, value = take()
                if kind == "mark" and value == "{":
                    child = Group(name, args)
                    body(child)
                    group.children.append(child)
                else:
                    group.attributes.setdefault(name, args)
                    if not (kind == "mark" and value == ";"):
                        index -= 1
            else:
                fail(f"unexpected '{value}' after '{name}'")

    kind, name = take()
    kind, value = take()
    if value != "(":
        fail("the file does not start with a library group")
    args = []
    while True:
        kind, value = take()
        if value == ")":
            break
        args.append(value)
    take()
    library = Group(name, args)
    body(library)
    return library


def numbers(values):
    return [float(item) for item in values.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = []
        for key in ("index_1", "index_2"):
            source = group.attributes.get(key) or template.get(key)
            self.indices.append(numbers(" ".join(source)) if source else None)
        rows = [numbers(row) for row in group.attributes.get("values", [])]
        if not rows:
            fail(f"a {group.kind} table holds no values")
        self.rows = rows

    def entries(self):
        return [value for row in self.rows for value in row]

    def at(self, point):
        # Bilinear interpolation, held at the table's edges
        first = self.indices[0]
        second = self.indices[1]
        if len(self.rows) == 1 and len(self.rows[0]) == 1:
            return self.rows[0][0]
        if second is None:
            values = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(first, values, point[self.variables[0]])
        columns = [interpolate(second, row, point[self.variables[1]]) for row in self.rows]
        return interpolate(first, columns, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) != len(values):
        fail(f"a table has {len(values)} values on an axis of {len(axis)}")
    if len(axis) == 1:
        return values[0]
    x = min(max(x, axis[0]), axis[-1])
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    lower = upper - 1
    share = (x - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_model(path):
    print(f"liberty: reading {path}", flush=True)
    library = parse(Path(path).read_text())
    templates = {}
    for template in library.find("lu_table_template"):
        entry = {key: template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes}
        for key in ("index_1", "index_2"):
            if key in template.attributes:
                entry[key] = template.attributes[key]
        templates[template.args[0]] = entry
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}
    for holder in [cell] + cell.find("bus"):
        for pin in holder.find("pin"):
            arcs = []
            for timing in pin.find("timing"):
                tables = {child.kind: Table(child, templates) for child in timing.children}
                arcs.append({
                    "related": timing.attributes.get("related_pin", ""),
                    "type": timing.attributes.get("timing_type", "combinational"),
                    "early": "sdf_cond" in timing.attributes,
                    "tables": tables,
                })
            pins[pin.args[0]] = {"direction": pin.attributes.get("direction"), "arcs": arcs}
    print(f"liberty: {len(pins)} pins in cell {cell.args[0]}, area {cell.attributes.get('area')}", flush=True)
    return {"pins": pins, "area": cell.attributes.get("area"), "time_unit": library.attributes.get("time_unit"),
            "cap_unit": library.attributes.get("capacitive_load_unit")}


def read_facts(path):
    # Every line must be a known record with its number of fields
    facts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "reference" and fields[1:] == ["none"]:
            continue
        if FACT_KINDS.get(fields[0]) != len(fields) - 1:
            fail(f"{path}:{number}: cannot read '{line[:100]}'")
        facts.setdefault(fields[0], []).append(fields[1:])
    return facts


def number_or_none(text):
    return None if text == "none" else float(text)


def agreement(models, facts, periods, uncertainty, point):
    # Each model's arcs at the constraints' slews against the netlist's port timing of the same corner, per group
    rows = []
    for corner, model in models.items():
        ports_out = {}
        ports_in = {}
        for name, clock, late, early in facts[corner].get("out", []):
            ports_out[(name, clock)] = (number_or_none(late), number_or_none(early))
        for name, clock, latest, earliest in facts[corner].get("in", []):
            ports_in[(name, clock)] = (number_or_none(latest), number_or_none(earliest))
        clock_port = {row[0]: (float(row[1]), float(row[2])) for row in facts[corner].get("clockport", [])}
        for group, clock, patterns in AGREEMENT_GROUPS:
            if clock not in clock_port:
                fail(f"no arrival of {clock} at its port at the {corner} corner")
            edge_early, edge_late = clock_port[clock]
            period = periods[clock]
            # Give the SDC's uncertainty back to the netlist's times, because the models carry the block's derate
            # but no clock uncertainty.
            setup_margin = uncertainty.get(f"{clock} setup", 0.0)
            hold_margin = uncertainty.get(f"{clock} hold", 0.0)
            pins = sorted(pin for pin in model["pins"] if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns))
            checks = [
                ("input setup", "input", {"setup_rising", "setup_falling"}, ("rise_constraint", "fall_constraint"), max, True),
                ("input hold", "input", {"hold_rising", "hold_falling"}, ("rise_constraint", "fall_constraint"), max, False),
                ("clock-to-output", "output", {"rising_edge", "falling_edge"}, ("cell_rise", "cell_fall"), max, True),
                ("min clock-to-output", "output", {"rising_edge", "falling_edge"}, ("cell_rise", "cell_fall"), min, False),
            ]
            for label, direction, types, kinds, pick, late in checks:
                model_worst = None
                netlist_worst = None
                port_worst = None
                compared = 0
                for pin in pins:
                    if model["pins"][pin]["direction"] != direction:
                        continue
                    arcs = [arc for arc in model["pins"][pin]["arcs"] if arc["type"] in types and arc["related"] == clock]
                    if label == "clock-to-output":
                        arcs = [arc for arc in arcs if not arc["early"]]
                    elif label == "min clock-to-output":
                        arcs = [arc for arc in arcs if arc["early"]]
                    values = [arc_values(arc, kinds, point(corner, pin, clock, late), pick) for arc in arcs]
                    values = [value[1] for value in values if value is not None]
                    ours = pick(values) if values else None
                    if direction == "output":
                        found = ports_out.get((pin, clock))
                        theirs = None
                        if found and label == "clock-to-output" and found[0] is not None:
                            theirs = found[0] - edge_late
                        elif found and label == "min clock-to-output" and found[1] is not None:
                            theirs = found[1] - edge_early
                    else:
                        found = ports_in.get((pin, clock))
                        theirs = None
                        if found and label == "input setup" and found[0] is not None:
                            theirs = period - setup_margin + edge_early - found[0]
                        elif found and label == "input hold" and found[1] is not None:
                            theirs = found[1] - hold_margin - edge_late
                    if ours is None and theirs is None:
                        continue
                    if ours is not None and (model_worst is None or worse(ours, model_worst[0], pick)):
                        model_worst = (ours, pin)
                    if theirs is not None and (netlist_worst is None or worse(theirs, netlist_worst[0], pick)):
                        netlist_worst = (theirs, pin)
                    if ours is not None and theirs is not None:
                        compared += 1
                        if port_worst is None or abs(ours - theirs) > abs(port_worst[0]):
                            port_worst = (ours - theirs, pin)
                rows.append({"group": group, "clock": clock, "corner": corner, "check": label,
                             "model": model_worst, "netlist": netlist_worst, "port": port_worst, "compared": compared,
                             "tolerance": 0.02 * period})
    return rows


def read_sdc(path):
    # Periods, and the external delays of each port by direction and side
    text = Path(path).read_text()
    periods = {name: float(period) for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)}
    uncertainty = {f"{clock} {side}": float(value) for side, value, clock in
                   re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\w+)", text)}
    delays = {}
    for kind, value, clock, side, port in re.findall(
            r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) .*?\[get_ports \{([^}]+)\}\]",
            text):
        delays[(port, kind, side)] = (float(value), clock)
    written = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
    parsed = len(re.findall(
        r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) .*?\[get_ports \{([^}]+)\}\]$",
        text, re.M))
    if written != parsed:
        fail(f"{path}: read {parsed} of {written} port delay lines")
    return periods, uncertainty, delays


def arc_values(arc, kinds, point, pick):
    worst = []
    chosen = []
    for kind in kinds:
        table = arc["tables"].get(kind)
        if table is None:
            continue
        worst.extend(table.entries())
        edge = point["rise"] if kind.startswith(("rise", "cell_rise")) else point["fall"]
        chosen.append(table.at(edge))
    if not worst:
        return None
    return pick(worst), pick(chosen)


def worse(value, than, pick):
    return value > than if pick is max else value < than


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--latency-slow", required=True)
    parser.add_argument("--latency-fast", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    models = {"slow": read_model(args.slow), "fast": read_model(args.fast)}
    for corner, model in models.items():
        if model["time_unit"] != "1ps" or model["cap_unit"] != ["1", "fF"]:
            fail(f"the {corner} model uses {model['time_unit']} and {model['cap_unit']}, not ps and fF")
    periods, uncertainty, delays = read_sdc(args.sdc)
    for clock in ("clk", "hclk"):
        if clock not in periods:
            fail(f"{args.sdc} creates no clock {clock}")
    latency = {}
    slews = {}
    all_facts = {}
    for corner, path in (("slow", args.latency_slow), ("fast", args.latency_fast)):
        facts = read_facts(path)
        all_facts[corner] = facts
        latency[corner] = {row[0]: float(row[2]) for row in facts.get("mean", [])}
        slews[corner] = {row[0]: [float(value) for value in row[2:6]] for row in facts.get("slew", [])}
        for clock in ("clk", "hclk"):
            if clock not in latency[corner]:
                fail(f"{path} gives no mean latency of {clock}")

    # Points of the tables: slews at the ports as the constraints drive them, 4 fF on outputs
    # Slew columns are max rise, min rise, max fall, min fall.
    def point(corner, port, clock, late):
        column = 0 if late else 1
        clock_slew = slews[corner][clock][column]
        data = slews[corner].get(port)
        if data is None:
            fail(f"no slew recorded for {port} at the {corner} corner")
        result = {}
        for edge, offset in (("rise", 0), ("fall", 2)):
            result[edge] = {"related_pin_transition": clock_slew, "constrained_pin_transition": data[offset + column],
                            "input_net_transition": clock_slew, "total_output_net_capacitance": LOAD}
        return result

    report = {"periods": periods, "uncertainty": uncertainty, "latency": latency, "groups": [], "missing": [],
              "budget_mismatch": []}
    for name, clock, budget, patterns in GROUPS:
        period = periods[clock]
        ports = sorted({pin for corner in models for pin in models[corner]["pins"]
                        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)})
        inputs = [pin for pin in ports if models["slow"]["pins"].get(pin, {}).get("direction") == "input"]
        outputs = [pin for pin in ports if models["slow"]["pins"].get(pin, {}).get("direction") == "output"]
        for pin in inputs + outputs:
            kind = "input" if pin in inputs else "output"
            for side in ("max", "min"):
                found = delays.get((pin, kind, side))
                if found is None:
                    report["budget_mismatch"].append(f"{pin}: no {kind} delay -{side} in the constraints")
                    continue
                expected = budget if side == "max" else 0.0
                if abs(found[0] - expected) > 0.01 or found[1] != clock:
                    report["budget_mismatch"].append(f"{pin}: {kind} delay -{side} {found[0]} on {found[1]}, notes give {expected} on {clock}")

        def external(pin, kind, side):
            found = delays.get((pin, kind, side))
            return found[0] if found else (budget if side == "max" else 0.0)

        checks = [
            # label, corner, pins, arc types, table kinds, pick, late, bound
            ("input setup", "slow", inputs, {"setup_rising", "setup_falling"}, max, True),
            ("input hold", "fast", inputs, {"hold_rising", "hold_falling"}, max, False),
            ("clock-to-output", "slow", outputs, {"rising_edge", "falling_edge"}, max, True),
            ("min clock-to-output", "fast", outputs, {"rising_edge", "falling_edge"}, min, False),
        ]
        rows = []
        for label, corner, pins, types, pick, late in checks:
            lat = latency[corner][clock]
            if not pins:
                rows.append({"check": label, "corner": corner, "latency": lat, "arcs": None})
                continue
            worst_entry = None
            worst_point = None
            missing = []
            for pin in pins:
                arcs = [arc for arc in models[corner]["pins"][pin]["arcs"]
                        if arc["type"] in types and arc["related"] == clock]
                if label.startswith("min"):
                    arcs = [arc for arc in arcs if arc["early"]] or arcs
                elif label == "clock-to-output":
                    arcs = [arc for arc in arcs if not arc["early"]] or arcs
                if not arcs:
                    missing.append(pin)
                    continue
                kinds = ("rise_constraint", "fall_constraint") if "setup" in label or "hold" in label \
                    else ("cell_rise", "cell_fall")
                here = point(corner, pin, clock, late)
                for arc in arcs:
                    values = arc_values(arc, kinds, here, pick)
                    if values is None:
                        continue
                    entry, at_point = values
                    if worst_entry is None or worse(entry, worst_entry[0], pick):
                        worst_entry = (entry, pin)
                    if worst_point is None or worse(at_point, worst_point[0], pick):
                        worst_point = (at_point, pin)
            if missing:
                report["missing"].append({"group": name, "check": label, "corner": corner, "ports": missing})
            if worst_point is None:
                rows.append({"check": label, "corner": corner, "latency": lat, "arcs": 0})
                continue
            side = "setup" if label in ("input setup", "clock-to-output") else "hold"
            allowance = uncertainty.get(f"{clock} {side}", 0.0)
            # Bounds, counted from the clock port edge at time 0
            pin = worst_point[1]
            if label == "input setup":
                delay = external(pin, "input", "max")
                bound = period - lat - delay
                margin = lambda arc: bound - arc
                rule = f"setup <= T - L - d_max = {period:.1f} - {lat:.1f} - {delay:.1f}"
            elif label == "input hold":
                delay = external(pin, "input", "min")
                bound = lat + delay
                margin = lambda arc: bound - arc
                rule = f"hold <= L + d_min = {lat:.1f} + {delay:.1f}"
            elif label == "clock-to-output":
                delay = external(pin, "output", "max")
                bound = period + lat - delay
                margin = lambda arc: bound - arc
                rule = f"c2q <= T + L - d_max = {period:.1f} + {lat:.1f} - {delay:.1f}"
            else:
                delay = external(pin, "output", "min")
                bound = lat - delay
                margin = lambda arc: arc - bound
                rule = f"c2q_min >= L - d_min = {lat:.1f} - {delay:.1f}"
            rows.append({
                "check": label, "corner": corner, "latency": lat, "arcs": len(pins) - len(missing),
                "point_value": worst_point[0], "point_port": worst_point[1],
                "entry_value": worst_entry[0], "entry_port": worst_entry[1],
                "bound": bound, "rule": rule,
                "point_margin": margin(worst_point[0]), "entry_margin": margin(worst_entry[0]),
                "uncertainty": allowance,
            })
            print(f"liberty: {name} {label} ({corner}): worst at the constraints' slews {worst_point[0]:.1f} ps on "
                  f"{worst_point[1]}, worst entry {worst_entry[0]:.1f} ps on {worst_entry[1]}, bound {bound:.1f} ps, "
                  f"margin {margin(worst_point[0]):.1f} ps", flush=True)
        report["groups"].append({"group": name, "clock": clock, "budget": budget, "period": period,
                                 "inputs": len(inputs), "outputs": len(outputs), "rows": rows})

    # Clock tree arcs of the models, for comparison with the measured mean
    for corner, model in models.items():
        for clock in ("clk", "hclk"):
            for arc in model["pins"].get(clock, {}).get("arcs", []):
                if arc["type"] in ("max_clock_tree_path", "min_clock_tree_path"):
                    table = arc["tables"].get("cell_rise")
                    if table is None:
                        continue
                    slew = slews[corner][clock][0]
                    value = table.at({"input_net_transition": slew, "total_output_net_capacitance": LOAD,
                                      "related_pin_transition": slew})
                    report.setdefault("tree", []).append([corner, clock, arc["type"], value])
    # Arcs on the asynchronous inputs, which the constraints bound from the pin instead
    report["asynchronous"] = []
    for port in ("rst_n", "hrst_n", "tst_mbist_start"):
        for corner, model in models.items():
            for arc in model["pins"].get(port, {}).get("arcs", []):
                entries = [value for table in arc["tables"].values() for value in table.entries()]
                if entries:
                    report["asynchronous"].append([port, corner, arc["type"], arc["related"], min(entries), max(entries)])
    report["agreement"] = agreement(models, all_facts, periods, uncertainty, point)
    report["area"] = {corner: model["area"] for corner, model in models.items()}
    report["written_by"] = str(Path(__file__).resolve())
    Path(args.json).write_text(json.dumps(report, indent=1))
    print(f"liberty: results in {args.json}", flush=True)


if __name__ == "__main__":
    main()
