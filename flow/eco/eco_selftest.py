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

    # Judge the start's own figures against doctored copies of them
    # With the start on both sides the rule must pass, so each doctored figure is the only change.
    report_arguments = [sys.executable, str(HERE / "eco_report.py"), "--plan", str(flow / "patch.json"),
                        "--start-def", str(start / "final.def"), "--eco-def", str(flow / "final.def"),
                        "--start-chains", str(start / "reports" / "scan_chains.tsv"),
                        "--eco-chains", str(work / "scan_chains.tsv"),
                        "--report", str(work / "eco_report.txt")]
    start_skew = flow / "clock_start" / "report.log"
    start_timing = sorted((flow / "reports").glob("timing_start_*.log"))
    if len(start_timing) != 4 or not start_skew.is_file():
        say("ECO self-test: FAIL, the start's four timing logs and clock report are needed")
        sys.exit(1)

    def report_command(skew=None, timing=None, start_side=None):
        skew_path = skew or start_skew
        timing_paths = timing or start_timing
        start_skew_path, start_timing_paths = start_side or (start_skew, start_timing)
        return report_arguments + ["--start-skew", str(start_skew_path), "--eco-skew", str(skew_path),
                                   "--start-timing", *map(str, start_timing_paths),
                                   "--eco-timing", *map(str, timing_paths)]

    def doctor_skew(name, domain, change):
        pattern = rf"^({domain}\s+\d+\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)"
        text, count = re.subn(pattern, change, start_skew.read_text(), flags=re.M)
        if count != 1:
            say(f"ECO self-test: FAIL, no {domain} line to change")
            sys.exit(1)
        path = work / f"skew_{name}.log"
        path.write_text(text)
        return path

    def doctor_timing(name, key, change):
        pattern = rf"^(GROUP {key} )(-?[\d.]+)(.*)$"
        copies, total = [], 0
        for source in start_timing:
            text, count = re.subn(pattern, change, source.read_text(), flags=re.M)
            total += count
            copy = work / f"{name}_{source.name}"
            copy.write_text(text)
            copies.append(copy)
        if total != 1:
            say(f"ECO self-test: FAIL, no GROUP {key} line to change")
            sys.exit(1)
        return copies

    def shifted(delta):
        return lambda m: f"{m.group(1)}{float(m.group(2)) + delta:.4f}{m.group(3)}"

    def raised_skew(delta):
        return lambda m: f"{m.group(1)}{float(m.group(2)) + delta:.3f}{m.group(3)}{float(m.group(4)) + delta:.3f}"

    status, output = run(report_command())
    if status == 0 and "ECO: PASS" in output:
        say("ECO self-test start against itself: passed")
        results.append(True)
    else:
        say(f"ECO self-test start against itself: NOT passed (exit status {status})")
        say(output[-2000:])
        results.append(False)

    # Skew rises, a skew over its limit, a missing domain and an unreadable one
    results.append(expect_failure(
        "clk_core skew 10 ps over the start",
        report_command(skew=doctor_skew("core", "clk_core_gated", raised_skew(0.010))),
        "clk_core_gated skew rose 10.0 ps"))
    results.append(expect_failure(
        "rx_clk1 skew 6 ps over the start",
        report_command(skew=doctor_skew("rx1", "rx_clk1", raised_skew(0.006))), "rx_clk1 skew rose 6.0 ps"))
    over = doctor_skew("cfg", "clk_cfg", lambda m: f"{m.group(1)}{m.group(2)}{m.group(3)}0.601")
    results.append(expect_failure(
        "clk_cfg skew over 0.6 ns at both ends", report_command(skew=over, start_side=(over, start_timing)),
        "clk_cfg skew 0.601 ns is over 0.6 ns"))
    missing = work / "skew_missing.log"
    missing.write_text(re.sub(r"^rx_clk2\s.*\n", "", start_skew.read_text(), flags=re.M))
    results.append(expect_failure(
        "rx_clk2 missing from the clock report", report_command(skew=missing),
        "rx_clk2 skew not measured on the ECO database"))
    unread = work / "skew_unread.log"
    unread.write_text(re.sub(r"^rx_clk3\s.*$", "rx_clk3              0        -        -        -       2.70      "
                             "0.60  FAIL (no sinks)", start_skew.read_text(), flags=re.M))
    results.append(expect_failure(
        "rx_clk3 line unreadable", report_command(skew=unread), "unparsed line 'rx_clk3"))

    # Hold and setup losses, a negative hold, a missing domain, a missing log and an unreadable line
    results.append(expect_failure(
        "shift hold of rx_clk2 6 ps under the start",
        report_command(timing=doctor_timing("hold", "shift fast hold rx_clk2", shifted(-0.006))),
        "shift fast hold rx_clk2 fell 6.0 ps"))
    negative = doctor_timing("negative", "func fast hold rx_clk0", lambda m: f"{m.group(1)}-0.0010{m.group(3)}")
    results.append(expect_failure(
        "func hold of rx_clk0 negative at both ends",
        report_command(timing=negative, start_side=(start_skew, negative)),
        "func fast hold rx_clk0 -0.0010 ns is below 0 ns"))
    late = doctor_timing("late", "func slow setup rx_clk3", lambda m: f"{m.group(1)}-0.0010{m.group(3)}")
    results.append(expect_failure(
        "func setup of rx_clk3 negative at both ends",
        report_command(timing=late, start_side=(start_skew, late)),
        "func slow setup rx_clk3 -0.0010 ns is below 0 ns"))
    results.append(expect_failure(
        "rx_clk1 missing from the shift hold figures",
        report_command(timing=doctor_timing("gone", "shift fast hold rx_clk1", lambda m: "")),
        "shift fast hold rx_clk1 not measured on the ECO database"))
    results.append(expect_failure(
        "func slow timing log missing",
        report_command(timing=[path for path in start_timing if not path.name.endswith("func_slow.log")]
                       + [work / "timing_eco_func_slow.log.absent"]),
        "timing_eco_func_slow.log.absent is missing"))
    results.append(expect_failure(
        "shift hold of clk_cfg unreadable",
        report_command(timing=doctor_timing("unread", "shift fast hold clk_cfg",
                                            lambda m: f"{m.group(1)}n/a{m.group(3)}")),
        "unparsed line 'GROUP shift fast hold clk_cfg n/a"))

    if not all(results):
        say("ECO self-test: FAIL")
        sys.exit(1)
    say("ECO self-test: PASS, every bad input was detected")


if __name__ == "__main__":
    main()
