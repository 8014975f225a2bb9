#!/usr/bin/env python3
# Netlist equivalence with the RTL

import fnmatch
import json
import os
import re
import shlex
import shutil
import signal
import string
import subprocess
import sys
import time

EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}

# Findings of the reference whose x may take any value in the netlist
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def say(message):
    print(f"equiv: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        fail(f"{name} is not set")
    return value


def real_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} is missing or empty")
    return os.path.realpath(path)


def rtl_sources(file_list):
    sources = []
    with open(file_list) as lines:
        for line in lines:
            line = re.sub(r"//.*|#.*", "", line).strip()
            for word in line.split():
                if not word.startswith(("+", "-")):
                    sources.append(word)
    return sources


def run_logged(command, log_path, cwd):
    with open(log_path, "w") as log:
        return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


def drop_ports(source_path, target_path, top, ports):
    with open(source_path) as source:
        text = source.read()

    # Cut the ports from the header
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in {source_path}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{source_path} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn each declaration into a wire
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in {source_path}")

    with open(target_path, "w") as target:
        target.write(text)
    return text


def count_cells(text, patterns):
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", text, re.M)
    return sum(1 for master in masters if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns))


def main():
    started = time.monotonic()
    top = setting("DESIGN_TOP")
    file_list = setting("RTL_FILELIST")
    netlist = setting("EQUIV_NETLIST")
    out_dir = setting("EQUIV_OUT")
    clocks = setting("EQUIV_CLOCKS").split()
    held = os.environ.get("EQUIV_HELD", "").split()
    dropped = os.environ.get("EQUIV_UNCOMPARED", "").split()
    hints = os.environ.get("EQUIV_HINTS", "")
    libraries = setting("EQUIV_LIBS").split()
    physical = os.environ.get("EQUIV_PHYSICAL", "").split()
    threads = int(setting("EQUIV_THREADS"))
    budget = int(setting("EQUIV_BUDGET"))
    reference_run = shlex.split(setting("EQUIV_REF_RUN"))
    prove_run = shlex.split(setting("EQUIV_PROVE_RUN"))
    job_template = setting("EQUIV_JOB")

    # Check the inputs
    netlist_given = netlist
    netlist = real_file(netlist, "netlist")
    file_list_real = real_file(file_list, "RTL file list")
    sources = [real_file(source, "RTL source") for source in rtl_sources(file_list_real)]
    libraries = [real_file(library, "library") for library in libraries]
    if hints:
        if not os.path.isdir(hints) or not os.listdir(hints):
            fail(f"hint folder {hints} is missing or empty")
        hints = os.path.realpath(hints)
    newer = [source for source in sources if os.path.getmtime(source) > os.path.getmtime(netlist)]
    if newer:
        say(f"note: {len(newer)} RTL files are newer than the netlist, such as {os.path.relpath(newer[0])}")

    # Work in the real folder, with the inputs one level below
    # The checker refuses paths through a link and inputs in its own folder, and build is a link.
    work = os.path.realpath(out_dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    say(f"netlist {netlist_given}")
    say(f"working in {work}")

    # Write the reference from the RTL
    step = time.monotonic()
    reference = os.path.join(inputs, "reference.v")
    findings_path = os.path.join(inputs, "reference.findings")
    command = reference_run + ["--top", top, "--threads", str(threads), "-o", reference, "--findings", findings_path]
    for library in libraries:
        command += ["--lib", library]
    for port in dropped:
        command += ["--remove-port", port]
    command += ["-f", file_list]
    status = run_logged(command, os.path.join(work, "reference.log"), os.getcwd())
    if status != 0 or not os.path.isfile(reference):
        fail(f"the reference was not written (exit {status}), see {work}/reference.log")
    say(f"reference written in {time.monotonic() - step:.0f} s")

    # Read the findings
    kinds = {}
    with open(findings_path) as findings:
        for line in findings:
            kind, _, place = line.strip().partition(" ")
            kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        fail(f"the reference stopped: {kinds['stop'][0]}")
    unknown = sorted(kind for kind in kinds if kind in X_FINDINGS)
    golden_x = "free"
    if unknown:
        golden_x = "dont_care"
        places = [place for kind in unknown for place in kinds[kind]]
        places.sort(key=lambda place: " in " in place)
        say(f"the RTL leaves {len(places)} values unknown ({', '.join(unknown)}), such as {places[0]}, "
            "so the netlist may hold any value there")

    # Copy the netlist without the uncompared ports
    text = drop_ports(netlist, os.path.join(inputs, "netlist.v"), top, dropped)
    if dropped:
        say(f"left out of both designs: {' '.join(dropped)}")
    physical_count = count_cells(text, physical)
    say(f"{physical_count} cells without logic ({' '.join(physical)})")

    # Write the job
    quote = lambda name: f"'{name}'"
    with open(job_template) as template:
        job = string.Template(template.read()).substitute(
            top=top,
            libraries=", ".join(map(quote, libraries)),
            golden_x=golden_x,
            clocks=", ".join(map(quote, clocks)),
            constants=", ".join(pair.replace("=", ": ") for pair in held),
            hints=quote(hints) if hints else "",
            threads=threads,
            budget=budget,
        )
    job_path = os.path.join(work, "job.yaml")
    with open(job_path, "w") as job_file:
        job_file.write(job)

    # Prove, with a hard stop a little past the checker's own budget
    step = time.monotonic()
    say(f"proving on {threads} threads, budget {budget} s")
    output_path = os.path.join(work, "equiv.out")
    with open(output_path, "w") as output:
        process = subprocess.Popen(prove_run + ["job.yaml"], cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        deadline = step + budget + 120
        status = None
        with open(output_path) as progress:
            while status is None:
                try:
                    status = process.wait(timeout=60)
                except subprocess.TimeoutExpired:
                    if time.monotonic() > deadline:
                        os.killpg(process.pid, signal.SIGTERM)
                        process.wait()
                        fail(f"stopped after {time.monotonic() - step:.0f} s, past the budget of {budget} s")
                    lines = [line.rstrip() for line in progress.readlines() if not line.startswith("[")]
                    say(lines[-1] if lines else f"proving, {time.monotonic() - step:.0f} s")
    elapsed = time.monotonic() - step
    say(f"checker exit {status} ({EXIT_MEANING.get(status, 'unknown')}) after {elapsed:.0f} s")

    # Read the verdict
    report_path = os.path.join(work, "report.json")
    if not os.path.isfile(report_path):
        with open(output_path) as output:
            print(output.read()[-3000:])
        fail(f"no report from the checker, see {output_path}")
    with open(report_path) as report_file:
        report = json.load(report_file)
    verdict = report.get("verdict", "none")
    say(f"verdict {verdict}: {report.get('claim') or report.get('why') or ''}")
    for reason in report.get("reasons", [])[:16]:
        say(f"  {reason}")
    if status != 0 or verdict != "EQUIVALENT":
        with open(output_path) as output:
            lines = output.read().splitlines()
        for line in lines[-20:]:
            print(line)
        fail(f"{netlist_given} is not proved equal to the RTL, see {work}")

    # Only cells without logic may be dropped
    # The checker drops what it finds no function for, so the count is matched against the tap and fill cells.
    counted = report.get("counted", {}).get("instances_dropped")
    if counted != [0, physical_count]:
        fail(f"the checker dropped {counted} instances (reference, netlist), {physical_count} expected")

    say(f"PASS in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
