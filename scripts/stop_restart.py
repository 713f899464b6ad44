#!/usr/bin/env python3
# Stop/restart test on the RTL and the final netlist

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

from power_ratio import (CheckError, cell_models, kit_paths, macro_models, netlist_macros, require_file,
                         require_tool)

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "naos_ppe_tb.sv"
BENCH_TOP = "naos_ppe_tb"
RUN = "stop_restart"
PORTS = 4
CYCLE_LIMIT = 50000
STOPS_PER_PORT = 3
STOP_MIN_NS = 1000.0
STOP_MAX_NS = 10000.0

# A stop of 80 ns or less is never a link loss, so such a pause inside a frame is not one of the
# test's stops. Every longer stop with rx_dv high is one, and must lie within the limits.
PAUSE_NS = 80.0

STAMP = re.compile(r"^\[\s*(-?\d+\.\d+) ns\] (.*)$")
TRAFFIC_LINE = re.compile(r"stop_restart: (\d+) frames checked, (\d+) clk_core cycles of traffic")
PORT_LINE = re.compile(r"stop_restart port (\d+): (\d+) frames expected, (\d+) delivered, "
                       r"(\d+) failed their check, (\d+) never came out")
STOP_LINE = re.compile(r"stop_restart port (\d+) stop (\d+): start (\d+\.\d+) ns, length (\d+\.\d+) ns, "
                       r"restart (-?\d+\.\d+) ns, (?:rx_dv high after (-?\d+) bytes|rx_dv low)")
NEXT_LINE = re.compile(r"stop_restart port (\d+) stop (\d+): next frame (?:matches no pending expectation|"
                       r"of (\d+) bytes, (\d+) pending matches, (?:not delivered|"
                       r"checked at (\d+\.\d+) ns, (passed|failed)))")
FIGURE_LINE = re.compile(r"^FIGURE cycles (\d+)$")
TROUBLE = re.compile(r"\bERROR\b|%Error|%Fatal|BENCH FAIL|Assertion failed")


def log(message):
    print(f"stop_restart: {message}", flush=True)


# Log of the run

def parse_log(text):
    parsed = {"traffic": None, "total_cycles": None, "verdicts": [], "trouble": [],
              "ports": {}, "stops": {}, "next": {}}
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.rstrip()
        if TROUBLE.search(line):
            parsed["trouble"].append(line.strip())
        if line.startswith("BENCH "):
            parsed["verdicts"].append(line)
        figure = FIGURE_LINE.match(line)
        if figure:
            parsed["total_cycles"] = int(figure.group(1))
        stamped = STAMP.match(line)
        if not stamped or not stamped.group(2).startswith(f"{RUN}:") and \
                not stamped.group(2).startswith(f"{RUN} port"):
            continue
        message = stamped.group(2)

        # Lines of the run's own report
        found = TRAFFIC_LINE.fullmatch(message)
        if found:
            if parsed["traffic"] is not None:
                raise CheckError(f"line {number}: a second traffic line: {message}")
            parsed["traffic"] = {"frames": int(found.group(1)), "cycles": int(found.group(2))}
            continue
        found = PORT_LINE.fullmatch(message)
        if found:
            port = int(found.group(1))
            if port in parsed["ports"]:
                raise CheckError(f"line {number}: port {port} reported twice")
            parsed["ports"][port] = dict(zip(("expected", "delivered", "failed", "lost"),
                                             (int(value) for value in found.groups()[1:])))
            continue
        found = STOP_LINE.fullmatch(message)
        if found:
            key = (int(found.group(1)), int(found.group(2)))
            if key in parsed["stops"]:
                raise CheckError(f"line {number}: port {key[0]} stop {key[1]} reported twice")
            parsed["stops"][key] = {"start": float(found.group(3)), "length": float(found.group(4)),
                                    "restart": float(found.group(5)),
                                    "bytes": None if found.group(6) is None else int(found.group(6))}
            continue
        found = NEXT_LINE.fullmatch(message)
        if found:
            key = (int(found.group(1)), int(found.group(2)))
            if key in parsed["next"]:
                raise CheckError(f"line {number}: next frame of port {key[0]} stop {key[1]} reported twice")
            if found.group(3) is None:
                state = "unexpected"
            elif found.group(5) is None:
                state = "missing"
            else:
                state = found.group(6)
            parsed["next"][key] = {"state": state,
                                   "bytes": None if found.group(3) is None else int(found.group(3)),
                                   "matches": None if found.group(4) is None else int(found.group(4)),
                                   "arrival": None if found.group(5) is None else float(found.group(5))}
            continue
        raise CheckError(f"line {number}: unparsed line: {line}")
    return parsed


