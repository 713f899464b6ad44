#!/usr/bin/env python3
# Idle power ratio

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SYNTHESIZED = ROOT / "build/orfs/results/ihp-sg13g2/naos_ppe/base/1_2_yosys.v"
LIMIT = 0.20
RANKED_CELLS = 25
WINDOWS = ("full_load", "idle")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
LEFT_OUT_GROUPS = ("Macro", "Pad")

# Nets inside the generated cell models carry no pin of the netlist.
MODEL_INTERNAL = re.compile(r"^model_")


class CheckError(Exception):
    pass


def log(message):
    print(f"power_ratio: {message}", flush=True)


def require_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} not found: {path}")
    return Path(path)


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def run_logged(command, log_path, cwd=None, env=None, timeout=None):
    with open(log_path, "w") as log_file:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=log_file,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log_path}")
    text = Path(log_path).read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log_path}\n{tail}")
    return text


# Kit views

def kit_paths():
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            raise CheckError(f"{name} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    return {
        "cell_liberty": require_file(platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty"),
        "rc": require_file(platform / "setRC.tcl", "layer RC settings"),
        "macro_model_dirs": [sram / "verilog", platform / "verilog"],
        "macro_liberty_dirs": [sram / "lib", platform / "lib"],
    }


def netlist_macros(netlist_text):
    defined = set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", netlist_text, re.MULTILINE))
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(]+\s*\(",
                          netlist_text, re.MULTILINE))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    return sorted(name for name in used - defined - keywords if not name.startswith("sg13g2_"))


def macro_liberty(macros, kit):
    files = []
    for macro in macros:
        candidates = [folder / f"{macro}_typ_1p20V_25C.lib" for folder in kit["macro_liberty_dirs"]]
        found = [path for path in candidates if path.is_file()]
        if not found:
            raise CheckError(f"no typical Liberty for {macro}")
        files.append(found[0])
    return files


# Cell models from Liberty

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')


