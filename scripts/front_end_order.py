#!/usr/bin/env python3
# Receive clock stops in event order

import argparse
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

import xcheck
from xcheck import CheckError, compile_bench, elaborate, require_file, require_tool

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "front_end_order" / "front_end_order_tb.sv"
TOP = "front_end_order_tb"
PATCHES = ROOT / "tests" / "front_end_order"

# First edge after a restart at which a frame must be received
WINDOW_EDGE = 7
EDGES = range(2, 16)
CLOSE_EDGES = range(1, 11)

# Simulated time allowed for each port's scenario, about twice the longest
LIMIT_US_PER_SCENARIO = 60

# Bad inputs and the part of the check that each must fail
SELFTESTS = [
    ("rtl_1_2_1", "rtl_1_2_1.patch", "window", "release 1.2.1 port_rx and port_monitor"),
    ("no_counted_mask", "no_counted_mask.patch", "double", "port_monitor counting lost in place of fresh"),
]

SCENARIO = re.compile(r"SCENARIO port=(\d+) index=(\d+) kind=(idle|cut|close) level=(high|low) stop_ns=(\d+) "
                      r"second_stop_ns=(\d+) count=(\d+) edge=(\d+) cut=(\d+) first=(\d+) second=(\d+) "
                      r"rx_frames=(\d+) fcs_errors=(\d+) length_errors=(\d+) overflow_drops=(\d+) link_drops=(\d+)")
DELIVERED = re.compile(r"DELIVERED port=(\d+) scenario=(\d+) role=(\d+) words=(\d+) at=([\d.]+)")
DONE = re.compile(r"DONE frames=(\d+) descriptors=(\d+) cycles=(\d+)")
FIELDS = ["port", "index", "kind", "level", "stop_ns", "second_stop_ns", "count", "edge", "cut", "first", "second",
          "rx_frames", "fcs_errors", "length_errors", "overflow_drops", "link_drops"]


def log(message):
    print(f"front_end_order: {message}", flush=True)


def simulate(binary, work, name, arguments, timeout):
    command = [require_tool("vvp"), "-n", str(binary)] + arguments
    log(f"simulating {' '.join(arguments)}")
    started = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    parsed = {"scenarios": [], "delivered": [], "errors": [], "done": None, "other": []}
    try:
        with open(work / f"{name}_sim.log", "w") as transcript:
            for line in process.stdout:
                transcript.write(line)
                line = line.rstrip("\n")
                found = SCENARIO.fullmatch(line)
                if found:
                    values = dict(zip(FIELDS, found.groups()))
                    scenario = {key: value if key in ("kind", "level") else int(value)
                                for key, value in values.items()}
                    parsed["scenarios"].append(scenario)
                    if len(parsed["scenarios"]) % 20 == 0:
                        log(f"{len(parsed['scenarios'])} scenarios reported")
                elif DELIVERED.fullmatch(line):
                    parsed["delivered"].append(tuple(int(value) for value in DELIVERED.fullmatch(line).groups()[:3]))
                elif line.startswith("ERROR"):
                    parsed["errors"].append(line)
                    log(f"testbench: {line}")
                elif line.startswith("PROGRESS "):
                    log(line[len("PROGRESS "):])
                elif DONE.fullmatch(line):
                    parsed["done"] = tuple(int(value) for value in DONE.fullmatch(line).groups())
                elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\w+\)", line):
                    pass
                else:
                    parsed["other"].append(line)
        process.wait()
    finally:
        timer.cancel()
    if process.returncode != 0:
        raise CheckError(f"vvp stopped with status {process.returncode} (see {name}_sim.log)")
    if parsed["other"]:
        raise CheckError(f"unparsed simulation output: {parsed['other'][0]} (see {name}_sim.log)")
    log(f"simulated in {time.monotonic() - started:.1f} s")
    return parsed


