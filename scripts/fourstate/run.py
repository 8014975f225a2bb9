#!/usr/bin/env python3
# Four-state reset simulation of the RTL

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CONTROL_OUTPUTS = [
    f"{core}_{name}" for core in "ab"
    for name in ["ret_crd", "ret_clear", "vrd_valid", "rst_valid", "rst_last", "log_crd", "log_clear", "log_flush",
                 "rpl_valid"]
] + ["ahb_hreadyout", "ahb_hresp", "ras_valid", "ras_fatal", "tst_mbist_done", "tst_mbist_fail", "tst_so",
       "start"]


def fail(message):
    print(f"FAIL fourstate: {message}", flush=True)
    sys.exit(1)


def simulator_command(top, file_list):
    # Take the simulator's command line from the tools' make include
    query = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "show",
         f"SIM_TOP={top}", f"SIM_LIST={file_list}"],
        input="show:\n\t@echo $(SIM_RTL_RUN)\n", capture_output=True, text=True)
    command = query.stdout.strip()
    if query.returncode != 0 or not command:
        fail("no simulator: tools/tools.mk gives no SIM_RTL_RUN")
    return shlex.split(command)


def main():
    root = Path.cwd()
    file_list_in = Path(os.environ.get("FOURSTATE_RTL", "rtl/rtl.f"))
    work = Path(os.environ.get("FOURSTATE_WORK", "build/fourstate"))
    timeout = int(os.environ.get("FOURSTATE_TIMEOUT", "1800"))
    bench = root / "scripts/fourstate/fourstate_tb.sv"

    # Collect the RTL, the macro models, the kit's clock gate model and the testbench
    if not file_list_in.is_file():
        fail(f"cannot read {file_list_in}")
    sources = []
    for line in file_list_in.read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if line:
            sources.append(line if line.startswith(("+", "-")) else str((root / line).resolve()))
    sources += sorted(str(path.resolve()) for path in (root / "rtl/macros").glob("*.sv"))
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    for model in ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v"):
        sources.append(str(Path(flow_home) / "platforms/asap7/verilog/stdcell" / model))
    sources.append(str(bench))
    for source in sources:
        if not source.startswith(("+", "-")) and not Path(source).is_file():
            fail(f"cannot read {source}")
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(sources) + "\n")
    print(f"fourstate: {len(sources)} sources listed in {file_list}", flush=True)

    # Compile and run from X
    command = simulator_command("fourstate_tb", file_list.resolve())
    log_path = work / "sim.log"
    print(f"fourstate: running {' '.join(command[:2])}, log in {log_path}", flush=True)
    results = {}
    summary = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        try:
            for line in process.stdout:
                log.write(line)
                text = line.rstrip()
                if text.startswith(("PASS", "FAIL", "fourstate:")):
                    print(text, flush=True)
                verdict = re.match(r"(PASS|FAIL) ([^:]+):", text)
                if verdict and verdict.group(2) != "fourstate":
                    results[verdict.group(2)] = verdict.group(1)
                if re.match(r"fourstate: \d+ of \d+ outputs failed", text):
                    summary = text
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {timeout} s")

    # Judge the run
    missing = [name for name in CONTROL_OUTPUTS if name not in results]
    failed = sorted(name for name, verdict in results.items() if verdict == "FAIL")
    if summary is None:
        fail(f"the testbench gave no summary (simulator exit {status}); see {log_path}")
    if missing:
        fail(f"the testbench did not judge {', '.join(missing)}")
    if failed:
        fail(f"{len(failed)} outputs unknown after reset: {', '.join(failed)}")
    if status != 0:
        fail(f"the simulator exited with {status}; see {log_path}")
    print(f"PASS fourstate: {len(results)} outputs known after reset", flush=True)


if __name__ == "__main__":
    main()
