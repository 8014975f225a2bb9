#!/usr/bin/env python3
# Scan shift through every chain

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 24
KIT_MODELS = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODELS = ["rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeram_256x128.sv"]


def fail(message):
    print(f"FAIL scan_shift: {message}", flush=True)
    sys.exit(1)


def simulator_command(top, file_list):
    # Take the simulator's command line from the tools' make include
    query = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "show",
         f"SIM_TOP={top}", f"SIM_LIST={file_list}"],
        input="show:\n\t@echo $(SIM_GATE_RUN)\n", capture_output=True, text=True)
    command = query.stdout.strip()
    if query.returncode != 0 or not command:
        fail("no simulator: tools/tools.mk gives no SIM_GATE_RUN")
    return shlex.split(command)


def read_chains(path):
    # Chain header, then one line an element: name, kind (flop or latch), clock
    lengths = {}
    counts = {}
    latches = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) tst_si\[(\d+)\] tst_so\[(\d+)\] length (\d+)", text)
            if header:
                chain, si, so, length = (int(field) for field in header.groups())
                if not (chain == si == so) or chain in lengths or not 0 <= chain < CHAINS:
                    fail(f"{path}:{number}: chain header '{text}' is out of place")
                lengths[chain] = length
                counts[chain] = 0
                latches[chain] = 0
                current = chain
                continue
            element = re.fullmatch(r"  (\S+) (flop|latch) (clk|hclk)", text)
            if element is None or current is None:
                fail(f"{path}:{number}: cannot read '{text}'")
            if element.group(2) == "flop":
                counts[current] += 1
            else:
                latches[current] += 1
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} defines chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        if counts[chain] != lengths[chain]:
            fail(f"{path}: chain {chain} says length {lengths[chain]} but lists {counts[chain]} flops")
    return lengths, latches


def main():
    root = Path.cwd()
    netlist = Path(os.environ.get("SCAN_NETLIST", "build/flow/4_place.v"))
    chain_path = Path(os.environ.get("SCAN_CHAINS", "build/flow/scan_chains.txt"))
    work = Path(os.environ.get("SCAN_WORK", "build/scan_shift"))
    timeout = int(os.environ.get("SCAN_TIMEOUT", "3600"))
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    cell_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    for path in [netlist, chain_path, root / "scripts/scan_shift/scan_shift_tb.sv"] + \
            [cell_dir / name for name in KIT_MODELS] + [Path(name) for name in MACRO_MODELS]:
        if not path.is_file():
            fail(f"cannot read {path}")

    # Read the chain definition
    print(f"scan_shift: reading {chain_path}", flush=True)
    lengths, latches = read_chains(chain_path)
    for chain in range(CHAINS):
        print(f"scan_shift: chain {chain}: {lengths[chain]} flops, {latches[chain]} lockup latches", flush=True)

    # Map every threshold voltage to the RVT models
    # The kit's behavioural models exist in RVT only, and the flavours share their function, so a run-time
    # copy of the netlist names the RVT cell wherever LVT or SLVT stands.
    work.mkdir(parents=True, exist_ok=True)
    mapped = work / "netlist.v"
    print(f"scan_shift: mapping {netlist} to RVT models in {mapped}", flush=True)
    master = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL)(?=\s)", re.MULTILINE)
    text = netlist.read_text()
    text, swapped = master.subn(r"\1R", text)
    if "module vidalia_rcu" not in text:
        fail(f"{netlist} holds no module vidalia_rcu")
    mapped.write_text(text)
    print(f"scan_shift: {swapped} LVT and SLVT cells named as RVT", flush=True)

    # Compile and run
    file_list = work / "files.f"
    sources = [str(cell_dir / name) for name in KIT_MODELS] + [str(root / name) for name in MACRO_MODELS] + \
        [str(mapped.resolve()), str(root / "scripts/scan_shift/scan_shift_tb.sv")]
    file_list.write_text("\n".join(sources) + "\n")
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    command = simulator_command("scan_shift_tb", file_list.resolve()) + plusargs
    log_path = work / "sim.log"
    print(f"scan_shift: running {' '.join(command[:2])} on {netlist}, log in {log_path}", flush=True)
    passed = 0
    failed = 0
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(("PASS chain", "FAIL chain", "scan_shift:")):
                    print(line.rstrip(), flush=True)
                passed += line.startswith("PASS chain")
                failed += line.startswith("FAIL chain")
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {timeout} s")

    # Judge the run
    if passed + failed != CHAINS:
        fail(f"the testbench judged {passed + failed} chains, not {CHAINS} (simulator exit {status}); see {log_path}")
    if failed:
        fail(f"{failed} of {CHAINS} chains failed")
    if status != 0:
        fail(f"the simulator exited with {status}; see {log_path}")
    print(f"PASS scan_shift: {CHAINS} chains shift with their lengths and inversions on {netlist}", flush=True)


if __name__ == "__main__":
    main()
