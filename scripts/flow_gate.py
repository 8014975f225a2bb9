#!/usr/bin/env python3
# Flow gate of a routed stage

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

PREFIX = "flow_gate_"
MODES = ("func", "mbist")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")

TIMING = re.compile(r"timing: (\S+) (\S+) (\S+) setup wns (\S+) tns (\S+), hold wns (\S+) tns (\S+)")
ROW_KEY = re.compile(PREFIX + r"(\w+?)_(?:(?:setup|hold)_(?:func|mbist)_(?:slow|fast)|drc)")
BOX = re.compile(r"bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)")

# Slack of a mode and corner without a timed path comes out as the timer's infinity (1e30), so any figure
# this far from zero means nothing was timed there.
UNTIMED_PS = 1.0e6


class Gate:
    def __init__(self, stage):
        self.stage = stage
        self.passed = 0
        self.failed = 0

    def key(self, *parts):
        return PREFIX + "_".join((self.stage,) + parts)

    def result(self, good, key, message):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if good else 'FAIL'} {key}: {message}", flush=True)


def progress(message):
    print(f"flow_gate: {message}", flush=True)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def read_pending(path, gate):
    # Key, then the reason; keys with a colon belong to the sign-off command
    rows = {}
    items = {gate.key(check, mode, corner) for check in CHECKS for mode in MODES for corner in CORNERS}
    items.add(gate.key("drc"))
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        gate.result(False, gate.key("pending"), f"cannot read {path} ({error.strerror})")
        return rows
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        key = fields[0]
        if ":" in key or not key.startswith(PREFIX):
            continue
        where = f"{path}:{number}"
        shape = ROW_KEY.fullmatch(key)
        if shape is None:
            gate.result(False, key, f"{where}: the row names no item of the flow gate")
            continue
        if shape.group(1) != gate.stage:
            continue
        if key not in items:
            gate.result(False, key, f"{where}: the row names no item of stage {gate.stage}")
        elif len(fields) < 2:
            gate.result(False, key, f"{where}: the row gives no reason")
        elif key in rows:
            gate.result(False, key, f"{where}: the row repeats line {rows[key][0]}")
        else:
            rows[key] = (number, fields[1])
    return rows


def judge(gate, key, missed, figures, pending, pending_path):
    # A miss passes only under its own row, and a row over an item that passes is stale
    if key in pending:
        number, reason = pending[key]
        if missed:
            gate.result(True, key, f"{figures}, open under {pending_path}:{number} ({reason})")
        else:
            gate.result(False, key, f"{figures}, but nothing fails under its row at {pending_path}:{number}: "
                        "remove the row")
    else:
        gate.result(not missed, key, figures)


def check_finished(gate, log_path):
    # A finished stage has saved its database, after the router wrote its DRC report
    saved = re.compile(r"flow: saved (?:\S*/)?" + re.escape(gate.stage) + r"\.odb")
    key = gate.key("finished")
    try:
        lines = Path(log_path).read_text(errors="replace").splitlines()
    except OSError as error:
        gate.result(False, key, f"cannot read the stage log {log_path} ({error.strerror})")
        return
    found = [number for number, line in enumerate(lines, 1) if saved.fullmatch(line.strip())]
    if found:
        gate.result(True, key, f"{log_path}:{found[-1]} saves the stage's database")
    else:
        gate.result(False, key, f"{log_path} never saves {gate.stage}.odb, so the stage did not finish")


def read_slack(text):
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


