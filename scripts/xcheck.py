#!/usr/bin/env python3
# Four-state check of the outputs

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "xcheck" / "xcheck_tb.sv"
TOP = "xcheck_tb"
INCLUDE = ROOT / "tb" / "include"
DESIGN = "naos_ppe"
PREFIX = "xcheck"

# Outputs that must be known at every sample
CONTROL = ["m_axis_pl_tvalid", "m_axis_pl_tlast", "m_axis_pl_tkeep", "m_axis_desc_tvalid",
           "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
           "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "s_axil_phase", "scan_out"]

# Data outputs, known whenever their valid is high
DATA = {"m_axis_pl_tdata": "m_axis_pl_tvalid", "m_axis_desc_tdata": "m_axis_desc_tvalid",
        "s_axil_rdata": "s_axil_rvalid"}

# Self-test faults
# name, file, pattern matched exactly once, replacement, output that must fail, description
FAULTS = [
    ("tvalid_reset", "desc_build.sv",
     r"(if \(!rst_n\) begin\n)[ \t]*m_axis_pl_tvalid <= 1'b0;\n", r"\1",
     "m_axis_pl_tvalid", "reset of m_axis_pl_tvalid removed"),
    ("descriptor_pointer", "desc_build.sv",
     r"desc_out <= desc_slot\[desc_read_ptr\];", "desc_out <= desc_slot[desc_write_ptr];",
     "m_axis_desc_tdata", "descriptor FIFO read at its write pointer"),
    ("payload_pointer", "desc_build.sv",
     r"assign payload_head = payload_slot\[payload_read_ptr\];", "assign payload_head = payload_slot[payload_write_ptr];",
     "m_axis_pl_tdata", "payload FIFO read at its write pointer"),
    ("counter_reset", "reg_file.sv",
     r"(if \(!rst_n\) begin\n)[ \t]*counter <= '0;\n", r"\1",
     "s_axil_rdata", "reset of the port counters removed"),
]


# Cycles after reset in which no valid can rise, because programming has not begun
SHORT_WINDOW = 400


class CheckError(Exception):
    pass


def log(message):
    print(f"{PREFIX}: {message}", flush=True)


def require_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


def require_tool(name):
    found = shutil.which(name)
    if not found:
        raise CheckError(f"{name} is not on PATH")
    return found


def kit_paths():
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise CheckError(f"{variable} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    return platform, sram


def rtl_files(rtl_dir):
    package = require_file(rtl_dir / "naos_pkg.sv", "package")
    others = sorted(path for path in rtl_dir.glob("*.sv") if path.name != package.name)
    if not others:
        raise CheckError(f"no RTL in {rtl_dir}")
    return [package] + others


# Elaborate the RTL into plain Verilog
# Icarus 13 stops on variable selects into the outer dimensions of multi-dimensional packed arrays,
# which the RTL uses, so Yosys's SystemVerilog front end elaborates the design first. Every register
# keeps its reset and has no initial value, and branches become multiplexers, so an unknown select
# gives an unknown result where an RTL if would have taken its else branch.
def elaborate(rtl_dir, work, name):
    platform, sram = kit_paths()
    files = rtl_files(rtl_dir)
    macros = sorted({macro for path in files for macro in re.findall(r"\b(RM_IHPSG13_\w+)\s+u_", path.read_text())})
    libraries = [require_file(platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib", "cell Liberty")]
    libraries += [require_file(sram / "lib" / f"{macro}_slow_1p08V_125C.lib", "SRAM Liberty") for macro in macros]
    elaborated = work / f"{name}_rtl.v"
    script = work / f"{name}_elaborate.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {' '.join(str(path) for path in libraries)}",
        f"read_slang {' '.join(str(path) for path in files)} --top {DESIGN}",
        f"hierarchy -top {DESIGN}",
        "proc",
        "chformal -remove",
        "bwmuxmap",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    log(f"elaborating {len(files)} files of {rtl_dir} with yosys")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run([require_tool("yosys"), "-q", "-l", str(work / f"{name}_elaborate.log"), str(script)],
                            capture_output=True, text=True, timeout=600, env=environment)
    if result.returncode != 0 or not elaborated.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line]
        raise CheckError(f"yosys could not elaborate the RTL: {errors[:3]} (see {name}_elaborate.log)")
    text = elaborated.read_text()
    internal = sorted(set(re.findall(r"^\s*\\\$(\w+)\s", text, re.MULTILINE)))
    if internal:
        raise CheckError(f"the elaborated RTL still holds Yosys cells: {internal}")
    return elaborated, text, macros, sram / "verilog", platform / "verilog" / "sg13g2_stdcell.v"


def design_outputs(text):
    module = re.search(rf"^module {DESIGN}\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise CheckError(f"no module {DESIGN} in the elaborated RTL")
    return set(re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\w+);", module.group(0), re.MULTILINE))


def compile_bench(elaborated, macros, sram_dir, cells, work, name, testbench=TESTBENCH, top=TOP):
    models = [require_file(sram_dir / f"{macro}.v", "SRAM model") for macro in macros]
    if any(macro.startswith("RM_IHPSG13_1P_") for macro in macros):
        models.append(require_file(sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM model"))
    if any(macro.startswith("RM_IHPSG13_2P_") for macro in macros):
        models.append(require_file(sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "SRAM model"))
    models.append(require_file(cells, "cell models"))
    binary = work / f"{name}.vvp"
    command = [require_tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", top, f"-I{INCLUDE}",
               str(require_file(testbench, "testbench")), str(elaborated)]
    for model in models:
        command += ["-l", str(model)]
    log("compiling with iverilog")
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (work / f"{name}_compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CheckError(f"iverilog failed: {errors[:3] or result.returncode} (see {name}_compile.log)")
    return binary


def simulate(binary, cycles, work, name, timeout):
    command = [require_tool("vvp"), "-n", str(binary), f"+cycles={cycles}"]
    log(f"simulating reset, programming, traffic and register reads, at most {cycles} clk_core cycles")
    started = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    samples = []
    problems = []
    errors = []
    done = None
    try:
        with open(work / f"{name}_sim.log", "w") as transcript:
            for line in process.stdout:
                transcript.write(line)
                line = line.rstrip("\n")
                sample = re.fullmatch(r"SAMPLE (\d+)((?: \w+=[01xzXZ]+)+)", line)
                if sample:
                    if int(sample.group(1)) != len(samples) + 1:
                        problems.append(f"cycle {sample.group(1)} out of order")
                    samples.append(dict(pair.split("=") for pair in sample.group(2).split()))
                elif line.startswith("PROGRESS "):
                    log(line[len("PROGRESS "):])
                elif line.startswith("ERROR "):
                    errors.append(line[len("ERROR "):])
                    log(f"testbench: {errors[-1]}")
                elif re.fullmatch(r"DONE \d+", line):
                    done = int(line.split()[1])
                elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\w+\)", line):
                    pass
                else:
                    problems.append(f"unparsed line: {line}")
        process.wait()
    finally:
        timer.cancel()
    if expired.is_set():
        raise CheckError(f"the simulation timed out after {timeout} s")
    if process.returncode != 0:
        raise CheckError(f"vvp stopped with status {process.returncode}")
    if problems:
        raise CheckError(f"simulation output: {problems[0]} ({len(problems)} problems, see {name}_sim.log)")
    if done is None or done != len(samples):
        raise CheckError(f"the simulation ended after {len(samples)} samples without its DONE line")
    log(f"simulated {len(samples)} cycles in {time.monotonic() - started:.1f} s")
    return samples, errors


def judge(samples):
    results = {}
    for output in CONTROL + list(DATA):
        results[output] = {"checked": 0, "unknown": 0, "first": None, "value": None}
    for cycle, sample in enumerate(samples, start=1):
        missing = [output for output in results if output not in sample]
        if missing:
            raise CheckError(f"cycle {cycle} has no sample of {missing[0]}")
        for output, result in results.items():
            valid = DATA.get(output)
            if valid and sample[valid] != "1":
                continue
            result["checked"] += 1
            if re.search(r"[xz]", sample[output].lower()):
                result["unknown"] += 1
                if result["first"] is None:
                    result["first"], result["value"] = cycle, sample[output]
    return results


# Fail outputs seen unknown, and data outputs whose valid never rose
def failures(results):
    return [output for output, result in results.items() if result["unknown"] or not result["checked"]]


def report(results):
    print(f"{'output':<20} {'checked when':<24} {'cycles':>6} {'X or Z':>6}  result")
    for output, result in results.items():
        when = f"{DATA[output]} = 1" if output in DATA else "always"
        verdict = "FAIL" if output in failures(results) else "PASS"
        line = f"{output:<20} {when:<24} {result['checked']:>6} {result['unknown']:>6}  {verdict}"
        if result["first"] is not None:
            line += f"  (first at cycle {result['first']}: {result['value']})"
        elif not result["checked"]:
            line += "  (valid never high, not judged)"
        print(line, flush=True)
    for output, valid in DATA.items():
        log(f"{output}: {results[output]['checked']} samples with {valid} high")


def run_check(rtl_dir, work, name, cycles, timeout):
    elaborated, text, macros, sram_dir, cells = elaborate(rtl_dir, work, name)
    outputs = design_outputs(text)
    listed = set(CONTROL) | set(DATA)
    if outputs != listed:
        raise CheckError(f"the outputs of {DESIGN} differ from the checked list: "
                         f"unchecked {sorted(outputs - listed)}, absent {sorted(listed - outputs)}")
    binary = compile_bench(elaborated, macros, sram_dir, cells, work, name)
    samples, errors = simulate(binary, cycles, work, name, timeout)
    phases = {sample["s_axil_phase"] for sample in samples}
    if not {"0", "1"} <= phases:
        raise CheckError(f"s_axil_phase never toggled ({sorted(phases)}), so clk_core did not reach the design")
    return judge(samples), errors


def plant_fault(rtl_dir, work, fault):
    name, file_name, pattern, replacement, _, description = fault
    copy = work / f"{name}_rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy)
    path = copy / file_name
    text = path.read_text()
    planted, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise CheckError(f"fault {name}: found its pattern {count} times in {file_name}, expected once")
    path.write_text(planted)
    log(f"fault {name}: {description} in a copy of {file_name}")
    return copy


# Plant each fault in its own copy and require its output to fail with unknown samples
def selftest(rtl_dir, work, cycles, timeout):
    missed = []
    for fault in FAULTS:
        name, _, _, _, target, _ = fault
        started = time.monotonic()
        try:
            results, errors = run_check(plant_fault(rtl_dir, work, fault), work, name, cycles, timeout)
        except (CheckError, subprocess.TimeoutExpired, OSError) as error:
            log(f"selftest {name}: NOT detected, the check did not run to a verdict ({error})")
            missed.append(name)
            continue
        report(results)
        failed = failures(results)
        result = results[target]
        when = f" with {DATA[target]} high" if target in DATA else ""
        if not result["unknown"]:
            log(f"selftest {name}: NOT detected, {target} was never unknown{when} "
                f"in {result['checked']} samples")
            missed.append(name)
            continue
        log(f"selftest {name}: detected, {target} unknown in {result['unknown']} of {result['checked']} "
            f"samples{when}, failing {', '.join(failed)}; {len(errors)} testbench errors "
            f"({time.monotonic() - started:.0f} s)")

    # Stop the clean RTL before any valid rises and require the data outputs to fail unjudged
    started = time.monotonic()
    try:
        results, _ = run_check(rtl_dir, work, "short_window", SHORT_WINDOW, timeout)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        log(f"selftest short_window: NOT detected, the check did not run to a verdict ({error})")
        return missed + ["short_window"]
    report(results)
    unjudged = [output for output in DATA if output in failures(results) and not results[output]["checked"]]
    if unjudged != list(DATA):
        log(f"selftest short_window: NOT detected, only {', '.join(unjudged) or 'no output'} failed unjudged "
            f"in {SHORT_WINDOW} cycles")
        return missed + ["short_window"]
    log(f"selftest short_window: detected, {', '.join(unjudged)} never sampled with their valid high "
        f"in {SHORT_WINDOW} cycles ({time.monotonic() - started:.0f} s)")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the outputs")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"), help="RTL folder")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--cycles", type=int, default=50000, help="most clk_core cycles after reset")
    parser.add_argument("--timeout", type=int, default=600, help="time-out of each simulation in s")
    parser.add_argument("--selftest", action="store_true", help="plant each fault and require FAIL")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        rtl_dir = Path(args.rtl_dir).resolve()
        if not rtl_dir.is_dir():
            raise CheckError(f"RTL folder {rtl_dir} is missing")

        if args.selftest:
            missed = selftest(rtl_dir, work, args.cycles, args.timeout)
            if missed:
                log(f"selftest: FAIL, not detected: {', '.join(missed)}")
                return 1
            log(f"selftest: PASS, all {len(FAULTS)} faults and the short window detected "
                f"({time.monotonic() - started:.0f} s)")
            return 0

        results, errors = run_check(rtl_dir, work, "xcheck", args.cycles, args.timeout)
        report(results)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        log(f"FAIL, {error}")
        return 1

    failed = failures(results)
    unknown = [output for output in failed if results[output]["unknown"]]
    unjudged = [output for output in failed if not results[output]["checked"]]
    if failed or errors:
        if unknown:
            log(f"FAIL, unknown: {', '.join(unknown)}")
        if unjudged:
            log(f"FAIL, never sampled with their valid high: {', '.join(unjudged)}")
        if errors:
            log(f"FAIL, the testbench reported {len(errors)} errors, the first: {errors[0]}")
        return 1
    log(f"PASS, no control output unknown in {results[CONTROL[0]]['checked']} cycles and no data output "
        f"unknown while its valid was high ({time.monotonic() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
