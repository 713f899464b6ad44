#!/usr/bin/env python3
# Refusal run self-tests

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from power_ratio import CheckError, cell_models, kit_paths, macro_models, require_file, require_tool
from stop_restart import run_group

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "naos_ppe_tb"
RUN = "refusal"
SWEEP_LINE = re.compile(r"\] refusal sweep: status FIFO full")
PROGRESS_LINE = re.compile(r"^\[\s*-?\d+\.\d+ ns\] (?!ERROR)")
ASSERTION = re.compile(r"Assertion failed in .*u_port_rx")
BENCH_ERROR = re.compile(r"^\[\s*-?\d+\.\d+ ns\] ERROR: ")


def log(message):
    print(f"refusal self-test: {message}", flush=True)


def patched_sources(work, patches):
    source = work / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(ROOT / folder, source / folder)
    for patch in patches:
        require_file(ROOT / patch, "patch")
        log(f"applying {patch}")
        subprocess.run(["patch", "-d", str(source), "-p1", "--no-backup-if-mismatch", "--quiet",
                        "-i", str(ROOT / patch)], check=True)
    return source


def build(work, source, jobs, timeout):
    design = json.loads(require_file(ROOT / "design.json", "design description").read_text())
    kit = kit_paths()
    models = work / "cell_models.v"
    models.write_text(cell_models(kit["cell_liberty"])[0])
    libraries = [models] + macro_models(sorted(design["macros"]), kit)
    rtl = [source / "rtl" / Path(path).name for path in design["files"]]
    obj = work / "verilator"
    if obj.exists():
        shutil.rmtree(obj)
    command = [require_tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTITOP", "-DFUNCTIONAL", "--top-module", BENCH_TOP, "-j", str(jobs), "--Mdir", str(obj),
               "-o", "bench", f"-I{source / 'tb'}"]
    command += [str(path) for path in rtl + [source / "tb" / "naos_ppe_tb.sv"]]
    for path in libraries:
        command += ["-v", str(path)]
    log(f"building with verilator, {jobs} jobs")
    started = time.monotonic()
    run_group(command, work / "build.log", timeout)
    log(f"built in {time.monotonic() - started:.0f} s")
    return obj / "bench"


def simulate(work, binary, timeout):
    log(f"running +test={RUN}")
    started = time.monotonic()
    with open(work / "sim.log", "w") as sim_log:
        process = subprocess.run([str(binary), f"+test={RUN}"], cwd=ROOT, stdout=sim_log,
                                 stderr=subprocess.STDOUT, timeout=timeout)
    log(f"simulated in {time.monotonic() - started:.0f} s, exit status {process.returncode}")
    return (work / "sim.log").read_text(errors="replace").splitlines(), process.returncode


# An assertion passes the test only when it fires in the sweep, the phase that
# puts refusals and drops at one edge.
def judge_assertion(lines):
    phase = None
    for line in lines:
        if ASSERTION.search(line):
            log(f"assertion: {line.strip()}")
            log(f"last bench line before it: {phase}")
            return phase is not None and SWEEP_LINE.search(phase) is not None
        if PROGRESS_LINE.match(line):
            phase = line.strip()
    log("the port_rx assertion did not fire")
    return False


def judge_failure(lines):
    if any(ASSERTION.search(line) for line in lines):
        log("the run failed on an assertion, not on its own checks")
        return False
    errors = [line.strip() for line in lines if BENCH_ERROR.match(line)]
    if errors and any(line.startswith("BENCH FAIL") for line in lines):
        log(f"first failing line: {errors[0]}")
        return True
    log("the run did not fail")
    return False


def main():
    parser = argparse.ArgumentParser(description="Show that the refusal run catches a bad patch.")
    parser.add_argument("patches", nargs="+", help="patches for the copy of rtl/ and tb/, in order")
    parser.add_argument("--expect", choices=["assertion", "failure"], required=True,
                        help="the port_rx assertion in the sweep, or a failing check of the run")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--jobs", type=int, default=4, help="verilator and C++ build jobs")
    parser.add_argument("--build-timeout", type=float, default=1800.0, help="build time limit in s")
    parser.add_argument("--timeout", type=float, default=300.0, help="simulation time limit in s")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        source = patched_sources(work, args.patches)
        binary = build(work, source, args.jobs, args.build_timeout)
        lines, status = simulate(work, binary, args.timeout)
    except (CheckError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        log(f"ERROR {error}")
        print("FAIL", flush=True)
        return 2

    if args.expect == "assertion":
        detected = judge_assertion(lines) and status != 0
    else:
        detected = judge_failure(lines)
    print(f"{'PASS' if detected else 'FAIL'}: {' '.join(args.patches)}, expected {args.expect}, "
          f"see {work / 'sim.log'}", flush=True)
    return 0 if detected else 1


if __name__ == "__main__":
    sys.exit(main())
