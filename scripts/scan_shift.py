#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist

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
TESTBENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 16
CHAIN_CLOCKS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "clk_cfg"] + ["clk_core"] * 11
MAX_CYCLES = 16384
PRBS_MARGIN = 64
SELFTEST_CHAIN = 9

# Delay on every flip-flop output, in ns
# The kit's models switch Q in the same time step as the clock edge, so a flop behind more clock
# buffers or a gate than its neighbour in the chain can take the neighbour's new value and drop a
# bit. A delay far below the shift period keeps the order of events physical.
CLOCK_TO_Q_NS = 0.1


class CheckError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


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
    cells = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "verilog" / "sg13g2_stdcell.v"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return require_file(cells, "cell models"), srams


# Chain report

def read_chains(tsv_path, txt_path):
    chains = {}
    clocks = {}
    lines = require_file(tsv_path, "chain order").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise CheckError(f"{tsv_path} does not start with the header chain, position, clock, instance")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{tsv_path}:{number}: unparsed line: {line}")
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CheckError(f"{tsv_path}:{number}: chain {chain} position {position} out of order")
        if clocks.setdefault(chain, clock) != clock:
            raise CheckError(f"{tsv_path}:{number}: chain {chain} changes clock to {clock}")
        members.append(instance)
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{tsv_path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        if clocks[chain] != CHAIN_CLOCKS[chain]:
            raise CheckError(f"chain {chain} is on {clocks[chain]}, expected {CHAIN_CLOCKS[chain]}")

    # Compare with the summary
    seen = set()
    pattern = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$")
    for number, line in enumerate(require_file(txt_path, "chain summary").read_text().splitlines(), start=1):
        found = pattern.match(line.strip())
        if not found:
            raise CheckError(f"{txt_path}:{number}: unparsed line: {line}")
        chain, clock, length, first, last = found.groups()
        members = chains.get(int(chain))
        if members is None or clock != clocks[int(chain)] or int(length) != len(members) \
                or first != members[0] or last != members[-1]:
            raise CheckError(f"{txt_path}:{number}: chain {chain} differs from {tsv_path}")
        seen.add(int(chain))
    if seen != set(range(CHAINS)):
        raise CheckError(f"{txt_path} covers chains {sorted(seen)}")
    return chains, clocks


# Netlist

def write_netlist(odb_path, work):
    odb_path = require_file(odb_path, "database")
    netlist = work / "naos_ppe.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb_path.resolve()}}}\nwrite_verilog {{{netlist}}}\n")
    log(f"writing the netlist of {odb_path}")
    result = subprocess.run([require_tool("openroad"), "-no_init", "-no_splash", "-exit", "-threads", "2",
                             str(script)], capture_output=True, text=True, timeout=600)
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write the netlist (see {work / 'write_netlist.log'})")
    return netlist


def instance_name(report_name):
    return report_name.replace("\\", "")