# Judge each scenario and collect the failures by kind
def judge(parsed):
    failures = {"window": [], "counted": [], "double": [], "link": [], "cut": [], "second": [], "run": []}
    for scenario in parsed["scenarios"]:
        where = (f"port {scenario['port']} scenario {scenario['index']} ({scenario['kind']} stop held "
                 f"{scenario['level']}, {scenario['stop_ns']} ns")
        if scenario["kind"] == "close":
            where += f", {scenario['count']} edges, {scenario['second_stop_ns']} ns"
        else:
            where += f", frame at edge {scenario['edge']}"
        where += ")"
        delivered = scenario["first"] + scenario["second"]
        link_expected = 0 if scenario["kind"] == "idle" else 1
        if scenario["kind"] != "close" and scenario["edge"] != scenario["count"]:
            failures["run"].append(f"{where}: the frame came at edge {scenario['edge']}, planned {scenario['count']}")
        if scenario["kind"] != "close" and scenario["edge"] >= WINDOW_EDGE and not scenario["first"]:
            failures["window"].append(f"{where}: the first frame was ignored")
        if scenario["rx_frames"] != delivered or scenario["fcs_errors"] or scenario["length_errors"] \
                or scenario["overflow_drops"]:
            failures["counted"].append(
                f"{where}: {delivered} frames streamed, counters moved by RX_FRAMES {scenario['rx_frames']}, "
                f"FCS_ERRORS {scenario['fcs_errors']}, LENGTH_ERRORS {scenario['length_errors']}, "
                f"OVERFLOW_DROPS {scenario['overflow_drops']}")
        if scenario["link_drops"] > link_expected and link_expected:
            failures["double"].append(f"{where}: LINK_DROPS moved by {scenario['link_drops']}, expected 1")
        elif scenario["link_drops"] != link_expected:
            failures["link"].append(f"{where}: LINK_DROPS moved by {scenario['link_drops']}, "
                                   f"expected {link_expected}")
        if scenario["cut"]:
            failures["cut"].append(f"{where}: the cut frame was streamed")
        if scenario["second"] != 1:
            failures["second"].append(f"{where}: the last frame was streamed {scenario['second']} times")
    reported = {(scenario["port"], scenario["index"]) for scenario in parsed["scenarios"]}
    for port, index, role in parsed["delivered"]:
        if (port, index) not in reported:
            failures["run"].append(f"port {port} scenario {index}: frame of role {role} streamed after its report")
    failures["run"] += parsed["errors"]
    if parsed["done"] is None:
        failures["run"].append("the simulation ended without its DONE line")
    elif parsed["done"][0] != parsed["done"][1] or parsed["done"][0] != len(parsed["delivered"]):
        failures["run"].append(f"{parsed['done'][0]} payload frames, {parsed['done'][1]} descriptors and "
                               f"{len(parsed['delivered'])} recognized frames")
    return failures


def report(parsed, planned):
    scenarios = parsed["scenarios"]
    if len(scenarios) != planned:
        log(f"{len(scenarios)} of {planned} planned scenarios reported")

    # window table by edge, idle and cut
    print("Restart window: frames ignored by edge of their first rx_dv high after the restart")
    print(f"{'edge':>4}  {'idle stops':>16}  {'cut stops':>16}")
    for edge in EDGES:
        cells = []
        for kind in ("idle", "cut"):
            group = [s for s in scenarios if s["kind"] == kind and s["edge"] == edge]
            ignored = sum(1 for s in group if not s["first"])
            share = f"{100 * ignored / len(group):.0f}%" if group else "-"
            cells.append(f"{ignored} of {len(group)} ({share})")
        print(f"{edge:>4}  {cells[0]:>16}  {cells[1]:>16}", flush=True)

    # close-stop table by edge count
    print("Close stops: LINK_DROPS step by rising edges between the two stops")
    print(f"{'edges':>5}  {'stops':>5}  steps")
    for count in CLOSE_EDGES:
        group = [s for s in scenarios if s["kind"] == "close" and s["count"] == count]
        steps = defaultdict(int)
        for scenario in group:
            steps[scenario["link_drops"]] += 1
        text = ", ".join(f"{step}: {steps[step]}" for step in sorted(steps)) or "-"
        print(f"{count:>5}  {len(group):>5}  {text}", flush=True)