def stop_kind(stop):
    if stop["bytes"] is None:
        return "idle"
    return "pause" if stop["length"] <= PAUSE_NS else "test"


def overlaps(first, second):
    return first["start"] < second["restart"] and second["start"] < first["restart"]


def judge(parsed):
    problems = []

    # Verdict of the bench
    if parsed["trouble"]:
        problems.append(f"the testbench reported {len(parsed['trouble'])} errors, first: {parsed['trouble'][0]}")
    if not parsed["verdicts"]:
        problems.append("no BENCH verdict line")
    elif parsed["verdicts"][-1] != "BENCH PASS":
        problems.append(f"verdict {parsed['verdicts'][-1]}")
    if parsed["total_cycles"] is None:
        problems.append("no FIGURE cycles line")

    # Cycles of the case traffic
    if parsed["traffic"] is None:
        problems.append("no stop_restart traffic line")
    elif parsed["traffic"]["cycles"] >= CYCLE_LIMIT:
        problems.append(f"the traffic took {parsed['traffic']['cycles']} clk_core cycles, "
                        f"the limit is under {CYCLE_LIMIT}")

    # Frames of each port
    for port in range(PORTS):
        figures = parsed["ports"].get(port)
        if figures is None:
            problems.append(f"no frame line for port {port}")
            continue
        if figures["expected"] == 0:
            problems.append(f"port {port} expected no frames")
        if figures["delivered"] != figures["expected"]:
            problems.append(f"port {port} delivered {figures['delivered']} of {figures['expected']} frames")
        if figures["failed"]:
            problems.append(f"port {port}: {figures['failed']} of its frames failed their check")
        if figures["lost"]:
            problems.append(f"port {port}: {figures['lost']} of its frames never came out")
    extra = sorted(set(parsed["ports"]) - set(range(PORTS)))
    if extra:
        problems.append(f"frame lines for unknown ports {extra}")

    # Stops and the frame after each
    for key in sorted(set(parsed["next"]) - set(parsed["stops"])):
        problems.append(f"next frame of port {key[0]} stop {key[1]} without its stop line")
    for port in range(PORTS):
        numbers = sorted(number for stop_port, number in parsed["stops"] if stop_port == port)
        if numbers != list(range(1, len(numbers) + 1)):
            problems.append(f"port {port}: stop lines {numbers} are not numbered from 1 without a gap")
        tests = [number for number in numbers if stop_kind(parsed["stops"][(port, number)]) == "test"]
        if len(tests) != STOPS_PER_PORT:
            problems.append(f"port {port} was stopped {len(tests)} times mid-frame, the test needs {STOPS_PER_PORT}")
        for number in numbers:
            stop = parsed["stops"][(port, number)]
            name = f"port {port} stop {number}"
            if stop["restart"] < 0.0 or abs(stop["restart"] - stop["start"] - stop["length"]) > 1.0:
                problems.append(f"{name}: restart at {stop['restart']} ns does not follow its start and length")
            if (port, number) not in parsed["next"]:
                problems.append(f"{name}: no next frame line")
            if stop_kind(stop) != "test":
                continue
            if not STOP_MIN_NS <= stop["length"] <= STOP_MAX_NS:
                problems.append(f"{name}: {stop['length'] / 1000:.3f} us, outside 1 to 10 us")
            if stop["bytes"] < 1:
                problems.append(f"{name}: stopped before the first byte after the start delimiter")
            for other_key, other in parsed["stops"].items():
                if other_key[0] != port and stop_kind(other) != "pause" and overlaps(stop, other):
                    problems.append(f"{name}: port {other_key[0]} was stopped at the same time")
            following = parsed["next"].get((port, number))
            if following is None:
                continue
            if following["state"] == "unexpected":
                problems.append(f"{name}: the next frame matches no expected frame")
            elif following["matches"] != 1:
                problems.append(f"{name}: {following['matches']} pending frames match the next one, "
                                "so it cannot be told apart")
            elif following["state"] == "missing":
                problems.append(f"{name}: the next frame was not delivered")
            elif following["state"] != "passed":
                problems.append(f"{name}: the next frame failed its check")
            elif following["arrival"] <= stop["restart"]:
                problems.append(f"{name}: the next frame arrived before the restart")
    return problems


