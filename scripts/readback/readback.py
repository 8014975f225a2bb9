#!/usr/bin/env python3
# Vidalia-RCU hand-off view read-back

import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")
READS = ("timing", "liberty", "lef", "scan", "gds")
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
REQUIRED = {
    "timing": ["vidalia_rcu.v", "vidalia_rcu_slow.spef", "vidalia_rcu_fast.spef", "vidalia_rcu_func.sdc",
               "vidalia_rcu_shift.sdc", "vidalia_rcu_mbist.sdc"],
    "liberty": ["vidalia_rcu.v", "vidalia_rcu_slow.spef", "vidalia_rcu_fast.spef", "vidalia_rcu_func.sdc",
                "vidalia_rcu_slow.lib", "vidalia_rcu_fast.lib"],
    "lef": ["vidalia_rcu.lef", "pins/west.txt", "pins/east.txt", "pins/south.txt"],
    "scan": ["vidalia_rcu.scan_chains", "vidalia_rcu.v"],
    "gds": ["vidalia_rcu.gds", "vidalia_rcu.lef"],
}
CHAINS = 24
SRAM_EXPECTED = 28


def say(text):
    print(f"readback: {text}", flush=True)


def group_rss(leader):
    # Resident memory of every process in the session's group, in kB
    total = 0
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            if int(fields[2]) != leader:
                continue
            for line in (entry / "status").read_text().splitlines():
                if line.startswith("VmRSS:"):
                    total += int(line.split()[1])
        except (OSError, IndexError, ValueError):
            continue
    return total


REUSE = False


def run_session(name, command, log_path, env=None, cwd=None, limit_gb=6.0, timeout=3600, finished=None):
    # Run one tool session in a group of its own, watching its memory
    # Start every tool in a fresh session of its own, to read the views the way an integrator does.
    if REUSE and finished and Path(log_path).is_file() and finished in Path(log_path).read_text(errors="replace"):
        say(f"{name}: reusing {log_path}")
        return {"name": name, "status": 0, "seconds": 0.0, "peak_gb": 0.0, "reused": True}
    say(f"{name}: {' '.join(str(part) for part in command)}")
    started = time.time()
    peak = 0
    over = False
    timed_out = False
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen([str(part) for part in command], stdout=log, stderr=subprocess.STDOUT,
                                       env=env, cwd=cwd, start_new_session=True)
        except OSError as error:
            log.write(f"cannot start: {error}\n")
            return {"name": name, "status": None, "seconds": 0.0, "peak_gb": 0.0, "error": str(error)}
        status = None
        while status is None:
            pid, raw, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                status = os.waitstatus_to_exitcode(raw)
                peak = max(peak, usage.ru_maxrss)
                break
            peak = max(peak, group_rss(process.pid))
            if peak > limit_gb * 1024 * 1024:
                over = True
            if time.time() - started > timeout:
                timed_out = True
            if over or timed_out:
                os.killpg(process.pid, signal.SIGTERM)
                time.sleep(5)
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            time.sleep(0.5)
        process.returncode = status
    seconds = time.time() - started
    result = {"name": name, "status": status, "seconds": seconds, "peak_gb": peak / 1024 / 1024}
    if over:
        result["error"] = f"stopped above {limit_gb} GB: the session would need more"
    elif timed_out:
        result["error"] = f"stopped after {timeout} s"
    elif status != 0:
        result["error"] = f"exit status {status}, see {log_path}"
    say(f"{name}: {'done' if 'error' not in result else result['error']} in {seconds:.0f} s, peak {result['peak_gb']:.2f} GB")
    return result


def read_facts(path):
    facts = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        facts.setdefault(fields[0], []).append(fields[1:])
    return facts


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Constraints

def constraint_facts(path, scale):
    # Clocks, uncertainties, derates and case values; scale turns the file's time unit into ps
    text = Path(path).read_text()
    facts = {"clocks": {}, "uncertainty": {}, "derates": set(), "case": {}, "input_delays": 0, "output_delays": 0,
             "exceptions": {}}
    for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text):
        facts["clocks"][name] = round(float(period) * scale, 3)
    for side, value, clock in re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\w+)", text):
        facts["uncertainty"][f"{clock} {side}"] = round(float(value) * scale, 3)
    for line in re.findall(r"^set_timing_derate .*$", text, re.M):
        words = line.split()
        value = next(word for word in words[1:] if re.fullmatch(r"[\d.]+", word))
        rest = " ".join(word for word in words[1:] if word != value)
        facts["derates"].add(f"{rest} {float(value):.3f}")
    for value, port in re.findall(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]", text, re.M):
        facts["case"][port] = value
    facts["input_delays"] = len(re.findall(r"^set_input_delay ", text, re.M))
    facts["output_delays"] = len(re.findall(r"^set_output_delay ", text, re.M))
    for command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups",
                    "set_disable_timing"):
        facts["exceptions"][command] = len(re.findall(rf"^{command}\b", text, re.M))
    return facts


def compare_constraints(written, signoff):
    differences = []
    for key in ("clocks", "uncertainty", "case", "exceptions"):
        for name in sorted(set(written[key]) | set(signoff[key])):
            ours = written[key].get(name)
            theirs = signoff[key].get(name)
            if ours != theirs:
                differences.append(f"{key} {name}: written {ours}, sign-off {theirs}")
    for line in sorted(signoff["derates"] - written["derates"]):
        differences.append(f"derate the written SDC lacks: set_timing_derate {line}")
    for line in sorted(written["derates"] - signoff["derates"]):
        differences.append(f"derate the sign-off lacks: set_timing_derate {line}")
    for key in ("input_delays", "output_delays"):
        if written[key] != signoff[key]:
            differences.append(f"{key}: written {written[key]}, sign-off {signoff[key]}")
    return differences


