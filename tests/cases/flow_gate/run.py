#!/usr/bin/env python3
# Flow gate on good and bad inputs

import re
import subprocess
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
GATE = CASES.parents[2] / "scripts" / "flow_gate.py"
ABSENT = "absent"
TIMING_ITEMS = [f"{check}_{mode}_{corner}" for mode in ("func", "mbist") for corner in ("slow", "fast")
                for check in ("setup", "hold")]

# Name, stage, timing report, DRC report, stage log, pending list, and the items expected to fail
FINAL = ("6_final", "6_final_timing.txt", "drc_clean.rpt", "6_final.log", "pending_none")
RUNS = [
    ("final clean, other rows passed by", FINAL[:4] + ("pending_route_setup",), []),
    ("route setup negative at SS", ("6_route", "6_route_timing.txt", "drc_clean.rpt", "6_route.log", "pending_none"),
     ["setup_mbist_slow"]),
    ("route setup negative at SS, listed", ("6_route", "6_route_timing.txt", "drc_clean.rpt", "6_route.log",
                                            "pending_route_setup"), []),
    ("final hold negative at FF", ("6_final", "6_final_timing_hold_fast.txt") + FINAL[2:], ["hold_func_fast"]),
    ("final hold at FF rounded to -0.0", ("6_final", "6_final_timing_hold_rounded.txt") + FINAL[2:],
     ["hold_func_fast"]),
    ("final one router DRC violation", FINAL[:2] + ("drc_one_short.rpt",) + FINAL[3:], ["drc"]),
    ("final stale pending row", FINAL[:4] + ("pending_stale",), ["hold_func_fast"]),
    ("final row of no item", FINAL[:4] + ("pending_unknown",), ["setup_func_typical"]),
    ("final row without reason", FINAL[:4] + ("pending_no_reason",), ["drc"]),
    ("final timing report missing", ("6_final", ABSENT) + FINAL[2:], TIMING_ITEMS),
    ("final DRC report missing", FINAL[:2] + (ABSENT,) + FINAL[3:], ["drc"]),
    ("final pending list missing", FINAL[:4] + (ABSENT,), ["pending"]),
    ("final corner line missing", ("6_final", "6_final_timing_no_corner.txt") + FINAL[2:],
     ["setup_mbist_fast", "hold_mbist_fast"]),
    ("final timing line cut short", ("6_final", "6_final_timing_cut.txt") + FINAL[2:],
     ["timing", "setup_mbist_slow", "hold_mbist_slow"]),
    ("final timing report of another stage", ("6_final", "6_route_timing.txt") + FINAL[2:],
     ["timing"] + TIMING_ITEMS),
    ("final DRC report cut short", FINAL[:2] + ("drc_cut.rpt",) + FINAL[3:], ["drc"]),
    ("final stage stopped before saving", FINAL[:3] + ("6_final_stopped.log",) + FINAL[4:], ["finished"]),
]


def main():
    passed = failed = 0
    for name, (stage, timing, drc, log, pending), misses in RUNS:
        command = [sys.executable, str(GATE), stage, "--timing", str(CASES / timing), "--drc", str(CASES / drc),
                   "--log", str(CASES / log), "--pending", str(CASES / pending)]
        run = subprocess.run(command, capture_output=True, text=True, timeout=60)
        seen = sorted(set(re.findall(r"^FAIL (\S+):", run.stdout, re.M)))
        expected = sorted({f"flow_gate_{stage}_{item}" for item in misses})
        good = seen == expected and (run.returncode != 0) == bool(expected) and run.returncode in (0, 1)
        if good:
            passed += 1
        else:
            failed += 1
            print(run.stdout + run.stderr, end="")
        verdict = ", ".join(seen) if seen else "no item failed"
        print(f"{'PASS' if good else 'FAIL'} case {name}: exit {run.returncode}, {verdict}", flush=True)
        if not good:
            print(f"    expected {', '.join(expected) if expected else 'no failing item'}", flush=True)
    print(f"flow_gate_cases: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