# Simulation

# Run in a session of its own and end the whole group on a time-out, because verilator leaves its
# make and compiler processes running when only verilator itself is killed.
def run_group(command, log_path, timeout):
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, cwd=ROOT, stdout=log_file, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout:.0f} s, see {log_path}")
    text = Path(log_path).read_text(errors="replace")
    if status != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{Path(command[0]).name} exited with {status}, see {log_path}\n{tail}")
    return text


def build_bench(name, sources, libraries, work, args, optimize):
    verilator = require_tool("verilator")
    build = work / "verilator"
    if build.exists():
        shutil.rmtree(build)
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-DFUNCTIONAL", "--top-module", BENCH_TOP, "-j", str(args.jobs), "--Mdir", str(build),
               "-o", RUN, f"-I{Path(args.bench).parent}"]

    # The gate netlist becomes C++ functions that the compiler takes far too long to optimize.
    if not optimize:
        command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
    command += [str(path) for path in sources]
    for path in libraries:
        command += ["-v", str(path)]
    started = time.monotonic()
    log(f"{name}: building with verilator, {args.jobs} jobs")
    run_group(command, work / "build.log", args.build_timeout)
    seconds = time.monotonic() - started
    log(f"{name}: built in {seconds:.0f} s")
    return build / RUN, seconds


def simulate(name, binary, work, args):
    started = time.monotonic()
    log(f"{name}: running +test={RUN}")
    text = run_group([str(binary), f"+test={RUN}"], work / "sim.log", args.timeout)
    seconds = time.monotonic() - started
    log(f"{name}: simulated in {seconds:.0f} s")
    return text, seconds


def part_sources(name, args, kit, work):
    models = work / "cell_models.v"
    text, count = cell_models(kit["cell_liberty"])
    models.write_text(text)
    bench = require_file(args.bench, "testbench")
    if name == "rtl":
        design = json.loads(require_file(args.design, "design description").read_text())
        sources = [require_file(ROOT / path, "RTL file") for path in design["files"]] + [bench]
        macros = sorted(design["macros"])
        log(f"rtl: {len(design['files'])} files of design.json, {count} cell models from Liberty")
        return sources, [models] + macro_models(macros, kit), True
    netlist = require_file(args.netlist, "final netlist")
    macros = netlist_macros(netlist.read_text())
    log(f"netlist: {netlist}, zero-delay, {count} cell models from Liberty, macros {' '.join(macros) or 'none'}")
    return [bench, netlist], [models] + macro_models(macros, kit), False


def run_part(name, args):
    result = {"name": name, "build": None, "sim": None, "parsed": None, "problems": []}
    work = Path(args.work).resolve() / name
    work.mkdir(parents=True, exist_ok=True)
    try:
        kit = kit_paths()
        sources, libraries, optimize = part_sources(name, args, kit, work)
        binary, result["build"] = build_bench(name, sources, libraries, work, args, optimize)
        text, result["sim"] = simulate(name, binary, work, args)
        result["parsed"] = parse_log(text)
        result["problems"] = judge(result["parsed"])
    except CheckError as error:
        result["problems"].append(str(error))
    for problem in result["problems"]:
        log(f"{name}: {problem}")
    log(f"{name}: {'PASS' if not result['problems'] else 'FAIL'}")
    return result


# Report

def stop_rows(result):
    parsed = result["parsed"]
    rows = []
    for (port, number), stop in sorted(parsed["stops"].items()):
        kind = stop_kind(stop)
        following = parsed["next"].get((port, number), {"state": "absent", "bytes": None, "arrival": None})
        position = "rx_dv low" if stop["bytes"] is None else f"after {stop['bytes']} bytes"
        frame = "-" if following["bytes"] is None else f"{following['bytes']} bytes"
        arrival = following["arrival"]
        after = "-" if arrival is None or stop["restart"] < 0 else f"{(arrival - stop['restart']) / 1000:.3f}"
        state = {"passed": "checked", "failed": "failed", "missing": "not delivered",
                 "unexpected": "none expected", "absent": "no line"}[following["state"]]
        rows.append([result["name"], str(port), str(number), kind, f"{stop['start'] / 1000:.3f}",
                     f"{stop['length'] / 1000:.3f}", position, frame,
                     "-" if arrival is None else f"{arrival / 1000:.3f}", after, state])
    return rows


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip(), flush=True)


