# Bad-input test of the clock tree report

import os
import re
import subprocess
import sys
import threading
import time

import odb

REPORT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_report.tcl")
LATE_SINK_PREFIX = "g_port\\[0\\].u_port_rx/rx_toggle$"
EARLY_SINK_PREFIX = "u_clock_reset/s_axil_phase"
DOMAINS = 8
DELAY_CELL = "sg13g2_dlygate4sd3_1"
DELAY_CELLS = 4
TIMEOUT = 1800


def log(message):
    print(f"clock tree selftest: {message}", flush=True)


def stop(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def read_block(good):
    db = odb.dbDatabase.create()
    if odb.read_db(db, good) is None:
        stop(f"cannot read {good}")
    return db, db.getChip().getBlock()


def find_sink(block, prefix):
    sinks = [inst for inst in block.getInsts()
             if inst.getName().startswith(prefix) and inst.findITerm("CLK") is not None]
    if len(sinks) != 1:
        stop(f"found {len(sinks)} registers named {prefix}*, expected one")
    return sinks[0]


def plant_late_sink(good, bad):
    db, block = read_block(good)
    sink = find_sink(block, LATE_SINK_PREFIX)
    master = db.findMaster(DELAY_CELL)
    if master is None:
        stop(f"{DELAY_CELL} is not in the database's libraries")

    # Put a chain of delay cells between the sink and its clock net
    clock_pin = sink.findITerm("CLK")
    net = clock_pin.getNet()
    clock_pin.disconnect()
    x, y = sink.getLocation()
    for index in range(DELAY_CELLS):
        cell = odb.dbInst_create(block, master, f"selftest_clock_delay_{index}")
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        cell.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"selftest_clock_delay_{index}")
        cell.findITerm("X").connect(net)
    clock_pin.connect(net)
    odb.write_db(db, bad)
    name = sink.getName().replace("\\", "")
    log(f"planted fault: {DELAY_CELLS} x {DELAY_CELL} ahead of {name}/CLK, written to {bad}")
    return f"latest {name}/CLK"


def trunk_net(sink):
    net = sink.findITerm("CLK").getNet()
    for _ in range(32):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getName().startswith("clock_trunk"):
            return net
        if not re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
            break
        net = inst.findITerm("A").getNet()
    stop(f"no clock_trunk buffer found behind {sink.getName()}")


def plant_early_sink(good, bad):
    db, block = read_block(good)
    sink = find_sink(block, EARLY_SINK_PREFIX)

    # Clock one free-running register from the trunk, ahead of the free-running tree's delay cells
    # The trunk ends at the hub beside the register, so the other domains keep their arrivals.
    net = trunk_net(sink)
    clock_pin = sink.findITerm("CLK")
    clock_pin.disconnect()
    clock_pin.connect(net)
    odb.write_db(db, bad)
    name = sink.getName().replace("\\", "")
    log(f"planted fault: {name}/CLK taken off its tree onto the trunk net {net.getName()}, written to {bad}")
    return f"earliest {name}/CLK"


def start_report(database, folder):
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, CLOCK_TREE_ODB=database, CLOCK_REPORT_DIR=folder)
    log_path = os.path.join(folder, "report.log")
    stream = open(log_path, "w")
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", REPORT],
                               stdout=stream, stderr=subprocess.STDOUT, env=environment)
    return process, stream, log_path


def finish_report(process, stream, log_path):
    timer = threading.Timer(TIMEOUT, process.kill)
    timer.start()
    process.wait()
    timer.cancel()
    stream.close()
    with open(log_path) as text:
        output = text.read()
    verdicts = {}
    for line in output.splitlines():
        found = re.match(r"^(clk_core|clk_core_gated|clk_core_free|clk_cfg|rx_clk[0-3])\s+\d+\s.*\s(PASS|FAIL)", line)
        if found:
            verdicts[found.group(1)] = (found.group(2), line)
    return process.returncode, output, verdicts


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--"]
    if len(args) != 2:
        stop("usage: clock_tree_selftest.py TREE.odb OUT_FOLDER")
    good, folder = args
    if not os.path.isfile(good):
        stop(f"{good} is missing")
    os.makedirs(folder, exist_ok=True)
    started = time.monotonic()

    # Plant a late MII sink, and a clk_core sink that is early against the gated tree alone
    # The early sink adds a load to the trunk, which can move clk_cfg by a few picoseconds, so that
    # fault must leave only clk_core's two parts as they were.
    faults = {
        "late": ("rx_clk0", plant_late_sink(good, os.path.join(folder, "late_sink.odb")), None),
        "early": ("clk_core", plant_early_sink(good, os.path.join(folder, "early_sink.odb")),
                  ("clk_core_gated", "clk_core_free")),
    }

    # Report on the good and both bad databases side by side
    log("running the report on the good database and the two bad ones")
    runs = {"good": start_report(good, os.path.join(folder, "good"))}
    for fault in faults:
        runs[fault] = start_report(os.path.join(folder, f"{fault}_sink.odb"), os.path.join(folder, fault))
    results = {name: finish_report(*run) for name, run in runs.items()}
    for name, (status, _, verdicts) in results.items():
        log(f"{name} database: exit {status}, "
            + ", ".join(f"{domain} {verdict}" for domain, (verdict, _) in verdicts.items()))

    # Require each fault to be found where it was planted, and nowhere else
    problems = []
    good_status, _, good_verdicts = results["good"]
    if len(good_verdicts) != DOMAINS:
        problems.append(f"the report on the good database gave {len(good_verdicts)} of {DOMAINS} domains")
    for fault, (domain, sink, kept) in faults.items():
        status, output, verdicts = results[fault]
        if len(verdicts) != DOMAINS:
            problems.append(f"the report on the {fault} database gave {len(verdicts)} of {DOMAINS} domains")
        if status == 0 or "clock tree: FAIL" not in output:
            problems.append(f"the report passed the {fault} database")
        verdict, line = verdicts.get(domain, ("none", ""))
        if verdict != "FAIL" or sink not in line:
            problems.append(f"{domain} is not failed on {sink} in the {fault} database: {line or 'no line'}")
        for other, (good_verdict, _) in good_verdicts.items():
            if kept is not None and other not in kept:
                continue
            if other != domain and verdicts.get(other, ("none",))[0] != good_verdict:
                problems.append(f"{other} changed from {good_verdict} in the {fault} database")
    if problems:
        stop("; ".join(problems))
    log("PASS, the report failed rx_clk0 on the delayed sink and left the other domains as they were, and "
        "failed clk_core on the early free-running sink while both of its parts kept their verdicts "
        f"({time.monotonic() - started:.0f} s)")


main()