def find_instances(text):
    found = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s+\(", re.MULTILINE)
    for match in pattern.finditer(text):
        name = match.group(2)
        found[name[1:] if name.startswith("\\") else name] = (match.group(1), match.start())
    return found


def check_netlist(netlist, chains):
    text = netlist.read_text()
    instances = find_instances(text)
    scan_flops = {name for name, (master, _) in instances.items() if re.match(r"sg13g2_sdf", master)}
    listed = set()
    for chain, members in chains.items():
        for member in members:
            name = instance_name(member)
            if name not in scan_flops:
                raise CheckError(f"chain {chain} lists {name}, which is no scan flop in the netlist")
            listed.add(name)
    missing = sorted(scan_flops - listed)
    if missing:
        raise CheckError(f"{len(missing)} scan flops of the netlist are in no chain, first {missing[0]}")
    macros = sorted({master for master, _ in instances.values() if master.startswith("RM_IHPSG13_")})
    log(f"netlist has {len(instances)} instances, {len(scan_flops)} scan flops, all in the report")
    return text, instances, macros


def scan_input_net(text, instances, name):
    start = instances[name][1]
    end = text.index(");", start)
    found = re.search(r"\.SCD\((\\\S+ |[^)\s]+)\)", text[start:end])
    if not found:
        raise CheckError(f"{name} has no SCD connection in the netlist")
    return start + found.start(1), start + found.end(1), found.group(1)


def plant_fault(text, instances, chains, work):
    members = chains[SELFTEST_CHAIN]
    position = len(members) // 2
    first = instance_name(members[position])
    second = instance_name(members[position + 1])
    first_span = scan_input_net(text, instances, first)
    second_span = scan_input_net(text, instances, second)

    # Swap the scan inputs of two neighbours, later one first so that offsets hold
    spans = sorted([(first_span, second_span[2]), (second_span, first_span[2])], key=lambda item: -item[0][0])
    for (start, end, _), net in spans:
        text = text[:start] + net + text[end:]
    faulty = work / "naos_ppe_fault.v"
    faulty.write_text(text)
    log(f"planted fault: SCD of {first} and {second} swapped (chain {SELFTEST_CHAIN}, "
        f"positions {position} and {position + 1})")
    return faulty


# Models

def cell_models(kit_cells, work):
    chunks = re.split(r"(?m)^(?=module )", kit_cells.read_text())
    delayed = 0
    for index, chunk in enumerate(chunks):
        if not re.match(r"module sg13g2_s?df\w+ ", chunk):
            continue
        chunk, count = re.subn(r"(?m)^(\s*)buf \((Q|Q_N), ", rf"\1buf #({CLOCK_TO_Q_NS}) (\2, ", chunk)
        if count == 0:
            raise CheckError(f"no Q buffer found in {chunk.split()[1]} of {kit_cells}")
        chunks[index] = chunk
        delayed += 1
    if delayed == 0:
        raise CheckError(f"no flip-flop models found in {kit_cells}")
    models = work / "sg13g2_stdcell_delayed.v"
    models.write_text(f"// Generated by scripts/scan_shift.py from {kit_cells}, "
                      f"with {CLOCK_TO_Q_NS} ns from clock to Q\n" + "".join(chunks))
    log(f"{delayed} flip-flop models get {CLOCK_TO_Q_NS} ns from clock to Q")
    return models


def sram_models(macros, sram_dir):
    paths = [sram_dir / f"{macro}.v" for macro in macros]
    if any(macro.startswith("RM_IHPSG13_1P_") for macro in macros):
        paths.append(sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any(macro.startswith("RM_IHPSG13_2P_") for macro in macros):
        paths.append(sram_dir / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return [require_file(path, "SRAM model") for path in paths]


# Patterns

def prbs(seed, length):
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(length):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def make_patterns(longest):
    random_bits = longest + PRBS_MARGIN
    patterns = []
    for chain in range(CHAINS):
        pattern = prbs(0x1A2B3 + 7919 * chain, random_bits) + [1] * longest + [0] * longest
        patterns.append(pattern)
    return patterns


def write_stimulus(patterns, cycles, path):
    with open(path, "w") as stream:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < len(patterns[chain]) else 0 for chain in range(CHAINS)]
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")


# Simulation

def compile_bench(netlist, models, work, name):
    binary = work / f"{name}.vvp"
    command = [require_tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", TOP,
               str(require_file(TESTBENCH, "testbench")), str(netlist)]
    for model in models:
        command += ["-l", str(model)]
    log(f"compiling {netlist.name} with iverilog")
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    (work / f"{name}_compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CheckError(f"iverilog failed: {errors[:3] or result.returncode} (see {name}_compile.log)")
    log(f"compiled in {time.monotonic() - started:.0f} s")
    return binary


def simulate(binary, stimulus, cycles, work, name, timeout):
    command = [require_tool("vvp"), "-n", str(binary), f"+stimulus={stimulus}", f"+cycles={cycles}"]
    log(f"shifting {cycles} cycles at 40 ns")
    started = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    outputs = []
    problems = []
    done = None
    try:
        with open(work / f"{name}_sim.log", "w") as transcript:
            for line in process.stdout:
                transcript.write(line)
                line = line.rstrip("\n")
                shift = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]{%d})" % CHAINS, line)
                if shift:
                    if int(shift.group(1)) != len(outputs):
                        problems.append(f"cycle {shift.group(1)} out of order")
                    outputs.append(shift.group(2).lower())
                elif line.startswith("PROGRESS "):
                    log(line[len("PROGRESS "):])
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
    if done != cycles or len(outputs) != cycles:
        raise CheckError(f"the simulation ended after {len(outputs)} of {cycles} cycles")
    log(f"simulated in {time.monotonic() - started:.0f} s")
    return outputs


def apparent_length(observed, pattern, longest):
    best, best_score = None, 0
    for delay in range(1, 2 * longest + 1):
        span = [(observed[cycle], pattern[cycle - delay]) for cycle in range(delay, min(len(observed), delay + len(pattern)))]
        if len(span) < 64:
            break
        score = sum(seen == str(bit) for seen, bit in span) / len(span)
        if score > best_score:
            best, best_score = delay, score
    return best if best_score > 0.95 else None


def judge(outputs, patterns, chains, clocks):
    longest = max(len(members) for members in chains.values())
    results = {}
    for chain in range(CHAINS):
        length = len(chains[chain])
        pattern = patterns[chain]
        observed = [sample[CHAINS - 1 - chain] for sample in outputs]
        wrong = []
        unknown = 0
        for offset, bit in enumerate(pattern):
            seen = observed[length + offset]
            if seen in "xz":
                unknown += 1
            if seen != str(bit):
                wrong.append(offset)
        note = ""
        if wrong:
            apparent = apparent_length(observed, pattern, longest)
            note = f"first wrong bit {wrong[0]}, " + (f"the pattern comes out after {apparent} cycles"
                                                      if apparent else "the pattern does not come out")
        results[chain] = {"clock": clocks[chain], "length": length, "bits": len(pattern),
                          "wrong": len(wrong), "unknown": unknown, "note": note}
    return results


def report(results):
    print(f"{'chain':>5}  {'clock':<8} {'length':>6} {'bits':>6} {'wrong':>6} {'X or Z':>6}  result")
    for chain, result in results.items():
        verdict = "PASS" if result["wrong"] == 0 else "FAIL"
        line = (f"{chain:>5}  {result['clock']:<8} {result['length']:>6} {result['bits']:>6} "
                f"{result['wrong']:>6} {result['unknown']:>6}  {verdict}")
        print(line + (f"  ({result['note']})" if result["note"] else ""), flush=True)


def run_check(netlist_path, chains, clocks, work, name, timeout):
    kit_cells, sram_dir = kit_paths()
    _, _, macros = check_netlist(netlist_path, chains)
    models = [cell_models(kit_cells, work)] + sram_models(macros, sram_dir)
    longest = max(len(members) for members in chains.values())
    patterns = make_patterns(longest)
    cycles = len(patterns[0]) + longest + 1
    if cycles > MAX_CYCLES:
        raise CheckError(f"{cycles} cycles exceed the testbench's {MAX_CYCLES}")
    stimulus = work / f"{name}_stimulus.txt"
    write_stimulus(patterns, cycles, stimulus)
    log(f"patterns: {longest + PRBS_MARGIN} pseudo-random bits, {longest} ones, {longest} zeros per chain")
    binary = compile_bench(netlist_path, models, work, name)
    outputs = simulate(binary, stimulus, cycles, work, name, timeout)
    return judge(outputs, patterns, chains, clocks)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="netlist to simulate")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the stitching stage")
    parser.add_argument("--summary", help="scan_chains.txt, default beside --chains")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=1200, help="simulation time-out in s")
    parser.add_argument("--selftest", action="store_true", help="break one chain and require FAIL")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        summary = Path(args.summary) if args.summary else Path(args.chains).with_suffix(".txt")
        chains, clocks = read_chains(Path(args.chains), summary)
        log(f"{CHAINS} chains, {sum(len(members) for members in chains.values())} flops, "
            f"longest {max(len(members) for members in chains.values())}")
        netlist = write_netlist(args.odb, work) if args.odb else require_file(args.netlist, "netlist")

        if args.selftest:
            text, instances, _ = check_netlist(netlist, chains)
            faulty = plant_fault(text, instances, chains, work)
            results = run_check(faulty, chains, clocks, work, "selftest", args.timeout)
            report(results)
            failed = sorted(chain for chain, result in results.items() if result["wrong"])
            if failed != [SELFTEST_CHAIN]:
                log(f"selftest: FAIL, chains {failed} failed, expected only chain {SELFTEST_CHAIN}")
                return 1
            log(f"selftest: PASS, the broken chain {SELFTEST_CHAIN} failed and the other fifteen passed "
                f"({time.monotonic() - started:.0f} s)")
            return 0

        results = run_check(netlist, chains, clocks, work, "shift", args.timeout)
        report(results)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        log(f"FAIL, {error}")
        return 1

    failed = [chain for chain, result in results.items() if result["wrong"]]
    if failed:
        log(f"FAIL, {len(failed)} of {CHAINS} chains do not shift: {', '.join(map(str, failed))}")
        return 1
    log(f"PASS, every chain shifts its pattern in exactly its length ({time.monotonic() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