def report(results):
    parts = []
    ports = []
    stops = []
    for result in results:
        parsed = result["parsed"] or {"traffic": None, "total_cycles": None, "verdicts": [], "ports": {},
                                      "stops": {}, "next": {}}
        traffic = parsed["traffic"]
        parts.append([result["name"],
                      "-" if result["build"] is None else f"{result['build']:.0f}",
                      "-" if result["sim"] is None else f"{result['sim']:.0f}",
                      "-" if traffic is None else str(traffic["cycles"]), f"under {CYCLE_LIMIT}",
                      "-" if parsed["total_cycles"] is None else str(parsed["total_cycles"]),
                      parsed["verdicts"][-1] if parsed["verdicts"] else "-",
                      "PASS" if not result["problems"] else "FAIL"])
        for port in range(PORTS):
            figures = parsed["ports"].get(port)
            if figures is None:
                ports.append([result["name"], str(port), "-", "-", "-", "-", "missing"])
                continue
            good = figures["delivered"] == figures["expected"] > 0 and not figures["failed"] and not figures["lost"]
            ports.append([result["name"], str(port), str(figures["expected"]), str(figures["delivered"]),
                          str(figures["failed"]), str(figures["lost"]), "ok" if good else "FAIL"])
        if result["parsed"]:
            stops += stop_rows(result)

    print(flush=True)
    print_table(["part", "build s", "sim s", "traffic cycles", "limit", "run cycles", "bench", "result"], parts)
    print(flush=True)
    print_table(["part", "port", "expected", "delivered", "failed check", "never came out", "result"], ports)
    print(flush=True)
    print_table(["part", "port", "stop", "kind", "start us", "length us", "position", "next frame",
                 "arrived us", "after restart us", "next frame result"], stops)
    print(flush=True)
    print(f"Test stops are the stops with rx_dv high that last over {PAUSE_NS:.0f} ns, three a port of 1 to 10 us. "
          "Pauses and idle stops are listed but not counted.")
    print("Traffic cycles run from the start of the case traffic to the drain of its last frame. Run cycles "
          "include the stop sweep that follows, whose checks are in the bench verdict.")
    if any(result["name"] == "netlist" for result in results):
        print("The netlist run is zero-delay: cell models from the Liberty functions, no SDF, no wire delays.")
    for result in results:
        for problem in result["problems"]:
            print(f"{result['name']}: {problem}")
    passed = all(not result["problems"] for result in results)
    print("PASS" if passed else "FAIL", flush=True)
    return passed


# Self-test

def change(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"the self-test could not apply its change to /{pattern}/")
    return changed


def one_frame_fewer(text):
    def fewer(match):
        return f"{match.group(1)}{int(match.group(2)) - 1}{match.group(3)}"
    return change(text, r"(stop_restart port 1: \d+ frames expected, )(\d+)( delivered)", fewer)


def twelve_us_stop(text):
    def longer(match):
        start = float(match.group(2))
        return f"{match.group(1)}length 12000.0 ns, restart {start + 12000.0:.1f} ns"
    return change(text, r"(stop_restart port 0 stop 2: start (\d+\.\d+) ns, )length \d+\.\d+ ns, restart \d+\.\d+ ns",
                  longer)


def overlapping_stop(text):
    parsed = parse_log(text)
    first = parsed["stops"][(0, 1)]
    start = first["start"] + 500.0

    def moved(match):
        return f"{match.group(1)}start {start:.1f} ns, length {match.group(2)} ns, " \
               f"restart {start + float(match.group(2)):.1f} ns"
    return change(text, r"(stop_restart port 1 stop 1: )start \d+\.\d+ ns, length (\d+\.\d+) ns, restart \d+\.\d+ ns",
                  moved)