def signoff_paths(report_path):
    # Worst slack in ps of each launch and capture clock pair in a sign-off path report
    worst = {}
    text = Path(report_path).read_text()
    for block in text.split("Startpoint: ")[1:]:
        clocks = re.findall(r"clocked by (\w+)", block[:600])
        slack = re.search(r"([-\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if len(clocks) < 2 or not slack:
            continue
        pair = (clocks[0], clocks[1])
        value = float(slack.group(1)) * 1000
        worst[pair] = min(value, worst.get(pair, value))
    return worst


def signoff_from(tsv_path, port):
    # Worst setup slack in ps of the paths that start at a port, from the sign-off's slack records
    worst = None
    for line in Path(tsv_path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[-1] == port:
            value = float(fields[4]) * 1000
            worst = value if worst is None else min(worst, value)
    return worst


def signoff_worst(tsv_path, side):
    for line in Path(tsv_path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and fields[1] == side:
            return float(fields[2]) * 1000
    return None


# Read 1: timing of the netlist with each corner's parasitics and each mode's constraints

def read_timing(args, out, env, sessions, modes, corners):
    result = {"sessions": {}, "misses": [], "notes": [], "constraints": {}}
    if not args.signoff or not (args.signoff / "timing").is_dir():
        result["misses"].append(f"no sign-off run to compare with: {args.signoff} has no timing folder")
        return result
    for mode in modes:
        for corner in corners:
            tag = f"{mode}_{corner}"
            session_env = dict(env, READBACK_VIEWS=str(args.views), READBACK_CORNER=corner, READBACK_MODE=mode,
                               READBACK_OUT=str(out))
            run = run_session(f"timing {tag}", ["sta", "-no_init", "-threads", str(args.threads), "-exit",
                                                HERE / "timing.tcl"], out / f"timing_{tag}.log", env=session_env,
                              limit_gb=args.memory_gb, finished="timing: done")
            sessions.append(run)
            facts_path = out / f"timing_{tag}.tsv"
            log_text = (out / f"timing_{tag}.log").read_text(errors="replace")
            if "error" in run or not facts_path.is_file() or "timing: done" not in log_text:
                result["misses"].append(f"{tag}: session failed ({run.get('error', 'it did not finish')})")
                continue
            facts = read_facts(facts_path)
            paths = {}
            for row in facts.get("path", []):
                if row[2] == "none":
                    paths[(row[0], row[1])] = None
                else:
                    paths[(row[0], row[1])] = {"slack": float(row[2]), "launch": row[3], "capture": row[4],
                                               "start": row[5], "end": row[6]}
            if ("all", "setup") not in paths or ("all", "hold") not in paths:
                result["misses"].append(f"{tag}: the session reported no worst slack")
                continue
            clocks = {row[0]: float(row[1]) for row in facts.get("clock", [])}
            result["sessions"][tag] = {"paths": paths, "clocks": clocks,
                                       "ports": {row[0]: (int(row[1]), int(row[2])) for row in facts.get("ports", [])},
                                       "feedthrough": facts.get("feedthrough", [["?"]])[0][0] if "feedthrough" in facts else "path"}
            report = (out / f"timing_{tag}.rpt").read_text() if (out / f"timing_{tag}.rpt").is_file() else ""
            unconstrained = re.search(r"There are (\d+) unconstrained endpoints\.\n((?:  .*\n)*)", report)
            if unconstrained:
                ends = unconstrained.group(2).split()
                result["sessions"][tag]["unconstrained"] = ends
            without = re.search(r"There are (\d+) input ports missing set_input_delay\.\n((?:  .*\n)*)", report)
            if without:
                result["sessions"][tag]["no_input_delay"] = without.group(2).split()

    # Compare each mode's written constraints with the sign-off's
    for mode in modes:
        written_path = args.views / f"vidalia_rcu_{mode}.sdc"
        if not written_path.is_file():
            result["misses"].append(f"cannot read {written_path}")
            continue
        written = constraint_facts(written_path, 1.0)
        entry = {"derates": sorted(written["derates"])}
        if args.signoff:
            for corner in corners:
                effective = args.signoff / "timing" / mode / SIGNOFF_CORNER[corner] / "effective.sdc"
                if effective.is_file():
                    entry[f"differences_{corner}"] = compare_constraints(written, constraint_facts(effective, 1000.0))
                else:
                    entry[f"differences_{corner}"] = [f"cannot read {effective}"]
                for difference in entry[f"differences_{corner}"]:
                    result["misses"].append(f"{mode} constraints against the sign-off's {SIGNOFF_CORNER[corner]}: {difference}")
        if not written["derates"]:
            result["misses"].append(f"{mode}: the written SDC sets no derate")
        result["constraints"][mode] = entry

    # Judge slack and compare with the sign-off run: worst setup and hold of each mode at each corner
    result["compare"] = {}
    for mode in modes:
        slow = result["sessions"].get(f"{mode}_slow")
        fast = result["sessions"].get(f"{mode}_fast")
        period = (slow or fast or {}).get("clocks", {}).get("clk")
        tolerance = 0.02 * period if period else None
        rows = []
        candidates = []
        for corner in corners:
            session = result.get("sessions", {}).get(f"{mode}_{corner}")
            candidates += [
                (corner, "setup, worst", session, ("all", "setup"), "setup"),
                (corner, "hold, worst", session, ("all", "hold"), "hold"),
            ]
            if corner == "slow":
                candidates += [
                    (corner, "setup, clk only", session, ("clk_to_clk", "setup"), ("clk", "clk")),
                    (corner, "setup, hclk to clk", session, ("hclk_to_clk", "setup"), ("hclk", "clk")),
                    (corner, "setup, clk to hclk", session, ("clk_to_hclk", "setup"), ("clk", "hclk")),
                ]
        for corner, label, session, key, which in candidates:
            signoff_corner = SIGNOFF_CORNER[corner]
            if session is None:
                rows.append({"corner": corner, "label": label, "ours": None})
                continue
            found = session["paths"].get(key)
            ours = found["slack"] if found else None
            theirs = None
            folder = args.signoff / "timing" / mode / signoff_corner
            if which in ("setup", "hold"):
                if not (folder / "sta.tsv").is_file():
                    result["misses"].append(f"cannot read {folder / 'sta.tsv'}")
                else:
                    theirs = signoff_worst(folder / "sta.tsv", "max" if which == "setup" else "min")
                    if theirs is None:
                        result["misses"].append(f"{folder / 'sta.tsv'} gives no worst {'max' if which == 'setup' else 'min'} slack")
            elif (folder / "setup.rpt").is_file():
                theirs = signoff_paths(folder / "setup.rpt").get(which)
            row = {"corner": corner, "label": label, "ours": ours, "path": found, "signoff": theirs,
                   "tolerance": tolerance}
            if ours is not None and theirs is not None and tolerance is not None:
                row["delta"] = ours - theirs
                row["agrees"] = abs(ours - theirs) <= tolerance
            rows.append(row)
            judged = label in ("setup, worst", "hold, worst")
            if judged and ours is None:
                result["misses"].append(f"{mode} {corner}: no {label} slack")
            if judged and ours is not None and ours < 0:
                result["misses"].append(f"{mode} {corner}: {label} slack {ours:.1f} ps")
            if row.get("agrees") is False and judged:
                result["misses"].append(f"{mode} {corner}: {label} {ours:.1f} ps differs from the sign-off's "
                                        f"{theirs:.1f} ps by more than {tolerance:.1f} ps")
        result["compare"][mode] = rows

        # Bounds from the asynchronous inputs, at slow
        bounds = []
        for port in ("rst_n", "hrst_n", "tst_mbist_start"):
            found = slow["paths"].get((f"async_{port}", "setup")) if slow else None
            theirs = None
            folder = args.signoff / "timing" / mode / "SS" if args.signoff else None
            if folder and (folder / "sta.tsv").is_file():
                theirs = signoff_from(folder / "sta.tsv", port)
            bounds.append({"port": port, "path": found, "signoff": theirs})
            if slow and found is None:
                result["misses"].append(f"{mode}: no path from {port} is timed")
            elif found and found["slack"] < 0:
                result["misses"].append(f"{mode}: the bound from {port} fails by {-found['slack']:.1f} ps")
        result.setdefault("bounds", {})[mode] = bounds
    return result


# Read 2: port arcs of the timing models against the budgets

def read_liberty(args, out, env, sessions, corners):
    result = {"misses": []}
    for corner in CORNERS:
        session_env = dict(env, READBACK_VIEWS=str(args.views), READBACK_CORNER=corner, READBACK_OUT=str(out))
        run = run_session(f"latency {corner}", ["sta", "-no_init", "-threads", str(args.threads), "-exit",
                                                HERE / "latency.tcl"], out / f"latency_{corner}.log", env=session_env,
                          limit_gb=args.memory_gb, finished="latency: done")
        sessions.append(run)
        if "error" in run or "latency: done" not in (out / f"latency_{corner}.log").read_text(errors="replace"):
            result["misses"].append(f"latency {corner}: {run.get('error', 'the session did not finish')}")
    if result["misses"]:
        return result
    run = run_session("liberty", [sys.executable, HERE / "liberty_ports.py",
                                  "--slow", args.views / "vidalia_rcu_slow.lib",
                                  "--fast", args.views / "vidalia_rcu_fast.lib",
                                  "--sdc", args.views / "vidalia_rcu_func.sdc",
                                  "--latency-slow", out / "latency_slow.tsv", "--latency-fast", out / "latency_fast.tsv",
                                  "--json", out / "liberty.json"], out / "liberty.log", limit_gb=args.memory_gb)
    sessions.append(run)
    if "error" in run:
        result["misses"].append(f"liberty: {run['error']}")
        return result
    report = json.loads((out / "liberty.json").read_text())
    result["report"] = report
    result["latency"] = {corner: read_facts(out / f"latency_{corner}.tsv") for corner in CORNERS}
    for group in report["groups"]:
        for row in group["rows"]:
            if row["arcs"] is None:
                continue
            if not row["arcs"]:
                result["misses"].append(f"{group['group']} {row['check']}: no arc in the {row['corner']} model")
            elif row["point_margin"] < 0:
                result["misses"].append(f"{group['group']} {row['check']} ({row['corner']}): {row['point_value']:.1f} ps "
                                        f"on {row['point_port']} leaves the budget by {-row['point_margin']:.1f} ps")
    for line in report["budget_mismatch"]:
        result["misses"].append(f"constraints: {line}")
    for row in report["agreement"]:
        where = f"{row['group']} {row['check']} in the {row['corner']} model"
        if row["model"] is None and row["netlist"] is None:
            continue
        if row["model"] is None or row["netlist"] is None:
            result["misses"].append(f"{where}: {'no model arc' if row['model'] is None else 'no netlist timing'} to compare")
        elif abs(row["model"][0] - row["netlist"][0]) > row["tolerance"]:
            result["misses"].append(f"{where}: {row['model'][0]:.1f} ps against the netlist's {row['netlist'][0]:.1f} ps, "
                                    f"{row['model'][0] - row['netlist'][0]:+.1f} ps, outside {row['tolerance']:.1f} ps")
    return result


# Read 3: abstract pins against the pin orders

def read_lef(args, out, sessions):
    run = run_session("lef", [sys.executable, HERE / "lef_pins.py", "--lef", args.views / "vidalia_rcu.lef",
                              "--pins", args.views / "pins", "--json", out / "lef.json"], out / "lef.log",
                      limit_gb=args.memory_gb)
    sessions.append(run)
    if "error" in run:
        return {"misses": [f"lef: {run['error']}"]}
    report = json.loads((out / "lef.json").read_text())
    return {"report": report, "misses": list(report["misses"])}


# Read 4: scan chain definitions against the shift simulation

def read_chain_file(path):
    chains = {}
    declared = None
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chains":
            declared = int(words[1])
        elif words[0] == "chain" and len(words) == 7:
            current = int(words[1])
            chains[current] = {"in": words[2], "out": words[3], "length": int(words[4]), "cells": int(words[5]),
                               "polarity": words[6], "flops": 0, "lockups": 0, "positions": []}
        elif words[0] == "cell" and len(words) == 10:
            chain = chains.get(int(words[1]))
            if chain is None:
                raise ValueError(f"{path}:{number}: cell of chain {words[1]} before its chain record")
            chain["flops" if words[4] == "flop" else "lockups"] += 1
            chain["positions"].append(int(words[2]))
        elif words[0] in ("design", "scan_enable", "test_mode", "shift_clock"):
            continue
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line[:80]}'")
    return declared, chains


def read_scan(args, out, sessions):
    result = {"misses": []}
    chain_path = args.views / "vidalia_rcu.scan_chains"
    say(f"scan: reading {chain_path}")
    started = time.time()
    try:
        declared, chains = read_chain_file(chain_path)
    except (OSError, ValueError) as error:
        return {"misses": [f"scan chain file: {error}"]}
    result["declared"] = declared
    result["chains"] = {number: {key: chain[key] for key in ("in", "out", "length", "cells", "polarity", "flops", "lockups")}
                        for number, chain in chains.items()}
    sessions.append({"name": "scan chain file", "status": 0, "seconds": time.time() - started, "peak_gb": 0.0})
    if declared != CHAINS or sorted(chains) != list(range(CHAINS)):
        result["misses"].append(f"the file declares {declared} chains and defines {len(chains)}, not {CHAINS}")
    for number, chain in sorted(chains.items()):
        if chain["flops"] != chain["length"] or chain["flops"] + chain["lockups"] != chain["cells"]:
            result["misses"].append(f"chain {number}: LENGTH {chain['length']} and CELLS {chain['cells']}, but "
                                    f"{chain['flops']} flop and {chain['lockups']} lockup records")
        if chain["positions"] != list(range(len(chain["positions"]))):
            result["misses"].append(f"chain {number}: cell positions are not 0 to {len(chain['positions']) - 1} in order")
        if chain["in"] != f"tst_si[{number}]" or chain["out"] != f"tst_so[{number}]":
            result["misses"].append(f"chain {number} runs from {chain['in']} to {chain['out']}")

    # Run the shift simulation on the flow's netlist and chain list
    runner = args.repo / "scripts/scan_shift/run.py"
    netlist = args.flow / "6_final.v"
    flow_chains = args.flow / "scan_chains.txt"
    for path in (runner, netlist, flow_chains):
        if not path.is_file():
            result["misses"].append(f"cannot read {path}")
    if result["misses"] and not runner.is_file():
        return result
    view_netlist = args.views / "vidalia_rcu.v"
    if netlist.is_file() and view_netlist.is_file():
        result["same_netlist"] = sha256(netlist) == sha256(view_netlist)
        if not result["same_netlist"]:
            result["misses"].append(f"the simulated netlist {netlist} differs from the view {view_netlist}")
    work = out / "scan_shift"
    session_env = dict(os.environ, SCAN_NETLIST=str(netlist), SCAN_CHAINS=str(flow_chains), SCAN_WORK=str(work))
    run = run_session("scan shift simulation", [sys.executable, runner], out / "scan_shift.log", env=session_env,
                      cwd=args.repo, limit_gb=args.memory_gb, timeout=args.scan_timeout)
    sessions.append(run)
    text = (out / "scan_shift.log").read_text()
    simulated = {int(chain): int(length) for chain, length in
                 re.findall(r"^PASS chain (\d+): tst_si\[\d+\] to tst_so\[\d+\], (\d+) flops", text, re.M)}
    failed = re.findall(r"^FAIL chain (\d+):.*$", text, re.M)
    listed = {int(chain): int(length) for chain, length in
              re.findall(r"^scan_shift: chain (\d+): (\d+) flops", text, re.M)}
    result["simulated"] = simulated
    result["listed"] = listed
    result["passed"] = "PASS scan_shift:" in text
    if "error" in run:
        result["misses"].append(f"scan shift simulation: {run['error']}")
    if failed:
        result["misses"].append(f"the simulation failed chains {', '.join(failed)}")
    for number in range(CHAINS):
        ours = chains.get(number, {}).get("length")
        theirs = simulated.get(number)
        if theirs is None:
            result["misses"].append(f"chain {number}: the simulation reports no length")
        elif ours != theirs:
            result["misses"].append(f"chain {number}: {ours} flops in the view, {theirs} in the simulation")
    return result


# Read 5: GDS top cell and SRAM cells

def read_gds(args, out, sessions):
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
    run = run_session("gds", [python, HERE / "gds_cells.py", "--gds", args.views / "vidalia_rcu.gds",
                              "--json", out / "gds.json"], out / "gds.log", limit_gb=args.memory_gb)
    sessions.append(run)
    if "error" in run:
        return {"misses": [f"gds: {run['error']}"]}
    report = json.loads((out / "gds.json").read_text())
    misses = []
    if report["top"] != "vidalia_rcu":
        misses.append(f"the top cell is {report['top']}, not vidalia_rcu")
    if report["sram_instances"] != SRAM_EXPECTED:
        misses.append(f"{report['sram_instances']} SRAM instances, not {SRAM_EXPECTED}")
    die = None
    definition = args.flow / "6_final.def"
    try:
        with open(definition) as source:
            units = None
            for line in source:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if found and units:
                    x1, y1, x2, y2 = (int(value) / units for value in found.groups())
                    die = (x2 - x1, y2 - y1)
                    break
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        misses.append(f"cannot read {definition}: {error}")
    box = report["bbox"]
    size = (box[2] - box[0], box[3] - box[1])
    report["die"] = die
    if die is None:
        misses.append(f"{definition} gives no DIEAREA")
    elif abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        misses.append(f"the GDS is {size[0]:.3f} x {size[1]:.3f} um, the final layout's die {die[0]:.3f} x {die[1]:.3f} um")
    for name, entry in report["srams"].items():
        if not entry["present"]:
            misses.append(f"no cell {name}")
        elif not entry["empty"]:
            misses.append(f"{name} holds {entry['shapes']} shapes and {entry['children']} child cells")
    return {"report": report, "misses": misses}


# Summary

def fmt(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    line = "  ".join(f"{{:<{width}}}" for width in widths)
    text = [line.format(*headers), line.format(*["-" * width for width in widths])]
    text += [line.format(*[str(cell) for cell in row]) for row in rows]
    return "\n".join("    " + row.rstrip() for row in text)


def summary_timing(result, modes, corners):
    lines = []
    rows = []
    for mode in modes:
        for corner in corners:
            session = result.get("sessions", {}).get(f"{mode}_{corner}")
            if session is None:
                rows.append([mode, corner] + ["failed"] * 5)
                continue
            paths = session["paths"]
            rows.append([mode, corner] + [fmt((paths.get(key) or {}).get("slack")) for key in
                                          [("all", "setup"), ("all", "hold"), ("clk_to_clk", "setup"),
                                           ("clk_registers", "setup"), ("hclk_to_clk", "setup"), ("clk_to_hclk", "setup")]])
    lines.append("One sta process (OpenSTA) per mode and corner: the corner's kit Liberty and the typical SRAM views,")
    lines.append("vidalia_rcu.v, the mode's written SDC, then the corner's SPEF. Clocks are propagated as the SDC sets")
    lines.append("them. Recovery, removal and clock-gating checks are on, as in the sign-off. No constraint is added.")
    lines.append("")
    lines.append("Worst slack of each session, in ps (setup is judged at slow, hold at fast):")
    lines.append("")
    lines.append(table(["mode", "corner", "setup", "hold", "clk setup", "clk reg-reg", "hclk>clk", "clk>hclk"], rows))
    lines.append("")
    lines.append("Against the sign-off run, its sta.tsv worst slack and setup.rpt paths (tolerance 2% of the")
    lines.append("mode's clk period):")
    lines.append("")
    rows = []
    for mode, compare in result.get("compare", {}).items():
        for row in compare:
            verdict = "" if "agrees" not in row else ("within" if row["agrees"] else "OUTSIDE")
            theirs = fmt(row.get("signoff")) if row.get("signoff") is not None else "not reported"
            rows.append([mode, row["corner"], row["label"], fmt(row.get("ours")), theirs, fmt(row.get("delta")),
                         fmt(row.get("tolerance")), verdict])
    lines.append(table(["mode", "corner", "check", "read-back", "sign-off", "difference", "tolerance", ""], rows))
    lines.append("The slow corner is compared with the sign-off's SS reports and the fast corner with its FF")
    lines.append("reports; the sign-off's TT reports have no view SPEF to compare with. Worst setup and hold are")
    lines.append("judged; the rows by clock pair are shown only.")
    lines.append("")
    lines.append("Worst paths:")
    for mode in modes:
        for corner, key in (("slow", ("all", "setup")), ("slow", ("clk_to_clk", "setup")), ("slow", ("hclk_to_clk", "setup")),
                            ("slow", ("clk_to_hclk", "setup")), ("fast", ("all", "hold"))):
            session = result.get("sessions", {}).get(f"{mode}_{corner}")
            found = session and session["paths"].get(key)
            if found:
                lines.append(f"    {mode} {corner} {key[0]} {key[1]}: {found['slack']:.1f} ps, {found['start']} ({found['launch']}) "
                             f"to {found['end']} ({found['capture']})")
    lines.append("")
    lines.append("Port paths at slow (setup) and fast (hold), worst slack in ps against the written reference pins:")
    lines.append("")
    rows = []
    for group in ("retire", "log", "ras", "ahb", "test"):
        cells = [group]
        for corner, side in (("slow", "setup"), ("fast", "hold")):
            session = result.get("sessions", {}).get(f"func_{corner}")
            for direction in ("in", "out"):
                found = session and session["paths"].get((f"{group}_{direction}", side))
                cells.append(fmt(found["slack"]) if found else "-")
        rows.append(cells)
    lines.append(table(["group (func)", "in setup", "out setup", "in hold", "out hold"], rows))
    lines.append("")
    lines.append("Constraints as written:")
    for mode, entry in result.get("constraints", {}).items():
        lines.append(f"    {mode}: {len(entry['derates'])} set_timing_derate lines")
        for corner in corners:
            differences = entry.get(f"differences_{corner}")
            if differences is None:
                continue
            if differences:
                lines.append(f"    {mode} against the sign-off's {SIGNOFF_CORNER[corner]} constraints: " + "; ".join(differences))
            else:
                lines.append(f"    {mode} against the sign-off's {SIGNOFF_CORNER[corner]} constraints: same clocks, "
                             f"uncertainties, derates, case values, exception counts and port delay counts")
    lines.append("")
    lines.append("Bounds from the asynchronous inputs (set_max_delay from the pin), worst setup slack at slow in ps:")
    lines.append("")
    rows = []
    for mode, bounds in result.get("bounds", {}).items():
        for entry in bounds:
            found = entry["path"]
            rows.append([mode, entry["port"], fmt(found["slack"]) if found else "not timed",
                         found["end"] if found else "-", fmt(entry["signoff"]) if entry["signoff"] is not None else "n/a"])
    lines.append(table(["mode", "port", "read-back", "endpoint", "sign-off"], rows))
    lines.append("")
    lines.append("Unconstrained endpoints and inputs without an input delay (check_setup). check_setup counts the")
    lines.append("synchronizer first stages as unconstrained because their ports carry no input delay, though the")
    lines.append("bounds above time them:")
    for tag, session in result.get("sessions", {}).items():
        ends = sorted(session.get("unconstrained", []))
        inputs = sorted(session.get("no_input_delay", []))
        text = f"    {tag}: {len(ends)} unconstrained endpoints"
        if ends:
            text += f" ({', '.join(ends[:4])}{', ...' if len(ends) > 4 else ''})"
        text += f"; {len(inputs)} inputs without an input delay"
        if inputs:
            text += f" ({', '.join(inputs)})"
        if session.get("feedthrough") != "none":
            text += "; a path runs from an input port to an output port"
        lines.append(text)
    return lines


def summary_liberty(result):
    lines = []
    report = result.get("report")
    if report is None:
        return lines
    latency = result["latency"]
    lines.append("Mean clock latency, measured in one sta session a corner on vidalia_rcu.v, the func SDC and that")
    lines.append("corner's SPEF: the rising-edge arrival at the clock pin of every edge-triggered register of the clock,")
    lines.append("midway between its early and late arrival (the SDC's derates in), macros left out, averaged:")
    lines.append("")
    rows = []
    for corner in CORNERS:
        means = {row[0]: row for row in latency[corner].get("mean", [])}
        references = {row[0]: row for row in latency[corner].get("reference", []) if row and row[0] != "none"}
        for clock in ("clk", "hclk"):
            mean = means.get(clock)
            reference = references.get(clock)
            tree = [entry for entry in report.get("tree", []) if entry[0] == corner and entry[1] == clock]
            tree_text = "/".join(f"{entry[3]:.1f}" for entry in sorted(tree, key=lambda entry: entry[2]))
            rows.append([corner, clock, mean[1] if mean else "-", fmt(float(mean[2])) if mean else "-",
                         f"{float(mean[5]):.1f} to {float(mean[6]):.1f}" if mean else "-",
                         f"{float(reference[2]):.1f} (early {float(reference[3]):.1f}, late {float(reference[4]):.1f})" if reference else "-",
                         tree_text or "-"])
    lines.append(table(["corner", "clock", "registers", "mean ps", "range ps", "SDC reference pin ps", "model tree max/min ps"], rows))
    lines.append("")
    lines.append("Bounds, with T the period, L the mean latency of the corner, d the external delay of the port (-max")
    lines.append("and -min of the written func SDC) and every arc counted from the clock port's edge:")
    lines.append("    input setup (slow model):        L + d_max + setup <= T,   so setup <= T - L - d_max")
    lines.append("    input hold (fast model):         L + d_min >= hold,        so hold <= L + d_min")
    lines.append("    clock-to-output (slow model):    c2q + d_max <= T + L,     so c2q <= T + L - d_max")
    lines.append("    min clock-to-output (fast model): c2q_min >= L - d_min     (the receiver's hold at its own edge)")
    lines.append("Judged at the constraints' slews (the slew that STA gives each port with its driving cell, and the")
    lines.append("clock port's slew) and 4 fF on outputs; the worst table entry is shown beside it.")
    lines.append("")
    rows = []
    for group in report["groups"]:
        for row in group["rows"]:
            if row["arcs"] is None:
                rows.append([group["group"], row["check"], row["corner"], "no such ports", "", "", "", "", "", ""])
                continue
            if not row["arcs"]:
                rows.append([group["group"], row["check"], row["corner"], "no arcs", "", "", "", "", "", "FAIL"])
                continue
            rows.append([group["group"], row["check"], row["corner"], f"{row['point_value']:.1f} {row['point_port']}",
                         f"{row['bound']:.1f}", f"{row['point_margin']:.1f}",
                         f"{row['point_margin'] - row['uncertainty']:.1f}", f"{row['entry_value']:.1f}",
                         f"{row['entry_margin']:.1f}", "pass" if row["point_margin"] >= 0 else "FAIL"])
    lines.append(table(["group", "check", "model", "worst arc at the slews ps", "bound ps", "margin ps",
                        "less uncertainty", "worst entry ps", "entry margin ps", "verdict"], rows))
    lines.append("")
    lines.append("The verdict takes the bound as stated. 'less uncertainty' takes off the SDC's clock uncertainty")
    lines.append(f"({', '.join(f'{key} {value:g} ps' for key, value in sorted(report['uncertainty'].items()))}), which the model's arcs leave out.")
    lines.extend(agreement_lines(report))
    lines.append("")
    lines.append(f"Periods from the func SDC: clk {report['periods'].get('clk')} ps, hclk {report['periods'].get('hclk')} ps.")
    lines.append(f"Cell area in the models: slow {report['area']['slow']}, fast {report['area']['fast']} um2.")
    for port, corner, kind, related, low, high in report.get("asynchronous", []):
        lines.append(f"The {corner} model gives {port} a {kind} arc to {related} ({low:.1f} to {high:.1f} ps), "
                     f"although the SDC bounds it from the pin with set_max_delay and checks no hold.")
    for entry in report["missing"]:
        ports = entry["ports"]
        lines.append(f"No {entry['check']} arc to {entry['group']} ports in the {entry['corner']} model: {len(ports)} "
                     f"({', '.join(ports[:14])}{', ...' if len(ports) > 14 else ''})")
    if not report["budget_mismatch"]:
        lines.append("Every port of the four groups has the notes' budget as -max and 0 as -min in the written func SDC.")
    return lines


def agreement_lines(report):
    lines = ["", "Models against the netlist. Each model carries the block's derate and leaves out clock uncertainty.",
             "The netlist side is sta on vidalia_rcu.v with that corner's SPEF and the written func SDC, every time",
             "counted from the clock's edge at its port, with the SDC's uncertainty given back:",
             "    input setup     = T - uncertainty(setup) + clock port early arrival - latest allowed input arrival",
             "    input hold      = earliest allowed input arrival - uncertainty(hold) - clock port late arrival",
             "    clock-to-output = latest output arrival - clock port late arrival",
             "    min clock-to-output = earliest output arrival - clock port early arrival",
             "The model side is the arc at the constraints' slews and 4 fF. Per group the worst of each side is",
             "compared (largest, or smallest for the minimum clock-to-output); the last column is the largest",
             "difference at any one port. Tolerance: 2% of the group's clock period.", ""]
    rows = []
    for row in report["agreement"]:
        if row["model"] is None and row["netlist"] is None:
            rows.append([row["group"], row["check"], row["corner"], "no such ports", "", "", "", "", ""])
            continue
        model = f"{row['model'][0]:.1f} {row['model'][1]}" if row["model"] else "none"
        netlist = f"{row['netlist'][0]:.1f} {row['netlist'][1]}" if row["netlist"] else "none"
        if row["model"] and row["netlist"]:
            delta = row["model"][0] - row["netlist"][0]
            verdict = "within" if abs(delta) <= row["tolerance"] else "OUTSIDE"
            delta_text = f"{delta:+.1f}"
        else:
            delta_text = "n/a"
            verdict = "FAIL"
        port = f"{row['port'][0]:+.1f} {row['port'][1]}" if row["port"] else "-"
        rows.append([row["group"], row["check"], row["corner"], model, netlist, delta_text, f"{row['tolerance']:.1f}",
                     verdict, port])
    lines.append(table(["group", "check", "model", "model arc ps", "netlist ps", "model minus netlist", "tolerance",
                        "", "largest at one port"], rows))
    lines.append("A positive difference on a setup, hold or clock-to-output row, or a negative one on a minimum")
    lines.append("clock-to-output row, means that the model is the more pessimistic.")
    return lines


def summary_lef(result):
    report = result.get("report")
    if report is None:
        return []
    lines = [f"Abstract {report['width']} x {report['height']} um, {report['lef_pins']} pins."]
    rows = []
    for edge, entry in report["edges"].items():
        first = entry["first"]
        last = entry["last"]
        rows.append([edge, entry["listed"], entry["placed"], entry["out_of_order"],
                     f"{first[0]} at {first[1]:.3f}" if first else "-", f"{last[0]} at {last[1]:.3f}" if last else "-"])
    lines.append("")
    lines.append(table(["file", "pins", "on edge and layer", "out of order", "first (um along)", "last (um along)"], rows))
    lines.append("")
    lines.append(f"LEF pins in no order file: {', '.join(report['unlisted']) or 'none'}.")
    for miss in report["misses"][:30]:
        lines.append(f"    miss: {miss}")
    return lines


def summary_scan(result):
    lines = []
    if "chains" not in result:
        return lines
    rows = []
    for number in range(CHAINS):
        chain = result["chains"].get(number, {})
        rows.append([number, chain.get("length", "-"), chain.get("lockups", "-"), chain.get("polarity", "-"),
                     result.get("listed", {}).get(number, "-"), result.get("simulated", {}).get(number, "-")])
    lines.append(table(["chain", "view flops", "lockups", "polarity", "flow list", "simulated"], rows))
    lengths = [chain["length"] for chain in result["chains"].values()]
    if lengths:
        lines.append("")
        lines.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops in all.")
    if "same_netlist" in result:
        lines.append("The simulated netlist (flow 6_final.v) is " +
                     ("byte for byte the view's vidalia_rcu.v." if result["same_netlist"] else "NOT the same file as the view's vidalia_rcu.v."))
    lines.append("The simulation " + ("passed every chain." if result.get("passed") else "did not pass."))
    return lines


def summary_gds(result):
    report = result.get("report")
    if report is None:
        return []
    box = report["bbox"]
    lines = [f"Top cell {report['top']} (one top of {report['cells']} cells), bounding box ({box[0]:.3f}, {box[1]:.3f}) "
             f"to ({box[2]:.3f}, {box[3]:.3f}) um, {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um."]
    rows = [[name, entry["instances"], entry.get("shapes", "-"), entry.get("children", "-"),
             "empty" if entry.get("empty") else "NOT EMPTY"] for name, entry in report["srams"].items()]
    lines.append("")
    lines.append(table(["SRAM cell", "instances", "shapes", "child cells", "state"], rows))
    lines.append("")
    lines.append(f"{report['sram_instances']} SRAM instances in all, {SRAM_EXPECTED} expected.")
    if report.get("die"):
        lines.append(f"Die of the final layout's DEF: {report['die'][0]:.3f} x {report['die'][1]:.3f} um.")
    return lines


def view_log_warnings(views):
    found = []
    logs = views / "logs"
    if logs.is_dir():
        for log in sorted(logs.glob("*.log")):
            for line in log.read_text(errors="replace").splitlines():
                if "WARNING" in line or line.startswith("FAIL"):
                    found.append(f"{log.name}: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of vidalia_rcu.")
    parser.add_argument("views", type=Path)
    parser.add_argument("flow", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--repo", type=Path, default=Path.cwd())
    parser.add_argument("--signoff", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--memory-gb", type=float, default=6.0)
    parser.add_argument("--scan-timeout", type=int, default=3600)
    parser.add_argument("--only", nargs="+", choices=READS, default=list(READS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--reuse", action="store_true", help="keep the results of finished sta sessions in --out")
    args = parser.parse_args()
    global REUSE
    REUSE = args.reuse
    # Absolute paths without following links, so that a copy of the build writes into itself
    args.views = args.views.absolute()
    args.flow = args.flow.absolute()
    args.repo = args.repo.absolute()
    if args.signoff:
        args.signoff = args.signoff.absolute()
    out = (args.out or args.views.parent / "readback").absolute()
    out.mkdir(parents=True, exist_ok=True)
    if not os.environ.get("FLOW_HOME"):
        say("FAIL: FLOW_HOME is not set")
        sys.exit(1)
    say(f"views {args.views}, flow {args.flow}, output {out}")
    if not args.views.is_dir() or not args.flow.is_dir():
        say(f"FAIL: {args.views} or {args.flow} is not a folder")
        sys.exit(1)

    env = dict(os.environ)
    sessions = []
    results = {}
    times = {}
    for read in READS:
        if read not in args.only:
            continue
        started = time.time()
        count = len(sessions)
        missing = [name for name in REQUIRED[read] if not (args.views / name).is_file()]
        if missing:
            results[read] = {"misses": [f"missing view {args.views / name}" for name in missing]}
            times[read] = (0.0, [])
            say(f"FAIL {read}: {results[read]['misses'][0]}")
            continue
        try:
            if read == "timing":
                results[read] = read_timing(args, out, env, sessions, args.modes, args.corners)
            elif read == "liberty":
                results[read] = read_liberty(args, out, env, sessions, args.corners)
            elif read == "lef":
                results[read] = read_lef(args, out, sessions)
            elif read == "scan":
                results[read] = read_scan(args, out, sessions)
            else:
                results[read] = read_gds(args, out, sessions)
        except Exception as error:
            results[read] = {"misses": [f"the read stopped: {type(error).__name__}: {error}"]}
        times[read] = (time.time() - started, sessions[count:])
        verdict = "PASS" if not results[read]["misses"] else "FAIL"
        say(f"{verdict} {read} in {times[read][0]:.0f} s" + ("" if verdict == "PASS" else f": {results[read]['misses'][0]}"))

    # Write the summary
    titles = {"timing": "1. Timing of the netlist, each corner's SPEF and each mode's SDC",
              "liberty": "2. Timing models against the port budgets and the netlist",
              "lef": "3. Abstract pins against the pin orders",
              "scan": "4. Scan chain definitions against the shift simulation",
              "gds": "5. GDS top cell and SRAM cells"}
    writers = {"timing": lambda result: summary_timing(result, args.modes, args.corners),
               "liberty": lambda result: summary_liberty(result),
               "lef": summary_lef, "scan": summary_scan, "gds": summary_gds}
    text = [f"# Vidalia-RCU view read-back, written by {Path(__file__).resolve()}",
            f"# views {args.views}, flow {args.flow}" + (f", sign-off {args.signoff}" if args.signoff else ""),
            f"# {time.strftime('%Y-%m-%d %H:%M:%S')}, {args.threads} threads, sessions stopped above {args.memory_gb} GB",
            ""]
    text.append("Verdicts:")
    for read in results:
        verdict = "PASS" if not results[read]["misses"] else "FAIL"
        text.append(f"    {verdict} {read} ({times[read][0]:.0f} s)")
    text.append("")
    for read, result in results.items():
        text.append(titles[read])
        text.append("")
        text.extend(writers[read](result))
        for miss in result["misses"]:
            text.append(f"    FAIL: {miss}")
        text.append("")
    across = []
    liberty = results.get("liberty", {}).get("report")
    lef = results.get("lef", {}).get("report")
    gds = results.get("gds", {}).get("report")
    if liberty and lef:
        die = lef["width"] * lef["height"]
        area = float(liberty["area"]["slow"])
        across.append(f"The models' cell area is {area:.3f} um2, the abstract's outline {lef['width']} x {lef['height']} um "
                      f"= {die:.3f} um2 ({area / die:.1%} of it).")
    if lef and gds:
        box = gds["bbox"]
        same = abs(box[2] - box[0] - lef["width"]) < 0.001 and abs(box[3] - box[1] - lef["height"]) < 0.001
        across.append(f"The GDS bounding box {'matches' if same else 'DIFFERS FROM'} the abstract's size.")
    if across:
        text.append("Across the views")
        text.append("")
        text.extend(across)
        text.append("")
    text.append("Sessions")
    text.append("")
    text.append(table(["session", "seconds", "peak GB", "state"],
                      [[run["name"], f"{run['seconds']:.0f}", f"{run['peak_gb']:.2f}",
                        run.get("error", "reused from an earlier run" if run.get("reused") else "ok")]
                       for run in sessions]))
    text.append("")
    warnings = view_log_warnings(args.views)
    if warnings:
        text.append("Warnings in the views' own logs:")
        text.extend(f"    {line}" for line in warnings)
        text.append("")
    summary = out / "summary.txt"
    summary.write_text("\n".join(text) + "\n")
    say(f"summary in {summary}")
    failed = [read for read in results if results[read]["misses"]]
    say("FAIL " + ", ".join(failed) if failed else "PASS every read")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