def check_timing(gate, path, pending, pending_path):
    # One line for each mode and corner, all of this stage
    found = {}
    problem = None
    progress(f"reading {path}")
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        lines = []
        problem = f"cannot read the timing report {path} ({error.strerror})"
    for number, line in enumerate(lines, 1):
        if not line.startswith("timing:"):
            continue
        where = f"{path}:{number}"
        match = TIMING.fullmatch(line.strip())
        if match is None:
            gate.result(False, gate.key("timing"), f"{where}: cannot read '{line.strip()}'")
            continue
        label, mode, corner = match.group(1, 2, 3)
        if label != gate.stage or mode not in MODES or corner not in CORNERS:
            gate.result(False, gate.key("timing"), f"{where}: '{label} {mode} {corner}' is no mode and corner "
                        f"of stage {gate.stage}")
            continue
        try:
            figures = [read_slack(text) for text in match.group(4, 5, 6, 7)]
        except ValueError:
            gate.result(False, gate.key("timing"), f"{where}: cannot read the figures of '{line.strip()}'")
            continue
        texts = match.group(4, 6)
        found.setdefault((mode, corner), []).append((number, figures, texts))

    # Setup and hold of each mode and corner
    for mode in MODES:
        for corner in CORNERS:
            entries = found.get((mode, corner), [])
            for index, check in enumerate(CHECKS):
                key = gate.key(check, mode, corner)
                if problem:
                    gate.result(False, key, problem)
                    continue
                if not entries:
                    gate.result(False, key, f"{path} has no timing line for {gate.stage} {mode} {corner}")
                    continue
                if len(entries) > 1:
                    numbers = " and ".join(str(entry[0]) for entry in entries)
                    gate.result(False, key, f"{path} has {len(entries)} lines for {mode} {corner} (lines {numbers})")
                    continue
                number, figures, texts = entries[0]
                wns, tns = figures[2 * index], figures[2 * index + 1]
                if abs(wns) >= UNTIMED_PS:
                    gate.result(False, key, f"{path}:{number}: no path was timed ({check} wns {texts[index]})")
                    continue
                # A slack printed as -0.0 was negative before rounding
                missed = texts[index].startswith("-")
                judge(gate, key, missed, f"{check} wns {wns:+.1f} ps, tns {tns:.1f} ps ({mode}, {corner} corner)",
                      pending, pending_path)


def check_drc(gate, path, pending, pending_path):
    # The router's report: a violation type line, then its source, comment and box lines
    key = gate.key("drc")
    progress(f"reading {path}")
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        gate.result(False, key, f"cannot read the router's DRC report {path} ({error.strerror})")
        return
    violations = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if line.startswith("violation type:"):
            violations.append({"type": line.split(":", 1)[1].strip(), "line": number, "box": None})
            continue
        if violations and line[:1].isspace():
            box = BOX.fullmatch(text)
            if box and violations[-1]["box"] is None:
                violations[-1]["box"] = box.groups()
                continue
            if text.startswith(("srcs:", "comment:")):
                continue
        gate.result(False, key, f"{path}:{number}: cannot read '{text}'")
        return
    unboxed = [violation["line"] for violation in violations if violation["box"] is None]
    if unboxed:
        gate.result(False, key, f"{path}:{unboxed[0]}: the violation has no box line")
        return
    if not violations:
        judge(gate, key, False, f"0 router DRC violations in {path}", pending, pending_path)
        return
    kinds = Counter(f"{violation['type']} on {violation['box'][4]}" for violation in violations)
    for violation in violations[:5]:
        x0, y0, x1, y1, layer = violation["box"]
        progress(f"{path}:{violation['line']}: {violation['type']} at ({x0}, {y0}) - ({x1}, {y1}) on {layer}")
    summary = ", ".join(f"{number} {kind}" for kind, number in kinds.most_common())
    judge(gate, key, True, f"{count(len(violations), 'router DRC violation')} in {path} ({summary})", pending,
          pending_path)


def main():
    parser = argparse.ArgumentParser(description="Slack and router DRC of a routed stage against signoff/pending")
    parser.add_argument("stage", help="stage name, such as 6_route or 6_final")
    parser.add_argument("--flow", default=os.environ.get("FLOW_DIR", "build/flow"), help="flow folder")
    parser.add_argument("--timing", help="timing report (default FLOW/reports/STAGE_timing.txt)")
    parser.add_argument("--drc", help="router DRC report (default FLOW/reports/STAGE_drc.rpt)")
    parser.add_argument("--log", help="stage log (default FLOW/logs/STAGE.log)")
    parser.add_argument("--pending", default="signoff/pending", help="open items")
    arguments = parser.parse_args()
    stage = arguments.stage
    flow = Path(arguments.flow)
    timing = arguments.timing or flow / "reports" / f"{stage}_timing.txt"
    drc = arguments.drc or flow / "reports" / f"{stage}_drc.rpt"
    log = arguments.log or flow / "logs" / f"{stage}.log"
    gate = Gate(stage)

    progress(f"stage {stage}, log {log}, pending list {arguments.pending}")
    pending = read_pending(arguments.pending, gate)
    progress(f"{count(len(pending), 'row')} of stage {stage} in {arguments.pending}")

    # Stage, timing and routing
    progress(f"reading {log}")
    check_finished(gate, log)
    check_timing(gate, timing, pending, arguments.pending)
    check_drc(gate, drc, pending, arguments.pending)

    progress(f"{stage}: {count(gate.passed, 'item')} passed, {gate.failed} failed")
    sys.exit(1 if gate.failed else 0)


if __name__ == "__main__":
    main()
