#!/usr/bin/env python3
# Bad-input tests of the ECO stage's own checks

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def say(text):
    print(text, flush=True)


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect_failure(name, command, says):
    status, output = run(command)
    if status != 0 and says in output:
        say(f"ECO self-test {name}: detected, {says}")
        return True
    say(f"ECO self-test {name}: NOT detected (exit status {status})")
    say(output[-2000:])
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the ECO's flow folder, after make eco")
    parser.add_argument("--start-flow", required=True, help="the 1.0 flow folder it started from")
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()
    flow = Path(arguments.flow)
    start = Path(arguments.start_flow)
    work = flow / "selftest"
    work.mkdir(exist_ok=True)
    for name in ("patched_cells.json", "start_cells.json", "patch.json", "final.def", "reports/eco_report.txt"):
        if not (flow / name).is_file():
            say(f"ECO self-test: FAIL, {flow / name} is missing, run make eco first")
            sys.exit(1)
    results = []

    # The comparison must find the change in the start database
    results.append(expect_failure(
        "unchanged database", [sys.executable, str(HERE / "plan_patch.py"), "--patched", str(flow / "patched_cells.json"),
                               "--database", str(flow / "start_cells.json"), "--liberty", arguments.liberty,
                               "--out", str(work / "verify_start.json"), "--verify"],
        "ECO verify: FAIL"))

    # Skew 10 ps over the start and shift hold 6 ps under it must stop the stage
    report_arguments = [sys.executable, str(HERE / "eco_report.py"), "--plan", str(flow / "patch.json"),
                        "--start-def", str(start / "final.def"), "--eco-def", str(flow / "final.def"),
                        "--start-chains", str(start / "reports" / "scan_chains.tsv"),
                        "--eco-chains", str(work / "scan_chains.tsv"),
                        "--start-skew", str(flow / "clock_start" / "report.log"),
                        "--report", str(work / "eco_report.txt")]
    start_timing = sorted(str(path) for path in (flow / "reports").glob("timing_start_*.log"))
    eco_timing = sorted((flow / "reports").glob("timing_eco_*.log"))

    skew = (flow / "clock_eco" / "report.log").read_text()
    worse, count = re.subn(r"^(clk_core_gated\s+\d+\s+)([\d.]+)(\s+)([\d.]+)(\s+)([\d.]+)",
                           lambda m: f"{m.group(1)}{float(m.group(2)) + 0.010:.3f}{m.group(3)}{m.group(4)}"
                                     f"{m.group(5)}{float(m.group(6)) + 0.010:.3f}", skew, flags=re.M)
    if count != 1:
        say("ECO self-test: FAIL, no clk_core_gated line to change")
        sys.exit(1)
    (work / "skew.log").write_text(worse)
    results.append(expect_failure(
        "skew 10 ps over the start", report_arguments + ["--start-timing", *start_timing,
                                                         "--eco-timing", *[str(p) for p in eco_timing],
                                                         "--eco-skew", str(work / "skew.log")],
        "clk_core skew rose"))

    changed = []
    for path in eco_timing:
        text = path.read_text()
        text = re.sub(r"^(WORST shift fast hold )(-?[\d.]+)",
                      lambda m: f"{m.group(1)}{float(m.group(2)) - 0.006:.4f}", text, flags=re.M)
        copy = work / path.name
        copy.write_text(text)
        changed.append(str(copy))
    results.append(expect_failure(
        "shift hold 6 ps under the start", report_arguments + ["--start-timing", *start_timing,
                                                               "--eco-timing", *changed,
                                                               "--eco-skew", str(flow / "clock_eco" / "report.log")],
        "shift hold fell"))

    if not all(results):
        say("ECO self-test: FAIL")
        sys.exit(1)
    say("ECO self-test: PASS, every bad input was detected")


if __name__ == "__main__":
    main()