SELFTEST_CASES = [
    ("a port that delivered one frame fewer", one_frame_fewer),
    ("a stop of 12 us", twelve_us_stop),
    ("traffic of 50,000 cycles",
     lambda text: change(text, r"(frames checked, )\d+( clk_core cycles of traffic)", r"\g<1>50000\2")),
    ("a frame that failed its check",
     lambda text: change(text, r"(stop_restart port 2: \d+ frames expected, \d+ delivered, )0( failed)", r"\g<1>1\2")),
    ("a stop between frames in place of a mid-frame stop",
     lambda text: change(text, r"(stop_restart port 2 stop 3: .*), rx_dv high after \d+ bytes$", r"\1, rx_dv low")),
    ("a next frame that was not delivered",
     lambda text: change(text, r"(stop_restart port 1 stop 3: next frame of \d+ bytes, 1 pending matches, ).*$",
                         r"\1not delivered")),
    ("a next frame that failed its check",
     lambda text: change(text, r"(stop_restart port 3 stop 3: next frame .*), passed$", r"\1, failed")),
    ("a next frame that two pending frames match",
     lambda text: change(text, r"(stop_restart port 0 stop 3: next frame of \d+ bytes, )1( pending)", r"\g<1>2\2")),
    ("a stop of another port at the same time", overlapping_stop),
    ("a missing port line", lambda text: change(text, r"^.*stop_restart port 3: .*\n", "")),
    ("a missing next frame line", lambda text: change(text, r"^.*stop_restart port 1 stop 2: next frame.*\n", "")),
    ("an unparsed stop line",
     lambda text: change(text, r"(stop_restart port 0 stop 1: start \d+\.\d+ ns, )length (\d+)\.\d+ ns",
                         r"\1length \2 us")),
    ("a bench error", lambda text: change(text, r"^(BENCH PASS)$",
                                          "[  400000.0 ns] ERROR: port 0 frame 3: data 00000000\n\\1")),
    ("no verdict", lambda text: change(text, r"^BENCH PASS\n", "")),
]


def selftest(args):
    # Take the log of a real RTL run
    if args.log:
        text = require_file(args.log, "log").read_text()
        log(f"selftest: log {args.log}")
    else:
        result = run_part("rtl", args)
        if result["problems"]:
            log("selftest: FAIL, the unchanged RTL run does not pass")
            return 1
        text = (Path(args.work).resolve() / "rtl" / "sim.log").read_text()

    # Require a pass unchanged and a failure for every change
    passed = not judge(parse_log(text))
    log(f"selftest: unchanged log {'passes' if passed else 'FAILS'}")
    for name, damage in SELFTEST_CASES:
        try:
            problems = judge(parse_log(damage(text)))
        except CheckError as error:
            if str(error).startswith("the self-test"):
                log(f"selftest: {name}: {error}")
                passed = False
                continue
            problems = [str(error)]
        if problems:
            log(f"selftest: {name}: FAIL as required ({problems[0]})")
        else:
            log(f"selftest: {name}: accepted, the check is broken")
            passed = False
    print("selftest PASS" if passed else "selftest FAIL", flush=True)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Stop/restart test on the RTL and the final netlist")
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/final.v"), help="final gate netlist")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description of the RTL part")
    parser.add_argument("--bench", default=str(BENCH), help="testbench")
    parser.add_argument("--part", action="append", choices=["rtl", "netlist"], help="part to run, repeatable")
    parser.add_argument("--work", default=str(ROOT / "build/stop_restart"), help="build folder")
    parser.add_argument("--jobs", type=int, default=2, help="verilator and C++ build jobs")
    parser.add_argument("--build-timeout", type=float, default=3600.0, help="build time limit in s")
    parser.add_argument("--timeout", type=float, default=3600.0, help="simulation time limit in s")
    parser.add_argument("--selftest", action="store_true", help="show that bad logs fail")
    parser.add_argument("--log", help="simulation log for --selftest, in place of an RTL run")
    args = parser.parse_args()
    parts = args.part or ["rtl", "netlist"]

    try:
        if args.selftest:
            return selftest(args)

        # Never start a flow stage for a missing netlist
        if "netlist" in parts and not Path(args.netlist).is_file():
            raise CheckError(f"final netlist {args.netlist} not found, it is written by the flow's final stage")
    except CheckError as error:
        log(f"ERROR {error}")
        print("FAIL", flush=True)
        return 2

    started = time.monotonic()
    results = [run_part(name, args) for name in parts]
    log(f"finished in {time.monotonic() - started:.0f} s")
    return 0 if report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