class LibertyGroup:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = LibertyGroup("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1].attributes.setdefault(token, value)
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = LibertyGroup(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            raise CheckError(f"unparsed Liberty text near '{token} {following}'")
    if len(stack) != 1:
        raise CheckError("unbalanced braces in the Liberty file")
    return root


def liberty_expression(text, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function: {text}")
            result = f"({inner})"
        elif token == "!":
            result = f"~{primary()}"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in names:
            result = names[token]
        else:
            raise CheckError(f"unknown name {token} in Liberty function {text}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function: {text}")
    return result


def cell_model(cell):
    name = cell.arguments[0]
    pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") != "internal"]
    names = {pin.arguments[0]: pin.arguments[0] for pin in pins}
    lines = [f"module {name} ({', '.join(pin.arguments[0] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.attributes['direction']} {pin.arguments[0]};")
    storage = cell.children("ff") + cell.children("latch")
    gating = cell.attributes.get("clock_gating_integrated_cell")

    # Integrated clock gate
    if gating:
        if not gating.startswith("latch_posedge"):
            raise CheckError(f"{name}: clock gate type {gating} is not modelled")
        roles = {}
        for pin in pins:
            for role in ("clock", "enable", "test", "out"):
                if pin.attributes.get(f"clock_gate_{role}_pin", "").strip('"') == "true":
                    roles[role] = pin.arguments[0]
        enable = roles["enable"] + (f" | {roles['test']}" if "test" in roles else "")
        lines += ["  reg model_enable;",
                  f"  always_latch if (!{roles['clock']}) model_enable = {enable};",
                  f"  assign {roles['out']} = {roles['clock']} & model_enable;", "endmodule", ""]
        return "\n".join(lines)

    # Flip-flop or latch
    if storage:
        group = storage[0]
        state, inverse = group.arguments[0], group.arguments[1]
        names.update({state: "model_state", inverse: "model_inverse"})
        attributes = group.attributes
        clear = liberty_expression(attributes["clear"], names) if "clear" in attributes else None
        preset = liberty_expression(attributes["preset"], names) if "preset" in attributes else None
        both = {"H": "1'b1", "L": "1'b0"}
        both_state = both.get(attributes.get("clear_preset_var1"), "1'bx")
        both_inverse = both.get(attributes.get("clear_preset_var2"), "1'bx")
        lines.append("  reg model_state;")
        if group.kind == "ff":
            lines += [f"  wire model_clock = {liberty_expression(attributes['clocked_on'], names)};",
                      f"  wire model_next = {liberty_expression(attributes['next_state'], names)};"]
            events = ["posedge model_clock"]
        else:
            lines += [f"  wire model_enable = {liberty_expression(attributes['enable'], names)};",
                      f"  wire model_next = {liberty_expression(attributes['data_in'], names)};"]
            events = []
        branches = []
        if clear:
            lines.append(f"  wire model_clear = {clear};")
            events.append("posedge model_clear")
        if preset:
            lines.append(f"  wire model_preset = {preset};")
            events.append("posedge model_preset")
        if clear and preset:
            branches.append(f"if (model_clear && model_preset) model_state <= {both_state};")
        if clear:
            branches.append("if (model_clear) model_state <= 1'b0;")
        if preset:
            branches.append("if (model_preset) model_state <= 1'b1;")
        branches.append("if (model_enable) model_state <= model_next;" if group.kind == "latch"
                        else "model_state <= model_next;")
        body = " else ".join(branches)
        if group.kind == "ff":
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            lines.append(f"  always_latch {body.replace('<=', '=')}")
        if clear and preset:
            lines.append(f"  wire model_inverse = (model_clear && model_preset) ? {both_inverse} : ~model_state;")
        else:
            lines.append("  wire model_inverse = ~model_state;")

    # Outputs
    for pin in pins:
        function = pin.attributes.get("function")
        if pin.attributes["direction"] != "output" or function is None:
            continue
        value = liberty_expression(function, names)
        if "three_state" in pin.attributes:
            value = f"{liberty_expression(pin.attributes['three_state'], names)} ? 1'bz : {value}"
        lines.append(f"  assign {pin.arguments[0]} = {value};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def cell_models(liberty_path):
    library = parse_liberty(Path(liberty_path).read_text())
    libraries = library.children("library")
    if not libraries:
        raise CheckError(f"no library group in {liberty_path}")
    cells = libraries[0].children("cell")
    header = [f"// Generated by scripts/power_ratio.py from {Path(liberty_path).name}", ""]
    return "\n".join(header + [cell_model(cell) for cell in cells]), len(cells)


# Gate-level simulation

def find_dut(bench_text, top):
    pattern = rf"\b{re.escape(top)}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\?[\w.\[\]$]+)\s*\("
    match = re.search(pattern, bench_text)
    if match is None:
        raise CheckError(f"no instance of {top} found in the testbench")
    return match.group(1)


def bench_module(bench_text):
    match = re.search(r"^\s*module\s+(\w+)", bench_text, re.MULTILINE)
    if match is None:
        raise CheckError("no module found in the testbench")
    return match.group(1)


def macro_models(macros, kit):
    files = []
    for macro in macros:
        candidates = [folder / f"{macro}.v" for folder in kit["macro_model_dirs"]]
        found = [path for path in candidates if path.is_file()]
        if not found:
            raise CheckError(f"no simulation model for {macro}")
        files.append(found[0])
    if macros:
        files += sorted(kit["macro_model_dirs"][0].glob("*_core_behavioral*.v"))
    return files


def simulate(args, kit, work):
    verilator = require_tool("verilator")
    bench = require_file(args.bench, "testbench")
    netlist = require_file(args.netlist, "netlist")
    dump = require_file(ROOT / "tb" / "power" / "power_dump.sv", "dump module")
    sources = [require_file(path, "simulation source") for path in args.source]
    bench_text = bench.read_text()
    bench_top = args.bench_top or bench_module(bench_text)
    dut = args.dut or find_dut(bench_text, args.top)
    scope = f"{bench_top}.{dut}"
    log(f"testbench {bench_top}, netlist {netlist}, instance {scope}")

    # Model the cells from their Liberty functions
    models = work / "cell_models.v"
    text, count = cell_models(kit["cell_liberty"])
    models.write_text(text)
    macros = netlist_macros(netlist.read_text())
    log(f"{count} cell models from {kit['cell_liberty'].name}, macros {' '.join(macros) or 'none'}")

    # Trace the design alone
    # Verilator 5.046 stops with an internal error or a crash when it traces this bench's own
    # variables, so tracing is turned off at the two top levels.
    control = work / "trace.vlt"
    control.write_text("`verilator_config\n"
                       f'tracing_off -scope "{bench_top}" -levels 1\n'
                       'tracing_off -scope "power_dump" -levels 1\n')

    # Build the netlist with the bench
    # The bench's main process becomes one function of several hundred thousand lines, which the C++
    # compiler takes far too long to optimize, so everything is compiled without optimization.
    build = work / "verilator"
    if build.exists():
        shutil.rmtree(build)
    command = [verilator, "--binary", "--timing", "--trace", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-DFUNCTIONAL",
               f"-DPOWER_SCOPE={scope}", "-j", str(args.jobs), "--Mdir", str(build), "-o", "workload",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", f"-I{bench.parent}", str(control)]
    command += [str(path) for path in sources]
    command += [str(bench), str(dump), str(netlist), "-v", str(models)]
    for path in macro_models(macros, kit):
        command += ["-v", str(path)]
    started = time.monotonic()
    log("building with verilator")
    run_logged(command, work / "build.log", cwd=ROOT)
    log(f"built in {time.monotonic() - started:.0f} s")

    # Run the workload and dump the activity
    vcd = work / "workload.vcd"
    plusargs = [f"+{plusarg}" for plusarg in args.plusarg]
    command = [str(build / "workload"), *plusargs, f"+power_vcd={vcd}"]
    started = time.monotonic()
    log(f"running {' '.join(plusargs)} on the netlist")
    output = run_logged(command, work / "workload.log", cwd=ROOT, timeout=args.timeout)
    elapsed = time.monotonic() - started
    size = vcd.stat().st_size / 1e6 if vcd.is_file() else 0.0
    log(f"simulated in {elapsed:.0f} s, activity dump {size:.0f} MB")
    lines = output.splitlines()
    for line in lines:
        if re.search(r"\bBENCH FAIL\b|\bERROR\b|\bFATAL\b|%Error|Assertion failed", line):
            raise CheckError(f"the testbench failed on the netlist: {line.strip()}")
    verdicts = [line.strip() for line in lines if line.strip().startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise CheckError("the testbench gave no BENCH PASS on the netlist")
    return vcd, output, bench_top.replace(".", "/") + "/" + dut.lstrip("\\")


def parse_windows(output):
    figures = {}
    for line in output.splitlines():
        match = re.match(r"^\s*FIGURE\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    windows = {}
    for name in WINDOWS:
        try:
            start = float(figures[f"{name}_start_ns"])
            end = float(figures[f"{name}_end_ns"])
        except KeyError as missing:
            raise CheckError(f"the testbench printed no FIGURE {missing.args[0]}")
        except ValueError:
            raise CheckError(f"unreadable FIGURE value for the {name} window")
        if not end > start >= 0.0:
            raise CheckError(f"empty {name} window, {start} to {end} ns")
        windows[name] = (start, end)
    return windows


# Activity windows

def vcd_time_unit(tokens):
    text = "".join(tokens)
    match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
    if match is None:
        raise CheckError(f"unreadable VCD timescale: {text}")
    scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    return int(match.group(1)) * scale[match.group(2)]


def sta_name(name):
    # Escaped instance names reach the VCD without their escape, and STA needs the backslash doubled.
    return name.replace("\\", "\\\\")


def read_vcd_header(source):
    tokens = []
    for line in source:
        tokens += line.split()
        if "$enddefinitions" in line:
            break
    else:
        raise CheckError("the activity dump has no $enddefinitions")
    header = []
    kept = set()
    unit = None
    depth = 0
    position = 0
    while position < len(tokens):
        keyword = tokens[position]
        end = tokens.index("$end", position)
        body = tokens[position + 1:end]
        position = end + 1
        if keyword == "$timescale":
            unit = vcd_time_unit(body)
        elif keyword == "$scope":
            header.append(f"$scope {body[0]} {sta_name(body[1])} $end\n")
            depth += 1
        elif keyword == "$upscope":
            header.append("$upscope $end\n")
            depth -= 1
        elif keyword == "$var":
            kind, width, ident, name = body[0], body[1], body[2], body[3]
            if kind in ("wire", "reg") and not MODEL_INTERNAL.match(name):
                header.append(f"$var {kind} {width} {ident} {' '.join(body[3:])} $end\n")
                kept.add(ident)
    if unit is None:
        raise CheckError("the activity dump has no $timescale")
    if depth != 0:
        raise CheckError("unbalanced scopes in the activity dump")
    return unit, header, kept


def cut_windows(vcd, windows, work):
    log(f"cutting the {' and '.join(windows)} windows from {vcd.name}")
    started = time.monotonic()
    with open(vcd, buffering=1 << 22) as source:
        unit, header, kept = read_vcd_header(source)
        ticks_per_ns = 1e-9 / unit
        pending = sorted((round(start * ticks_per_ns), round(end * ticks_per_ns), name)
                         for name, (start, end) in windows.items())
        active = []
        changes = {name: 0 for name in windows}
        paths = {name: work / f"{name}.vcd" for name in windows}
        state = {}
        now = 0

        # Open each window with the values at its start
        def open_window(start, end, name):
            target = open(paths[name], "w", buffering=1 << 22)
            target.write(f"$timescale {round(unit / 1e-15)}fs $end\n")
            target.writelines(header)
            target.write(f"$enddefinitions $end\n#{start}\n$dumpvars\n")
            target.writelines(state.values())
            target.write("$end\n")
            active.append([end, name, target])

        for line in source:
            first = line[0]
            if first == "#":
                now = int(line[1:])
                while pending and pending[0][0] < now:
                    open_window(*pending.pop(0))
                for window in [window for window in active if window[0] < now]:
                    window[2].write(f"#{window[0]}\n")
                    window[2].close()
                    active.remove(window)
                for window in active:
                    window[2].write(line)
            elif first in "01xzXZ":
                ident = line[1:].strip()
                if ident in kept:
                    state[ident] = line
                    for window in active:
                        window[2].write(line)
                        changes[window[1]] += 1
            elif first in "bBrR":
                ident = line.split()[1]
                if ident in kept:
                    state[ident] = line
                    for window in active:
                        window[2].write(line)
                        changes[window[1]] += 1

        # Close the windows that reach the end of the run
        if pending:
            raise CheckError(f"the {pending[0][2]} window starts after the last change in the dump")
        for end, name, target in active:
            target.write(f"#{end}\n")
            target.close()
    for name, count in changes.items():
        if count == 0:
            raise CheckError(f"the {name} window holds no activity")
        log(f"{name} window: {count} value changes")
    log(f"cut in {time.monotonic() - started:.0f} s")
    return paths


# Power of each window

def parse_annotation(text):
    counts = {}
    after = text.split("pin activities.", 1)
    if len(after) != 2:
        raise CheckError("read_vcd reported no annotation")
    for line in after[1].splitlines():
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif counts:
            break
    if "unannotated" not in counts:
        raise CheckError("unparsed activity annotation report")
    return counts


def parse_power(text):
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise CheckError(f"unparsed power report: {error}")
    groups = {}
    for group in CELL_GROUPS + LEFT_OUT_GROUPS + ("Total",):
        try:
            groups[group] = float(report[group]["total"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"the power report has no total for {group}")
    cells = sum(groups[group] for group in CELL_GROUPS)
    rebuilt = cells + sum(groups[group] for group in LEFT_OUT_GROUPS)
    if abs(rebuilt - groups["Total"]) > 1e-3 * max(groups["Total"], 1e-12):
        raise CheckError("the power groups do not add up to the total")
    groups["cells"] = cells
    return groups


def measure_power(args, kit, windows, scope, work):
    sdc = require_file(args.sdc, "SDC")
    design = require_file(args.odb or args.netlist, "design")
    tool = require_tool("openroad" if design.suffix == ".odb" else "sta")
    netlist_text = require_file(args.netlist, "netlist").read_text()
    liberty = [kit["cell_liberty"]] + macro_liberty(netlist_macros(netlist_text), kit)
    script = require_file(ROOT / "scripts" / "power_window.tcl", "power script")

    # Run one session per window
    runs = {}
    for name, vcd in windows.items():
        environment = dict(os.environ)
        environment.update({
            "POWER_LIBERTY": " ".join(str(path) for path in liberty),
            "POWER_DESIGN": str(design.resolve()),
            "POWER_TOP": args.top,
            "POWER_SDC": str(sdc.resolve()),
            "POWER_SCOPE": scope,
            "POWER_VCD": str(vcd.resolve()),
            "POWER_REPORT": str((work / f"{name}.power.json").resolve()),
            "POWER_RC": str(kit["rc"]),
            "POWER_RANKING": str((work / f"{name}.ranking.txt").resolve()),
        })
        if args.propagated_clocks:
            environment["POWER_PROPAGATED"] = "1"
        if args.spef:
            environment["POWER_SPEF"] = str(require_file(args.spef, "SPEF").resolve())
        report = work / f"{name}.power.json"
        if report.exists():
            report.unlink()
        log_path = work / f"{name}.power.log"
        command = [tool, "-no_init", "-exit", str(script)]
        log(f"{name} window: {Path(tool).name} on {design.name}")
        runs[name] = (subprocess.Popen(command, cwd=work, env=environment,
                                       stdout=open(log_path, "w"), stderr=subprocess.STDOUT),
                      log_path, report)

    # Collect the reports
    try:
        return collect_power(runs, args.min_annotated)
    finally:
        for process, _, _ in runs.values():
            if process.poll() is None:
                process.kill()


def collect_power(runs, min_annotated):
    results = {}
    for name, (process, log_path, report) in runs.items():
        status = process.wait()
        text = log_path.read_text(errors="replace")
        if status != 0 or "POWER_WINDOW_DONE" not in text:
            tail = "\n".join(text.splitlines()[-15:])
            raise CheckError(f"power of the {name} window did not finish, see {log_path}\n{tail}")
        if not report.is_file():
            raise CheckError(f"no power report for the {name} window")
        counts = parse_annotation(text)
        total = sum(counts.values())
        annotated = total - counts["unannotated"]
        fraction = annotated / total if total else 0.0
        log(f"{name} window: {annotated} of {total} pins annotated from the dump ({100 * fraction:.1f}%)")
        if fraction < min_annotated:
            raise CheckError(f"only {100 * fraction:.1f}% of the pins annotated in the {name} window, "
                             f"at least {100 * min_annotated:.0f}% needed")
        results[name] = parse_power(report.read_text())
    return results


def verdict(results, limit):
    full_load = results["full_load"]["cells"]
    idle = results["idle"]["cells"]
    if full_load <= 0.0:
        raise CheckError("no standard-cell power in the full-load window")
    ratio = idle / full_load
    return ratio, ratio <= limit


def report_ranking(path):
    if not path.is_file():
        raise CheckError(f"no ranking of the cells in {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            internal, switching, leakage, total = (float(field) for field in fields[:4])
        except ValueError:
            continue
        rows.append((total, internal, switching, fields[4]))
    if len(rows) < RANKED_CELLS:
        raise CheckError(f"the ranking in {path} holds {len(rows)} cells, fewer than {RANKED_CELLS}")
    if any(later[0] > earlier[0] for earlier, later in zip(rows, rows[1:])):
        raise CheckError(f"the ranking in {path} is not sorted by total power")
    print(f"Cells with the highest power in the idle window, of {len(rows)} ({path.name}):")
    print(f"{'total uW':>10} {'internal uW':>12} {'switching uW':>13}  cell")
    for total, internal, switching, name in rows[:RANKED_CELLS]:
        print(f"{1e6 * total:10.3f} {1e6 * internal:12.3f} {1e6 * switching:13.3f}  {name}")


def report_results(results, ratio, passed, limit):
    print(f"{'window':<10} {'cells mW':>10} {'seq mW':>10} {'comb mW':>10} {'clock mW':>10} {'macros mW':>10}")
    for name in WINDOWS:
        groups = results[name]
        values = [groups["cells"]] + [groups[group] for group in CELL_GROUPS] + [groups["Macro"]]
        print(f"{name:<10} " + " ".join(f"{1e3 * value:10.4f}" for value in values))
    print("SRAM macros and pads are left out of both figures.")
    print(f"idle / full-load standard-cell power = {ratio:.4f} (limit {limit:.2f})")
    print("PASS" if passed else "FAIL", flush=True)


def netlist_from_database(odb, work):
    tool = require_tool("openroad")
    database = require_file(odb, "database").resolve()
    netlist = work / f"{database.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\nputs NETLIST_WRITTEN\n")
    log(f"writing the netlist of {database.name}")
    text = run_logged([tool, "-no_init", "-exit", str(script)], work / "write_netlist.log", cwd=work)
    if "NETLIST_WRITTEN" not in text or not netlist.is_file():
        raise CheckError(f"no netlist written from {database}")
    return netlist


def measure(args):
    started = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = kit_paths()

    # Take the netlist from the database when none is given
    if args.netlist is None:
        args.netlist = str(netlist_from_database(args.odb, work) if args.odb else SYNTHESIZED)

    # Find the windows
    if args.idle_vcd or args.full_load_vcd:
        if not (args.idle_vcd and args.full_load_vcd and args.scope):
            raise CheckError("--idle-vcd, --full-load-vcd and --scope go together")
        windows = {"full_load": require_file(args.full_load_vcd, "VCD"),
                   "idle": require_file(args.idle_vcd, "VCD")}
        scope = args.scope
    else:
        vcd, output, scope = simulate(args, kit, work)
        spans = parse_windows(output)
        for name, (start, end) in spans.items():
            log(f"{name} window {start:.0f} to {end:.0f} ns")
        windows = cut_windows(vcd, spans, work)
        if not args.keep_vcd:
            vcd.unlink()

    results = measure_power(args, kit, windows, scope, work)
    ratio, passed = verdict(results, args.limit)
    log(f"finished in {time.monotonic() - started:.0f} s")
    report_ranking(work / "idle.ranking.txt")
    report_results(results, ratio, passed, args.limit)
    return 0 if passed else 1


# Self-test

SELFTEST_BITS = 24


def selftest_netlist():
    lines = ["// Generated by scripts/power_ratio.py --selftest", "",
             "module selftest_core (clk, rst_n, traffic, count);",
             "  input clk;", "  input rst_n;", "  input traffic;", "  output [3:0] count;",
             "  wire enable;", "  wire gated_clk;", "  wire tie_low;",
             f"  wire [{SELFTEST_BITS - 1}:0] q;", f"  wire [{SELFTEST_BITS - 1}:0] q_n;",
             "  sg13g2_tielo u_tie (.L_LO(tie_low));",
             "  sg13g2_dfrbpq_1 \\enable_reg\\sg13g2_dfrbpq_1  (.D(traffic), .RESET_B(rst_n), .CLK(clk), .Q(enable));",
             "  sg13g2_slgcp_1 u_gate (.GATE(enable), .SCE(tie_low), .CLK(clk), .GCLK(gated_clk));"]
    for bit in range(SELFTEST_BITS):
        lines.append(f"  sg13g2_dfrbp_1 \\gen_bit[{bit}].u_flop  (.D(q_n[{bit}]), .RESET_B(rst_n), "
                     f".CLK(gated_clk), .Q(q[{bit}]), .Q_N(q_n[{bit}]));")
    lines += ["  assign count = q[3:0];", "endmodule", "",
              "module selftest_top (clk, rst_n, traffic, count);",
              "  input clk;", "  input rst_n;", "  input traffic;", "  output [3:0] count;",
              "  selftest_core u_core (.clk(clk), .rst_n(rst_n), .traffic(traffic), .count(count));",
              "endmodule", ""]
    return "\n".join(lines)


SELFTEST_BENCH = """\
// Generated by scripts/power_ratio.py --selftest
`timescale 1ns/1ps
module selftest_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg traffic = 1'b0;
  reg idle_traffic = 1'b0;
  wire [3:0] count;
  real full_load_start;
  real full_load_end;
  real idle_start;
  real idle_end;

  selftest_top dut (.clk(clk), .rst_n(rst_n), .traffic(traffic), .count(count));

  always #4.3475 clk = ~clk;

  initial begin
    idle_traffic = $test$plusargs("idle_traffic");
    #50;
    rst_n = 1'b1;
    #100;
    traffic = 1'b1;
    full_load_start = $realtime;
    #3000;
    full_load_end = $realtime;
    traffic = idle_traffic;
    #200;
    idle_start = $realtime;
    #3000;
    idle_end = $realtime;
    $display("FIGURE full_load_start_ns %0.3f", full_load_start);
    $display("FIGURE full_load_end_ns %0.3f", full_load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("BENCH PASS");
    $finish;
  end
endmodule
"""

SELFTEST_SDC = "create_clock -name clk -period 8.695 [get_ports clk]\n"

SELFTEST_REPORT = {group: {"internal": 1e-4, "switching": 1e-5, "leakage": 1e-8, "total": 1.1001e-4}
                   for group in CELL_GROUPS}


def selftest_case(name, check):
    log(f"selftest {name}")
    try:
        check()
    except CheckError as error:
        log(f"selftest {name}: FAILED, {error}")
        return False
    log(f"selftest {name}: ok")
    return True


def expect_error(function, *arguments):
    try:
        function(*arguments)
    except CheckError as error:
        log(f"  rejected as expected: {error}")
        return
    raise CheckError("accepted a bad input")


def selftest(args):
    work = Path(args.work).resolve() / "selftest"
    for folder in ("design", "bench"):
        (work / folder).mkdir(parents=True, exist_ok=True)
    (work / "design" / "selftest_netlist.v").write_text(selftest_netlist())
    (work / "design" / "selftest.sdc").write_text(SELFTEST_SDC)
    (work / "bench" / "selftest_tb.sv").write_text(SELFTEST_BENCH)

    # Run the whole script on the crafted design
    def run_script(folder, extra):
        command = [sys.executable, str(Path(__file__).resolve()),
                   "--netlist", str(work / "design" / "selftest_netlist.v"), "--top", "selftest_top",
                   "--bench", str(work / "bench" / "selftest_tb.sv"), "--sdc", str(work / "design" / "selftest.sdc"),
                   "--work", str(work / folder), *extra]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (work / f"{folder}.log").write_text(result.stdout)
        lines = result.stdout.strip().splitlines()
        for line in lines:
            if re.match(r"^(full_load|idle) ", line) or line in ("PASS", "FAIL"):
                log(f"  {line.strip()}")
        return result.returncode, lines[-1] if lines else ""

    def full_load_activity_in_idle():
        status, last = run_script("idle_busy", ["--plusarg", "idle_traffic"])
        if status != 1 or last != "FAIL":
            raise CheckError(f"expected FAIL with exit status 1, got '{last}' with {status}")

    def quiet_idle():
        status, last = run_script("idle_quiet", [])
        if status != 0 or last != "PASS":
            raise CheckError(f"expected PASS with exit status 0, got '{last}' with {status}")

    def doctored_reports():
        full_load = {**SELFTEST_REPORT, "Macro": SELFTEST_REPORT["Clock"],
                     "Pad": {"total": 0.0}, "Total": {"total": 4 * 1.1001e-4}}
        good = parse_power(json.dumps(full_load))
        ratio, passed = verdict({"full_load": good, "idle": good}, LIMIT)
        if passed or abs(ratio - 1.0) > 1e-9:
            raise CheckError(f"idle equal to full load gave ratio {ratio} and a pass")
        log(f"  idle equal to full load: ratio {ratio:.2f}, FAIL")
        garbled = json.dumps(full_load).replace('"Clock"', '"Clocks"')
        expect_error(parse_power, garbled)
        expect_error(parse_power, "Group Internal Switching Leakage Total")
        unbalanced = {**full_load, "Total": {"total": 1.0}}
        expect_error(parse_power, json.dumps(unbalanced))
        empty = {**full_load, **{group: {"total": 0.0} for group in CELL_GROUPS},
                 "Total": full_load["Macro"]}
        expect_error(verdict, {"full_load": parse_power(json.dumps(empty)), "idle": good}, LIMIT)

        # Rankings that are missing, short or out of order
        ranking = work / "doctored.ranking.txt"
        expect_error(report_ranking, work / "missing.ranking.txt")
        rows = [f" 1.0e-06 0.0e+00 1.0e-09 {1e-6 * (RANKED_CELLS - index):e} cell_{index}"
                for index in range(RANKED_CELLS)]
        ranking.write_text("\n".join(rows) + "\n")
        report_ranking(ranking)
        ranking.write_text("\n".join(rows[:-1]) + "\n")
        expect_error(report_ranking, ranking)
        ranking.write_text("\n".join(rows[1:] + rows[:1]) + "\n")
        expect_error(report_ranking, ranking)

    def bad_windows():
        expect_error(parse_windows, "FIGURE full_load_start_ns 100\nFIGURE full_load_end_ns 200\n")
        expect_error(parse_windows, "FIGURE full_load_start_ns 100\nFIGURE full_load_end_ns 200\n"
                     "FIGURE idle_start_ns 300\nFIGURE idle_end_ns 300\n")
        expect_error(parse_windows, "FIGURE full_load_start_ns 100\nFIGURE full_load_end_ns abc\n"
                     "FIGURE idle_start_ns 300\nFIGURE idle_end_ns 400\n")
        expect_error(parse_annotation, "Annotated 12 pin activities.\nvcd 12\n")

    cases = [("idle window with full-load activity", full_load_activity_in_idle),
             ("idle window with the gated clock stopped", quiet_idle),
             ("doctored power reports", doctored_reports),
             ("bad windows and annotation", bad_windows)]
    passed = all([selftest_case(name, check) for name, check in cases])
    print("selftest PASS" if passed else "selftest FAIL", flush=True)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Ratio of idle to full-load standard-cell power")
    parser.add_argument("--netlist", help="netlist to simulate, by default the synthesized one or that of --odb")
    parser.add_argument("--odb", help="placed database for the power step, parasitics estimated by placement")
    parser.add_argument("--spef", help="parasitics for the power step")
    parser.add_argument("--propagated-clocks", action="store_true", help="the design has its clock tree")
    parser.add_argument("--top", default="naos_ppe")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/naos_ppe_func.sdc"))
    parser.add_argument("--bench", default=str(ROOT / "tb/naos_ppe_tb.sv"))
    parser.add_argument("--bench-top", help="testbench module, by default the first module of --bench")
    parser.add_argument("--dut", help="instance of --top in the testbench, by default found in --bench")
    parser.add_argument("--source", action="append", help="further simulation source, repeatable")
    parser.add_argument("--plusarg", action="append", help="simulation plusarg without the +, repeatable")
    parser.add_argument("--jobs", type=int, default=4, help="build threads")
    parser.add_argument("--timeout", type=float, default=4 * 3600.0, help="simulation time limit in s")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--min-annotated", type=float, default=0.99,
                        help="least fraction of pins annotated from the dump")
    parser.add_argument("--work", default=str(ROOT / "build/power"))
    parser.add_argument("--keep-vcd", action="store_true", help="keep the dump of the whole run")
    parser.add_argument("--idle-vcd", help="idle window dump, skips the simulation")
    parser.add_argument("--full-load-vcd", help="full-load window dump, skips the simulation")
    parser.add_argument("--scope", help="VCD scope of the design for --idle-vcd and --full-load-vcd")
    parser.add_argument("--selftest", action="store_true", help="show that a bad input fails")
    args = parser.parse_args()
    if args.source is None:
        args.source = [str(ROOT / "rtl/naos_pkg.sv")] if args.top == "naos_ppe" else []
    if args.plusarg is None:
        args.plusarg = []
    args.plusarg = ["test=workload"] + args.plusarg

    try:
        return selftest(args) if args.selftest else measure(args)
    except CheckError as error:
        log(f"ERROR {error}")
        print("FAIL", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
