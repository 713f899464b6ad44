#!/usr/bin/env python3
# Power breakdown by clock tree and cell kind

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_ratio  # noqa: E402
from power_ratio import CheckError, ROOT, WINDOWS, require_file, require_tool  # noqa: E402

TOLERANCE = 0.005
CLOCK_PORTS = ("clk_core", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3")
TEST_PORTS = ("scan_en", "test_mode")

# The three gates at the clk_core hub and the trees that they start
HUB_GATES = {"u_clock_reset/u_root_gate/": "clk_core_gated",
             "u_clock_reset/u_slow_gate/": "clk_slow",
             "u_clock_reset/u_cfg_gate/": "clk_cfg"}
DOMAINS = ("clk_core", "clk_core_gated", "clk_core_free", "clk_slow", "clk_cfg",
           "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3")
DOMAIN_TITLES = {"clk_core": "clk_core shared", "clk_core_gated": "clk_core gated",
                 "clk_core_free": "clk_core free-running"}
CLOCK_CATEGORIES = ("trunk", "delay", "leaf", "other", "gate", "dummy", "pins")
CATEGORY_TITLES = {"trunk": "trunk", "delay": "delay chains", "leaf": "leaf buffers",
                   "other": "other tree buffers", "gate": "clock gates", "dummy": "dummy loads",
                   "pins": "register and SRAM clock pins"}
COLUMN_TITLES = {"trunk": "trunk", "delay": "delay", "leaf": "leaf", "other": "other", "gate": "gates",
                 "dummy": "dummy"}
REST_ROWS = ("registers", "spares", "combinational", "hold", "repair", "tie", "test_tree", "antenna", "fill")
REST_TITLES = {"registers": "registers", "spares": "spare cells", "combinational": "combinational logic",
               "hold": "hold cells", "repair": "repair buffers", "tie": "tie cells",
               "test_tree": "scan_en and test_mode trees", "antenna": "antenna diodes",
               "fill": "fill", "sram": "SRAM macros"}

DELAY_NAME = re.compile(r"(^|_)delaybuf_|_delay_\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|input|output|place|max_length|max_cap|load_slew|fanout|"
                         r"clone|gate_clone)\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")


def log(message):
    print(f"power_breakdown: {message}", flush=True)


# Cell kinds from Liberty

def cell_kinds(liberty_path):
    library = power_ratio.parse_liberty(Path(liberty_path).read_text()).children("library")
    if not library:
        raise CheckError(f"no library group in {liberty_path}")
    kinds = {}
    for cell in library[0].children("cell"):
        name = cell.arguments[0]
        pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") != "internal"]
        inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        function = outputs[0].attributes.get("function", "").replace(" ", "") if len(outputs) == 1 else ""
        clock_pins = {pin.arguments[0] for pin in inputs if pin.attributes.get("clock") == "true"}
        if cell.attributes.get("clock_gating_integrated_cell"):
            kind = "gate"
        elif cell.children("ff") or cell.children("latch") or cell.children("ff_bank"):
            kind = "sequential"
        elif not pins:
            kind = "fill"
        elif not outputs:
            kind = "antenna"
        elif not inputs and function in ("0", "1"):
            kind = "tie"
        elif len(inputs) == 1 and function.strip("()") == inputs[0].arguments[0]:
            kind = "buffer"
        elif len(inputs) == 1 and function in (f"!{inputs[0].arguments[0]}", f"!({inputs[0].arguments[0]})"):
            kind = "inverter"
        else:
            kind = "logic"
        kinds[name] = {"kind": kind, "clock_pins": clock_pins,
                       "output": outputs[0].arguments[0] if len(outputs) == 1 else None}
    return kinds


# Session dumps

def read_instances(path):
    cells = {}
    for number, line in enumerate(require_file(path, "instance power").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise CheckError(f"unparsed line {number} of {path}: {line[:80]}")
        name, master = fields[0], fields[1]
        try:
            values = tuple(float(field) for field in fields[2:])
        except ValueError:
            raise CheckError(f"unparsed line {number} of {path}: {line[:80]}")
        if name in cells:
            raise CheckError(f"{name} appears twice in {path}")
        cells[name] = (master, *values)
    if not cells:
        raise CheckError(f"no instances in {path}")
    return cells


class Design:
    def __init__(self):
        self.master = {}
        self.block = set()
        self.pins = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = defaultdict(list)
        self.pin_cap = {}
        self.edge = {}
        self.net_cap = {}
        self.net_type = {}
        self.ports = {}
        self.clock_pins = set()


def read_structure(path):
    design = Design()
    widths = {"I": 4, "P": 7, "N": 5, "B": 4, "R": 3}
    for number, line in enumerate(require_file(path, "design description").read_text().splitlines(), 1):
        fields = line.split("\t")
        if not fields or widths.get(fields[0]) != len(fields):
            raise CheckError(f"unparsed line {number} of {path}: {line[:80]}")
        try:
            if fields[0] == "I":
                if fields[1] in design.master:
                    raise CheckError(f"instance {fields[1]} described twice in {path}")
                design.master[fields[1]] = fields[2]
                if fields[3] == "1":
                    design.block.add(fields[1])
            elif fields[0] == "P":
                _, inst, pin, direction, cap, net, edge = fields
                design.pin_cap[(inst, pin)] = float(cap)
                if edge != "-":
                    design.edge[(inst, pin)] = float(edge)
                if net == "-":
                    continue
                design.pins[inst].append((pin, direction, net))
                if direction == "out":
                    design.driver[net] = (inst, pin)
                    design.outputs[inst].append(net)
                else:
                    design.loads[net].append((inst, pin))
            elif fields[0] == "N":
                design.net_type[fields[1]] = fields[2]
                design.net_cap[fields[1]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "B":
                design.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "R":
                design.clock_pins.add((fields[1], fields[2]))
        except ValueError:
            raise CheckError(f"unparsed line {number} of {path}: {line[:80]}")
    if not design.master or not design.clock_pins:
        raise CheckError(f"{path} describes no instances or no register clock pins")
    return design


# Clock network

def hub_domain(inst):
    for prefix, domain in HUB_GATES.items():
        if inst.startswith(prefix):
            return domain
    return None


# Give every clock cell and clock sink one domain, from the clock ports out
def trace_clocks(design, kinds):
    cell_domain = {}
    sink_domain = {}
    trunk = set()
    used_as_data = []
    hub_gates_seen = set()

    def kind(inst):
        if inst in design.block:
            return "macro"
        return kinds.get(design.master[inst], {"kind": "unknown"})["kind"]

    def claim(inst, domain):
        if inst in cell_domain and cell_domain[inst] != domain:
            raise CheckError(f"clock cell {inst} is reached from {cell_domain[inst]} and {domain}")
        cell_domain[inst] = domain

    for port in CLOCK_PORTS:
        if port not in design.ports:
            raise CheckError(f"clock port {port} not found")
        net = design.ports[port][1]

        # Walk the single-load chain from the port
        while len(design.loads[net]) == 1:
            inst, pin = design.loads[net][0]
            if kind(inst) not in ("buffer", "inverter") or len(design.outputs[inst]) != 1:
                break
            claim(inst, port)
            trunk.add(inst)
            net = design.outputs[inst][0]

        # Follow the tree from the hub
        hub_gates = [inst for inst, _ in design.loads[net] if hub_domain(inst)]
        start = port if not hub_gates else f"{port}_free"
        pending = [(net, start)]
        while pending:
            net, domain = pending.pop()
            for inst, pin in design.loads[net]:
                if (inst, pin) in design.clock_pins:
                    sink_domain[(inst, pin)] = domain
                    continue
                cell_kind = kind(inst)
                if cell_kind == "gate" and pin in kinds[design.master[inst]]["clock_pins"]:
                    next_domain = hub_domain(inst) or domain
                    if hub_domain(inst):
                        hub_gates_seen.add(inst)
                elif cell_kind in ("buffer", "inverter"):
                    next_domain = domain
                else:
                    used_as_data.append((inst, pin, domain))
                    continue
                claim(inst, next_domain)
                for output in design.outputs[inst]:
                    pending.append((output, next_domain))
    if len(hub_gates_seen) != len(HUB_GATES):
        raise CheckError(f"found {len(hub_gates_seen)} of the {len(HUB_GATES)} hub gates on the clk_core tree")
    return cell_domain, sink_domain, trunk, used_as_data


# Find the buffers and inverters that carry a port to its loads
def fanout_tree(design, kinds, port):
    cells = set()
    if port not in design.ports:
        return cells
    pending = [design.ports[port][1]]
    while pending:
        net = pending.pop()
        for inst, _ in design.loads[net]:
            if inst in design.block or inst in cells:
                continue
            if kinds.get(design.master[inst], {}).get("kind") in ("buffer", "inverter"):
                cells.add(inst)
                pending.extend(design.outputs[inst])
    return cells


# Classification

def leaf_name(name):
    return name.rsplit("/", 1)[-1]


def classify(design, kinds):
    cell_domain, sink_domain, trunk, used_as_data = trace_clocks(design, kinds)
    test_cells = set()
    for port in TEST_PORTS:
        test_cells |= fanout_tree(design, kinds, port)
    sinks_driven = Counter()
    for net, loads in design.loads.items():
        if net in design.driver:
            count = sum(1 for load in loads if load in design.clock_pins)
            if count:
                sinks_driven[design.driver[net][0]] += count

    rows = {}
    for inst, master in design.master.items():
        if inst in design.block:
            rows[inst] = ("sram", None)
            continue
        if master not in kinds:
            rows[inst] = (f"other: {master}", None)
            continue
        kind = kinds[master]["kind"]
        if kind == "fill":
            rows[inst] = ("fill", None)
        elif kind == "antenna":
            rows[inst] = ("antenna", None)
        elif inst in cell_domain:
            domain = cell_domain[inst]
            loads = sum(len(design.loads[net]) for net in design.outputs[inst])
            if inst in trunk:
                category = "trunk"
            elif kind == "gate":
                category = "gate"
            elif loads == 0:
                category = "dummy"
            elif sinks_driven[inst]:
                category = "leaf"
            elif master.startswith("sg13g2_dlygate") or DELAY_NAME.search(leaf_name(inst)):
                category = "delay"
            else:
                category = "other"
            rows[inst] = ("clock", (domain, category))
        elif leaf_name(inst).startswith("spare_") and kind != "tie":
            rows[inst] = ("spares", None)
        elif kind == "sequential":
            rows[inst] = ("registers", None)
        elif kind == "tie":
            rows[inst] = ("tie", None)
        elif inst in test_cells:
            rows[inst] = ("test_tree", None)
        elif HOLD_NAME.match(leaf_name(inst)) or master.startswith("sg13g2_dlygate"):
            rows[inst] = ("hold", None)
        elif REPAIR_NAME.match(leaf_name(inst)):
            rows[inst] = ("repair", None)
        elif kind in ("logic", "buffer", "inverter", "gate"):
            rows[inst] = ("combinational", None)
        else:
            rows[inst] = (f"other: {master}", None)
    return rows, sink_domain, used_as_data


def row_key(row):
    kind, detail = row
    if kind == "clock":
        return f"{detail[0]}/{detail[1]}"
    return kind


def row_title(key):
    if "/" in key:
        domain, category = key.split("/")
        return f"{DOMAIN_TITLES.get(domain, domain)}: {CATEGORY_TITLES[category]}"
    return REST_TITLES.get(key, key)


def row_order(keys):
    order = [f"{domain}/{category}" for domain in DOMAINS for category in CLOCK_CATEGORIES]
    order += list(REST_ROWS)
    known = [key for key in order if key in keys]
    others = sorted(key for key in keys if key not in order and key != "sram")
    return known + others


# Power of each row

# Sum each row's power
# The register and SRAM clock pins' share of a clock net's switching power (their pin capacitance
# over the net's) is moved from the driver's row to the domain's clock pin row.
def window_rows(design, rows, power, moved_log):
    totals = defaultdict(lambda: [0.0, 0.0, 0.0])
    for inst, row in rows.items():
        _, internal, switching, leakage = power[inst]
        key = row_key(row)
        if row[0] == "clock":
            for net in design.outputs[inst]:
                sinks = [load for load in design.loads[net] if load in design.clock_pins]
                if not sinks or net not in design.net_cap:
                    continue
                wire, pins = design.net_cap[net]
                if wire + pins <= 0.0:
                    continue
                share = sum(design.pin_cap[load] for load in sinks) / (wire + pins)
                moved = switching * share
                switching -= moved
                totals[f"{row[1][0]}/pins"][1] += moved
                moved_log[row[1][1]] += moved
        totals[key][0] += internal
        totals[key][1] += switching
        totals[key][2] += leakage
    return totals


def check_coverage(design, rows, power, window):
    missing = sorted(set(design.master) - set(power))
    extra = sorted(set(power) - set(design.master))
    if missing:
        raise CheckError(f"{len(missing)} instances have no power in the {window} window, first {missing[0]}")
    if extra:
        raise CheckError(f"{len(extra)} instances of the {window} power report are not in the design, "
                         f"first {extra[0]}")
    unclassified = sorted(set(design.master) - set(rows))
    if unclassified:
        raise CheckError(f"{len(unclassified)} instances are not classified, first {unclassified[0]}")
    for inst, values in power.items():
        if values[0] != design.master[inst]:
            raise CheckError(f"{inst} is {values[0]} in the {window} power report and "
                             f"{design.master[inst]} in the design")


def check_totals(totals, groups, window):
    cells = sum(sum(values) for key, values in totals.items() if key != "sram")
    macros = sum(totals["sram"]) if "sram" in totals else 0.0
    reference = groups["cells"]
    if reference <= 0.0:
        raise CheckError(f"no standard-cell power in the {window} report")
    error = abs(cells - reference) / reference
    log(f"{window}: rows sum to {1e3 * cells:.4f} mW, OpenSTA standard cells {1e3 * reference:.4f} mW "
        f"({100 * error:.3f}% apart), SRAM {1e3 * macros:.4f} mW against {1e3 * groups['Macro']:.4f} mW")
    if error > TOLERANCE:
        raise CheckError(f"the {window} rows sum to {1e3 * cells:.4f} mW, {100 * error:.2f}% from OpenSTA's "
                         f"{1e3 * reference:.4f} mW (at most {100 * TOLERANCE:.1f}%)")
    if abs(macros - groups["Macro"]) > TOLERANCE * max(groups["Macro"], 1e-9):
        raise CheckError(f"the {window} SRAM row is {1e3 * macros:.4f} mW, OpenSTA's macros "
                         f"{1e3 * groups['Macro']:.4f} mW")
    return cells


def analyse(design, kinds, powers, reports):
    log("tracing the clock trees from the clock ports")
    rows, sink_domain, used_as_data = classify(design, kinds)
    results = {}
    moved = {}
    for window in WINDOWS:
        check_coverage(design, rows, powers[window], window)
        moved[window] = Counter()
        totals = window_rows(design, rows, powers[window], moved[window])
        check_totals(totals, reports[window], window)
        results[window] = totals
    return rows, sink_domain, used_as_data, results, moved


# Sessions

def session_inputs(args, work, out):
    kit = power_ratio.kit_paths()
    odb = require_file(args.odb, "database").resolve()
    spef = require_file(args.spef, "SPEF").resolve()
    sdc = require_file(args.sdc, "SDC").resolve()
    vcds = {window: require_file(work / f"{window}.vcd", "VCD").resolve() for window in WINDOWS}
    netlist = Path(args.netlist) if args.netlist else work / f"{odb.stem}.v"
    if not netlist.is_file():
        netlist = power_ratio.netlist_from_database(odb, out)
    macros = power_ratio.netlist_macros(netlist.read_text())
    liberty = [kit["cell_liberty"]] + power_ratio.macro_liberty(macros, kit)
    if args.scope:
        scope = args.scope
    else:
        bench_text = require_file(args.bench, "testbench").read_text()
        dut = power_ratio.find_dut(bench_text, args.top)
        scope = f"{power_ratio.bench_module(bench_text)}/{dut.lstrip(chr(92))}"
    log(f"design {odb}, parasitics {spef.name}, scope {scope}, macros {' '.join(macros) or 'none'}")
    return kit, odb, spef, sdc, vcds, liberty, scope


def run_sessions(args, work, out):
    kit, odb, spef, sdc, vcds, liberty, scope = session_inputs(args, work, out)
    tool = require_tool("openroad")
    script = require_file(Path(__file__).resolve().parent / "power_breakdown.tcl", "session script")
    require_file(Path(__file__).resolve().parent / "power_window.tcl", "power script")
    runs = {}
    for index, window in enumerate(WINDOWS):
        environment = dict(os.environ)
        environment.update({
            "POWER_LIBERTY": " ".join(str(path) for path in liberty),
            "POWER_DESIGN": str(odb),
            "POWER_TOP": args.top,
            "POWER_SDC": str(sdc),
            "POWER_SCOPE": scope,
            "POWER_VCD": str(vcds[window]),
            "POWER_REPORT": str(out / f"{window}.power.json"),
            "POWER_RC": str(kit["rc"]),
            "POWER_PROPAGATED": "1",
            "POWER_SPEF": str(spef),
            "POWER_INSTANCES": str(out / f"{window}.instances.tsv"),
        })
        if index == 0:
            environment["POWER_STRUCTURE"] = str(out / "design.tsv")
        for name in ("POWER_REPORT", "POWER_INSTANCES", "POWER_STRUCTURE"):
            if name in environment and Path(environment[name]).exists():
                Path(environment[name]).unlink()
        log_path = out / f"{window}.session.log"
        log(f"{window} window: openroad on {odb.name} with {vcds[window].name}")
        runs[window] = (subprocess.Popen([tool, "-no_init", "-threads", "1", "-exit", str(script)],
                                         cwd=out, env=environment, stdout=open(log_path, "w"),
                                         stderr=subprocess.STDOUT), log_path)
    try:
        for window, (process, log_path) in runs.items():
            status = process.wait()
            text = log_path.read_text(errors="replace")
            if status != 0 or "POWER_BREAKDOWN_DONE" not in text:
                tail = "\n".join(text.splitlines()[-15:])
                raise CheckError(f"the {window} session did not finish (status {status}), see {log_path}\n{tail}")
            counts = power_ratio.parse_annotation(text)
            total = sum(counts.values())
            fraction = (total - counts["unannotated"]) / total if total else 0.0
            log(f"{window} window: {100 * fraction:.1f}% of {total} pins annotated from the dump")
            if fraction < args.min_annotated:
                raise CheckError(f"only {100 * fraction:.1f}% of the pins annotated in the {window} window")
    finally:
        for process, _ in runs.values():
            if process.poll() is None:
                process.kill()
    return kit


# Compare the sessions' totals with those of the idle power check, where it left its reports
def reference_figures(work, out):
    for window in WINDOWS:
        ours = power_ratio.parse_power(require_file(out / f"{window}.power.json", "power report").read_text())
        theirs_path = work / f"{window}.power.json"
        if theirs_path.resolve() == (out / f"{window}.power.json").resolve() or not theirs_path.is_file():
            continue
        theirs = power_ratio.parse_power(theirs_path.read_text())
        error = abs(ours["cells"] - theirs["cells"]) / max(theirs["cells"], 1e-12)
        log(f"{window}: standard cells {1e3 * ours['cells']:.4f} mW here, {1e3 * theirs['cells']:.4f} mW "
            f"in {theirs_path}")
        if error > TOLERANCE:
            raise CheckError(f"the {window} session does not reproduce {theirs_path} ({100 * error:.2f}% apart)")


# Output

def write_outputs(out, rows, results):
    keys = row_order({key for totals in results.values() for key in totals}
                     | {row_key(row) for row in rows.values()})
    counts = Counter(row_key(row) for row in rows.values())
    cells = {window: sum(sum(values) for key, values in results[window].items() if key != "sram")
             for window in WINDOWS}
    table = []
    for key in keys + ["sram"]:
        line = {"key": key, "title": row_title(key), "cells": counts.get(key, 0)}
        for window in WINDOWS:
            internal, switching, leakage = results[window].get(key, (0.0, 0.0, 0.0))
            total = internal + switching + leakage
            line[window] = (internal, switching, leakage, total,
                            None if key == "sram" else total / cells[window])
        table.append(line)

    # Write the CSV
    csv_path = out / "power_breakdown.csv"
    with open(csv_path, "w", newline="") as target:
        writer = csv.writer(target)
        header = ["row", "cells"]
        for window in WINDOWS:
            header += [f"{window}_internal_mW", f"{window}_switching_mW", f"{window}_leakage_mW",
                       f"{window}_total_mW", f"{window}_share"]
        writer.writerow(header)
        for line in table:
            values = [line["title"], line["cells"]]
            for window in WINDOWS:
                internal, switching, leakage, total, share = line[window]
                values += [f"{1e3 * internal:.5f}", f"{1e3 * switching:.5f}", f"{1e3 * leakage:.5f}",
                           f"{1e3 * total:.5f}", "" if share is None else f"{share:.4f}"]
            writer.writerow(values)
        values = ["standard cells", sum(line["cells"] for line in table if line["key"] != "sram")]
        for window in WINDOWS:
            values += ["", "", "", f"{1e3 * cells[window]:.5f}", "1.0000"]
        writer.writerow(values)

    # Write the list-table
    rst_path = out / "power_breakdown.rst"
    lines = [".. list-table:: Standard-cell power by row at the typical corner",
             "   :header-rows: 1", "",
             "   * - Row", "     - Cells", "     - Full load (mW)", "     - Share",
             "     - Idle (mW)", "     - Share"]

    def add(title, count, full_load, full_share, idle, idle_share):
        lines.extend([f"   * - {title}", f"     - {count}", f"     - {full_load}", f"     - {full_share}",
                      f"     - {idle}", f"     - {idle_share}"])

    for line in table:
        if line["key"] == "sram":
            continue
        add(line["title"], line["cells"], f"{1e3 * line['full_load'][3]:.4f}",
            f"{100 * line['full_load'][4]:.1f}%", f"{1e3 * line['idle'][3]:.4f}", f"{100 * line['idle'][4]:.1f}%")
    add("**Standard cells**", sum(line["cells"] for line in table if line["key"] != "sram"),
        f"**{1e3 * cells['full_load']:.4f}**", "100%", f"**{1e3 * cells['idle']:.4f}**", "100%")
    sram = table[-1]
    add("SRAM macros (not in the total)", sram["cells"], f"{1e3 * sram['full_load'][3]:.4f}", "",
        f"{1e3 * sram['idle'][3]:.4f}", "")
    lines += ["", "The clock pin rows hold the register and SRAM clock pins' share of their nets' switching power",
              "(pin capacitance over net capacitance, from OpenSTA), which is taken out of the rows of the",
              "buffers that drive them."]
    rst_path.write_text("\n".join(lines) + "\n")

    # Print the table
    print(f"{'row':<52} {'cells':>6} {'full mW':>9} {'share':>6} {'idle mW':>9} {'share':>6}")
    for line in table:
        full, idle = line["full_load"], line["idle"]
        share = ("" if full[4] is None else f"{100 * full[4]:5.1f}%", "" if idle[4] is None else f"{100 * idle[4]:5.1f}%")
        print(f"{line['title']:<52} {line['cells']:>6} {1e3 * full[3]:9.4f} {share[0]:>6} "
              f"{1e3 * idle[3]:9.4f} {share[1]:>6}")
    print(f"{'standard cells':<52} {'':>6} {1e3 * cells['full_load']:9.4f} {'':>6} {1e3 * cells['idle']:9.4f}")
    log(f"wrote {csv_path} and {rst_path}")
    return table


def write_instances(out, design, rows, powers):
    path = out / "power_breakdown_cells.csv"
    with open(path, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["instance", "master", "row", "sinks", "full_load_uW", "idle_uW",
                         "full_load_switching_uW", "idle_switching_uW"])
        for inst, row in rows.items():
            if row[0] == "fill":
                continue
            sinks = sum(1 for net in design.outputs[inst] for load in design.loads[net]
                        if load in design.clock_pins)
            full, idle = powers["full_load"][inst], powers["idle"][inst]
            writer.writerow([inst, design.master[inst], row_title(row_key(row)), sinks,
                             f"{1e6 * sum(full[1:]):.4f}", f"{1e6 * sum(idle[1:]):.4f}",
                             f"{1e6 * full[2]:.4f}", f"{1e6 * idle[2]:.4f}"])
    log(f"wrote {path}")


def print_counts(design, rows, sink_domain, used_as_data, moved):
    clock_rows = [row[1] for row in rows.values() if row[0] == "clock"]
    counts = Counter(clock_rows)
    categories = [category for category in CLOCK_CATEGORIES if category != "pins"]
    print(f"{'clock cells':<16}" + "".join(f"{COLUMN_TITLES[c]:>8}" for c in categories) + f"{'sinks':>8}")
    sinks = Counter(sink_domain.values())
    for domain in DOMAINS:
        print(f"{domain:<16}" + "".join(f"{counts[(domain, c)]:>8}" for c in categories) + f"{sinks[domain]:>8}")
    unreached = design.clock_pins - set(sink_domain)
    if unreached:
        log(f"{len(unreached)} register clock pins are reached from no clock port, "
            f"first {sorted(unreached)[0][0]}")

    # Sizes of the clock cells
    masters = defaultdict(Counter)
    for inst, row in rows.items():
        if row[0] == "clock":
            masters[row[1][1]][design.master[inst].replace("sg13g2_", "")] += 1
    for category in categories:
        if masters[category]:
            listed = ", ".join(f"{master} {count}" for master, count in masters[category].most_common())
            print(f"  {CATEGORY_TITLES[category]}: {listed}")

    # List the unnamed chains, which the delay chain rule leaves among the other tree buffers
    chained = Counter()
    for inst, row in rows.items():
        if row[0] != "clock" or row[1][1] != "other" or len(design.outputs[inst]) != 1:
            continue
        loads = design.loads[design.outputs[inst][0]]
        if len(loads) == 1 and rows[loads[0][0]][0] == "clock" and rows[loads[0][0]][1][1] != "gate":
            chained[(row[1][0], re.sub(r"\d+", "N", leaf_name(inst)))] += 1
    if chained:
        print("  single-fanout tree buffers outside the delay chains: "
              + ", ".join(f"{domain} {name} {count}" for (domain, name), count in chained.most_common(12)))

    # Cells outside the trees and clock loads that are not clocks
    rest = Counter(row[0] for row in rows.values() if row[0] != "clock")
    print("  other rows: " + ", ".join(f"{row_title(key)} {count}" for key, count in rest.most_common()))
    prefixes = Counter(re.sub(r"\d+$", "", leaf_name(inst)) for inst, row in rows.items() if row[0] == "repair")
    print("  repair buffer prefixes: " + ", ".join(f"{key} {count}" for key, count in prefixes.most_common()))
    for inst, pin, domain in [item for item in used_as_data if rows[item[0]][0] != "antenna"][:10]:
        log(f"clock of {domain} reaches {inst}/{pin} ({design.master[inst]}), which is not a clock pin")
    for window in WINDOWS:
        parts = ", ".join(f"{CATEGORY_TITLES[key]} {1e3 * value:.4f} mW" for key, value in moved[window].items())
        log(f"{window}: clock pins' share of the leaf nets' switching taken out of {parts}")


# Self-test

SELFTEST_LIBERTY = """\
library (selftest) {
  cell (sg13g2_buf_8) { area : 1;
    pin (A) { direction : input; capacitance : 0.008; }
    pin (X) { direction : output; function : "A"; } }
  cell (sg13g2_slgcp_1) { area : 1; clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; capacitance : 0.005; clock_gate_clock_pin : true; }
    pin (GATE) { direction : input; capacitance : 0.002; clock_gate_enable_pin : true; }
    pin (SCE) { direction : input; capacitance : 0.002; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; } }
  cell (sg13g2_dfrbpq_1) { area : 1; ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; capacitance : 0.003; }
    pin (D) { direction : input; capacitance : 0.003; }
    pin (Q) { direction : output; function : "IQ"; } }
  cell (sg13g2_nand2_1) { area : 1;
    pin (A) { direction : input; capacitance : 0.003; }
    pin (B) { direction : input; capacitance : 0.003; }
    pin (Y) { direction : output; function : "!(A&B)"; } }
  cell (sg13g2_fill_1) { area : 1; }
}
"""


def selftest_design():
    lines = []
    ports = {"clk_core": "clk_core", "rx_clk0": "rx_clk0", "rx_clk1": "rx_clk1", "rx_clk2": "rx_clk2",
             "rx_clk3": "rx_clk3"}
    for port, net in ports.items():
        lines.append(f"B\t{port}\tINPUT\t{net}")
    cells = [("clock_trunk_1", "sg13g2_buf_8", [("A", "in", "clk_core"), ("X", "out", "hub")])]
    for gate in ("u_root_gate", "u_slow_gate", "u_cfg_gate"):
        cells.append((f"u_clock_reset/{gate}/u_cell", "sg13g2_slgcp_1",
                      [("CLK", "in", "hub"), ("GATE", "in", "enable"), ("GCLK", "out", f"{gate}_clock")]))
    cells.append(("clock_free_root", "sg13g2_buf_8", [("A", "in", "hub"), ("X", "out", "free_clock")]))
    for index, clock in enumerate(["u_root_gate_clock", "u_slow_gate_clock", "u_cfg_gate_clock", "free_clock",
                                   "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]):
        cells.append((f"flop_{index}", "sg13g2_dfrbpq_1",
                      [("CLK", "in", clock), ("D", "in", "data"), ("Q", "out", f"q_{index}")]))
    cells.append(("enable_logic", "sg13g2_nand2_1", [("A", "in", "q_0"), ("B", "in", "q_1"), ("Y", "out", "enable")]))
    cells.append(("data_logic", "sg13g2_nand2_1", [("A", "in", "q_2"), ("B", "in", "q_3"), ("Y", "out", "data")]))
    cells.append(("FILLER_0", "sg13g2_fill_1", []))
    power = []
    for inst, master, pins in cells:
        lines.append(f"I\t{inst}\t{master}\t0")
        for pin, direction, net in pins:
            lines.append(f"P\t{inst}\t{pin}\t{direction}\t3.0e-15\t{net}\t-")
            if direction == "out":
                lines.append(f"N\t{net}\tCLOCK\t1.0e-14\t6.0e-15")
            if pin == "CLK" and master == "sg13g2_dfrbpq_1":
                lines.append(f"R\t{inst}\tCLK")
        value = 0.0 if master == "sg13g2_fill_1" else 1.0e-6
        power.append(f"{inst}\t{master}\t{value:.6e}\t{value:.6e}\t{1e-9 if value else 0.0:.6e}")
    total = sum(sum(float(field) for field in line.split("\t")[2:]) for line in power)
    report = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
              for group in power_ratio.CELL_GROUPS + power_ratio.LEFT_OUT_GROUPS}
    report["Combinational"]["total"] = total
    report["Total"] = {"total": total}
    return "\n".join(lines) + "\n", "\n".join(power) + "\n", json.dumps(report)


def selftest(args):
    work = Path(args.out or args.work).resolve() / "power_breakdown_selftest"
    work.mkdir(parents=True, exist_ok=True)
    liberty = work / "selftest.lib"
    liberty.write_text(SELFTEST_LIBERTY)
    kinds = cell_kinds(liberty)
    structure, power, report = selftest_design()

    def run(name, structure_text, power_texts, report_text):
        (work / "design.tsv").write_text(structure_text)
        powers = {}
        for window in WINDOWS:
            (work / f"{window}.instances.tsv").write_text(power_texts[window])
            powers[window] = read_instances(work / f"{window}.instances.tsv")
        reports = {window: power_ratio.parse_power(report_text) for window in WINDOWS}
        design = read_structure(work / "design.tsv")
        return analyse(design, kinds, powers, reports)

    def good():
        rows, sink_domain, _, results, _ = run("good", structure, {w: power for w in WINDOWS}, report)
        domains = sorted(set(sink_domain.values()))
        expected = ["clk_cfg", "clk_core_free", "clk_core_gated", "clk_slow",
                    "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
        if domains != expected:
            raise CheckError(f"sinks traced to {domains}, expected {expected}")
        if rows["clock_trunk_1"][1] != ("clk_core", "trunk"):
            raise CheckError(f"clock_trunk_1 classified as {rows['clock_trunk_1']}")

    def expect_failure(name, structure_text, power_text, report_text=None):
        try:
            run(name, structure_text, {"full_load": power_text, "idle": power}, report_text or report)
        except CheckError as error:
            log(f"  {name}: rejected as expected, {error}")
            return
        raise CheckError(f"{name}: accepted")

    power_lines = power.splitlines()
    cases = [
        ("the crafted design", good),
        ("an instance missing from the power report",
         lambda: expect_failure("missing instance", structure, "\n".join(power_lines[1:]) + "\n")),
        ("an instance counted twice",
         lambda: expect_failure("instance twice", structure, "\n".join(power_lines + power_lines[:1]) + "\n")),
        ("an unparsed line", lambda: expect_failure("unparsed line", structure, power + "garbage\n")),
        ("rows that miss OpenSTA's total", lambda: expect_failure(
            "total off by 2%", structure, power,
            report.replace(f'"total": {json.loads(report)["Total"]["total"]}',
                           f'"total": {1.02 * json.loads(report)["Total"]["total"]}'))),
        ("a design without the hub gates", lambda: expect_failure(
            "no hub gates", structure.replace("u_root_gate/u_cell", "u_other_gate/u_cell"),
            power.replace("u_root_gate/u_cell", "u_other_gate/u_cell"))),
    ]
    passed = True
    for name, check in cases:
        log(f"selftest {name}")
        try:
            check()
            log(f"selftest {name}: ok")
        except CheckError as error:
            log(f"selftest {name}: FAILED, {error}")
            passed = False

    # Run the whole script on a work folder without activity dumps
    empty = work / "empty"
    empty.mkdir(exist_ok=True)
    command = [sys.executable, str(Path(__file__).resolve()), "--work", str(empty), "--odb", str(liberty),
               "--spef", str(liberty)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode == 0 or "VCD not found" not in result.stdout:
        log(f"selftest missing activity dumps: FAILED, exit {result.returncode}")
        passed = False
    else:
        log(f"selftest missing activity dumps: ok, exit {result.returncode}")
    print("selftest PASS" if passed else "selftest FAIL", flush=True)
    return 0 if passed else 1


# Main

def measure(args):
    started = time.monotonic()
    work = Path(args.work).resolve()
    out = Path(args.out).resolve() if args.out else work
    out.mkdir(parents=True, exist_ok=True)
    if args.reuse and all((out / name).is_file() for name in
                          ["design.tsv"] + [f"{window}.instances.tsv" for window in WINDOWS]):
        log(f"reusing the session dumps in {out}")
        kit = power_ratio.kit_paths()
    else:
        kit = run_sessions(args, work, out)
        log(f"sessions done in {time.monotonic() - started:.0f} s")
    reference_figures(work, out)

    # Read the dumps
    kinds = cell_kinds(kit["cell_liberty"])
    design = read_structure(out / "design.tsv")
    log(f"{len(design.master)} instances, {len(design.clock_pins)} register and SRAM clock pins")
    powers = {window: read_instances(out / f"{window}.instances.tsv") for window in WINDOWS}
    reports = {window: power_ratio.parse_power((out / f"{window}.power.json").read_text()) for window in WINDOWS}

    rows, sink_domain, used_as_data, results, moved = analyse(design, kinds, powers, reports)
    print_counts(design, rows, sink_domain, used_as_data, moved)
    write_outputs(out, rows, results)
    write_instances(out, design, rows, powers)
    log(f"every instance classified once, rows within {100 * TOLERANCE:.1f}% of OpenSTA in both windows")
    log(f"finished in {time.monotonic() - started:.0f} s")
    print("PASS", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power of each clock tree and cell kind in the workload's windows")
    parser.add_argument("--odb", default=str(ROOT / "build/flow/final.odb"))
    parser.add_argument("--spef", default=str(ROOT / "build/flow/final.spef"))
    parser.add_argument("--work", default=str(ROOT / "build/power_final"),
                        help="folder with full_load.vcd and idle.vcd from power_ratio.py")
    parser.add_argument("--out", help="folder for the results, by default --work")
    parser.add_argument("--netlist", help="netlist of --odb, by default the one in --work")
    parser.add_argument("--top", default="naos_ppe")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/naos_ppe_func.sdc"))
    parser.add_argument("--bench", default=str(ROOT / "tb/naos_ppe_tb.sv"))
    parser.add_argument("--scope", help="VCD scope of the design, by default found in --bench")
    parser.add_argument("--min-annotated", type=float, default=0.99)
    parser.add_argument("--reuse", action="store_true", help="reuse the session dumps already in --out")
    parser.add_argument("--selftest", action="store_true", help="show that a bad input fails")
    args = parser.parse_args()
    try:
        return selftest(args) if args.selftest else measure(args)
    except CheckError as error:
        log(f"ERROR {error}")
        print("FAIL", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