def run_check(rtl_dir, work, name, arguments, timeout):
    elaborated, _, macros, sram_dir, cells = elaborate(rtl_dir, work, name)
    binary = compile_bench(elaborated, macros, sram_dir, cells, work, name, testbench=TESTBENCH, top=TOP)
    return simulate(binary, work, name, arguments, timeout)


def planned_count(window_repeats, close_repeats):
    return window_repeats * len(EDGES) * 4 + close_repeats * len(CLOSE_EDGES) * 2


def summary(failures):
    return ", ".join(f"{len(items)} {kind}" for kind, items in failures.items() if items) or "none"


def print_failures(failures):
    for kind, items in failures.items():
        for item in items[:5]:
            print(f"FAIL {kind}: {item}", flush=True)
        if len(items) > 5:
            print(f"FAIL {kind}: {len(items) - 5} more", flush=True)


def patched_rtl(rtl_dir, work, name, patch):
    copy = work / f"{name}_src"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy / "rtl")
    log(f"applying {patch.relative_to(ROOT)} to a copy of the RTL")
    subprocess.run(["patch", "-d", str(copy), "-p1", "--no-backup-if-mismatch", "--quiet", "-i",
                    str(require_file(patch, "patch"))], check=True)
    return copy / "rtl"


# Run each bad input and require the failure it was made for
def selftest(rtl_dir, work, arguments, timeout, planned):
    missed = []
    for name, patch, expected, description in SELFTESTS:
        started = time.monotonic()
        log(f"selftest {name}: {description}")
        try:
            parsed = run_check(patched_rtl(rtl_dir, work, name, PATCHES / patch), work, name, arguments, timeout)
        except (CheckError, subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
            log(f"selftest {name}: NOT detected, the check did not run to a verdict ({error})")
            missed.append(name)
            continue
        report(parsed, planned)
        failures = judge(parsed)
        print_failures(failures)
        if not failures[expected]:
            log(f"selftest {name}: NOT detected, no {expected} failure (failures: {summary(failures)})")
            missed.append(name)
            continue
        log(f"selftest {name}: detected, {len(failures[expected])} {expected} failures, the first: "
            f"{failures[expected][0]} ({time.monotonic() - started:.0f} s)")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Receive clock stops in event order")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--window-repeats", type=int, default=6, help="stops of each edge, kind and level")
    parser.add_argument("--close-repeats", type=int, default=8, help="close stop pairs of each edge count and level")
    parser.add_argument("--seed", type=int, default=1, help="seed of the stop lengths and frames")
    parser.add_argument("--timeout", type=int, default=600, help="time-out of each simulation in s")
    parser.add_argument("--selftest", action="store_true", help="run the bad inputs and require FAIL")
    args = parser.parse_args()

    xcheck.PREFIX = "front_end_order"
    started = time.monotonic()
    planned = planned_count(args.window_repeats, args.close_repeats)
    arguments = [f"+window_repeats={args.window_repeats}", f"+close_repeats={args.close_repeats}",
                 f"+seed={args.seed}", f"+limit_us={LIMIT_US_PER_SCENARIO * planned // 4 + 500}"]
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        rtl_dir = Path(args.rtl_dir).resolve()
        if not rtl_dir.is_dir():
            raise CheckError(f"RTL folder {rtl_dir} is missing")

        if args.selftest:
            missed = selftest(rtl_dir, work, arguments, args.timeout, planned)
            if missed:
                log(f"selftest: FAIL, not detected: {', '.join(missed)}")
                return 1
            log(f"selftest: PASS, both bad inputs failed as required ({time.monotonic() - started:.0f} s)")
            return 0

        parsed = run_check(rtl_dir, work, "front_end_order", arguments, args.timeout)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        log(f"FAIL, {error}")
        return 1

    report(parsed, planned)
    failures = judge(parsed)
    if len(parsed["scenarios"]) != planned:
        failures["run"].append(f"{len(parsed['scenarios'])} of {planned} scenarios reported")
    if any(failures.values()):
        print_failures(failures)
        log(f"FAIL, {summary(failures)}")
        return 1
    log(f"PASS, {planned} scenarios: every frame from edge {WINDOW_EDGE} on received, ignored frames counted "
        f"nowhere, every cut frame counted once and every last frame streamed ({time.monotonic() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
