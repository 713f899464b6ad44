# Bad-input test of the clock tree report

import os
import re
import subprocess
import sys
import threading
import time

import odb

REPORT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_report.tcl")
DOMAIN = "rx_clk0"
SINK_PREFIX = "g_port\\[0\\].u_port_rx/rx_toggle$"
DELAY_CELL = "sg13g2_dlygate4sd3_1"
DELAY_CELLS = 4
TIMEOUT = 1800


def log(message):
    print(f"clock tree selftest: {message}", flush=True)


def stop(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def plant_fault(good, bad):
    db = odb.dbDatabase.create()
    if odb.read_db(db, good) is None:
        stop(f"cannot read {good}")
    block = db.getChip().getBlock()
    sinks = [inst for inst in block.getInsts() if inst.getName().startswith(SINK_PREFIX)]
    if len(sinks) != 1:
        stop(f"found {len(sinks)} instances named {SINK_PREFIX}*, expected one")
    sink = sinks[0]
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
    return f"{name}/CLK"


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
        found = re.match(r"^(clk_core_gated|clk_core_free|clk_cfg|rx_clk[0-3])\s+\d+\s.*\s(PASS|FAIL)", line)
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
    bad = os.path.join(folder, "clock_selftest.odb")
    sink = plant_fault(good, bad)

    # Report on both databases side by side
    log("running the report on the good and the bad database")
    good_run = start_report(good, os.path.join(folder, "good"))
    bad_run = start_report(bad, os.path.join(folder, "bad"))
    good_status, _, good_verdicts = finish_report(*good_run)
    bad_status, bad_output, bad_verdicts = finish_report(*bad_run)
    log(f"good database: exit {good_status}, "
        + ", ".join(f"{domain} {verdict}" for domain, (verdict, _) in good_verdicts.items()))
    log(f"bad database: exit {bad_status}, "
        + ", ".join(f"{domain} {verdict}" for domain, (verdict, _) in bad_verdicts.items()))

    # Require the fault to be found where it was planted, and nowhere else
    problems = []
    if len(good_verdicts) != 7 or len(bad_verdicts) != 7:
        problems.append("a report did not give all seven domains")
    if bad_status == 0 or "clock tree: FAIL" not in bad_output:
        problems.append("the report passed the bad database")
    verdict, line = bad_verdicts.get(DOMAIN, ("none", ""))
    if verdict != "FAIL" or f"latest {sink}" not in line:
        problems.append(f"{DOMAIN} is not failed on {sink}: {line or 'no line'}")
    for domain, (verdict, _) in good_verdicts.items():
        if domain != DOMAIN and bad_verdicts.get(domain, ("none",))[0] != verdict:
            problems.append(f"{domain} changed from {verdict} on the bad database")
    if problems:
        stop("; ".join(problems))
    log(f"PASS, the report failed {DOMAIN} on the delayed sink and left the other domains as they were "
        f"({time.monotonic() - started:.0f} s)")


main()
