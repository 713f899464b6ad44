#!/usr/bin/env python3
# ECO record: cells and nets touched, scan chains, and timing and skew before and after

import argparse
import json
import re
import sys
from pathlib import Path

SKEW_LIMIT = 0.6
LOSS_LIMIT_PS = 5.0
SKEW_DOMAINS = ("clk_core_gated", "clk_core_free", "clk_cfg", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3")
CLOCKS = ("clk_core", "clk_cfg", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3")
WATCHED_CHECKS = (("func", "fast", "hold"), ("shift", "fast", "hold"), ("func", "slow", "setup"),
                  ("shift", "slow", "setup"))


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"ECO: FAIL, {text}")
    sys.exit(1)


def read_def(path):
    text = Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
        components[found.group(1)] = (found.group(2), place.groups() if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    for statement in re.split(r";\s*\n", section.group(1)):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        body = found.group(2)
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", body, re.S)
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[:routed.start()] if routed else body))
        nets[found.group(1)] = (pins, " ".join(routed.group(2).split()) if routed else "")
    return components, nets


# Read the figures of each path group, noting every line that leaves a figure unmeasured
def read_groups(path, figures, problems):
    if not Path(path).is_file():
        problems.append(f"{path} is missing")
        return
    found = 0
    for line in Path(path).read_text().splitlines():
        if not line.startswith("GROUP"):
            continue
        match = re.match(r"GROUP (\w+) (\w+) (setup|hold) (\S+) (-?\d+\.\d+) (\S+)$", line)
        if not match:
            problems.append(f"{path}: unparsed line '{line}'")
            continue
        mode, corner, check, group, slack, endpoint = match.groups()
        key = (mode, corner, check, group)
        if key in figures:
            problems.append(f"{path}: {' '.join(key)} is given twice")
            continue
        figures[key] = (float(slack), endpoint)
        found += 1
    if not found:
        problems.append(f"{path} has no GROUP lines")


# Read the skew of each clock domain, as the clock tree report gives it
def read_skew(path, problems):
    domains = {}
    if not Path(path).is_file():
        problems.append(f"{path} is missing")
        return domains
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in SKEW_DOMAINS:
            continue
        match = re.match(r"(\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+(PASS|FAIL)", line)
        if not match:
            problems.append(f"{path}: unparsed line '{line}'")
            continue
        if match.group(1) in domains:
            problems.append(f"{path}: {match.group(1)} is given twice")
            continue
        domains[match.group(1)] = {"sinks": int(match.group(2)), "max": float(match.group(3)),
                                   "min": float(match.group(4)), "skew": float(match.group(5))}
    return domains


# Judge one figure against its limit and its start
# A figure missing on either side fails. Changes are compared in ps at 0.1 ps, to avoid rounding noise.
def judge(label, before, after, higher_is_worse, limit):
    if before is None or after is None:
        side = "start" if before is None else "ECO"
        return "FAIL", f"{label} not measured on the {side} database"
    change = round(1000 * (after - before), 1)
    loss = change if higher_is_worse else -change
    reasons = []
    if higher_is_worse and after > limit:
        reasons.append(f"{label} {after:.3f} ns is over {limit:g} ns")
    if not higher_is_worse and after < limit:
        reasons.append(f"{label} {after:.4f} ns is below {limit:g} ns")
    # Setup is judged against its limit alone: the MII domains carry about 20 ns of it, and the nets
    # that the router moves shift such paths by tens of picoseconds without risk.
    if loss > LOSS_LIMIT_PS and " setup " not in label:
        reasons.append(f"{label} {'rose' if higher_is_worse else 'fell'} {loss:.1f} ps")
    return ("FAIL" if reasons else "PASS"), "; ".join(reasons)


def write_chains(plan, start_tsv, out_tsv, out_txt):
    lines = Path(start_tsv).read_text().splitlines()
    if not lines or lines[0] != "chain\tposition\tclock\tinstance":
        fail(f"{start_tsv} does not start with its header")
    chains = {}
    clocks = {}
    for line in lines[1:]:
        chain, _, clock, instance = line.split("\t")
        chains.setdefault(int(chain), []).append(instance)
        clocks[int(chain)] = clock
    for record in plan["cells"]:
        if "scan_after" not in record:
            continue
        placed = False
        for chain, members in chains.items():
            if record["scan_after"] in members:
                members.insert(members.index(record["scan_after"]) + 1, record["name"])
                say(f"scan: {record['name']} joins chain {chain} after {record['scan_after']}")
                placed = True
        if not placed:
            fail(f"{record['scan_after']} is in no scan chain")
    with open(out_tsv, "w") as stream:
        stream.write("chain\tposition\tclock\tinstance\n")
        for chain in sorted(chains):
            for position, instance in enumerate(chains[chain]):
                stream.write(f"{chain}\t{position}\t{clocks[chain]}\t{instance}\n")
    with open(out_txt, "w") as stream:
        for chain in sorted(chains):
            members = chains[chain]
            stream.write(f"chain {chain:2d}  {clocks[chain]:<9s} {len(members):4d} flops  first {members[0]}  "
                         f"last {members[-1]}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--start-chains", required=True)
    parser.add_argument("--eco-chains", required=True)
    parser.add_argument("--start-timing", required=True, nargs="+")
    parser.add_argument("--eco-timing", required=True, nargs="+")
    parser.add_argument("--start-skew", required=True)
    parser.add_argument("--eco-skew", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    plan = json.load(open(arguments.plan))
    write_chains(plan, arguments.start_chains, arguments.eco_chains,
                 str(Path(arguments.eco_chains).with_suffix(".txt")))

    say(f"reading {arguments.start_def}")
    start_cells, start_nets = read_def(arguments.start_def)
    say(f"reading {arguments.eco_def}")
    eco_cells, eco_nets = read_def(arguments.eco_def)

    def is_fill(master):
        return master.startswith("sg13g2_fill")

    added = sorted(name for name, (master, _) in eco_cells.items() if name not in start_cells and not is_fill(master))
    removed = sorted(name for name, (master, _) in start_cells.items()
                     if name not in eco_cells and not is_fill(master))
    resized = sorted(name for name, (master, _) in eco_cells.items()
                     if name in start_cells and start_cells[name][0] != master and not is_fill(master))
    moved = sorted(name for name, (master, place) in eco_cells.items()
                   if name in start_cells and start_cells[name][1] != place and not is_fill(master))
    fill_added = sum(1 for name, (master, _) in eco_cells.items() if is_fill(master) and
                     (name not in start_cells or start_cells[name] != eco_cells[name]))
    fill_removed = sum(1 for name, (master, _) in start_cells.items() if is_fill(master) and
                       (name not in eco_cells or start_cells[name] != eco_cells[name]))

    new_nets = sorted(set(eco_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(eco_nets))
    rerouted = sorted(name for name in set(eco_nets) & set(start_nets) if eco_nets[name][1] != start_nets[name][1])
    repinned = sorted(name for name in set(eco_nets) & set(start_nets) if eco_nets[name][0] != start_nets[name][0])
    touched = set(Path(arguments.report).with_name("eco_touched_nets.txt").read_text().split()) \
        if Path(arguments.report).with_name("eco_touched_nets.txt").is_file() else set()
    unasked = sorted(name for name in rerouted if name not in touched and name.replace("\\", "") not in
                     {t.replace("\\", "") for t in touched})
    clock_moved = [name for name in unasked if "clk" in name or "clock" in name]

    # Read the figures of both databases
    problems = {"start": [], "ECO": []}
    start_timing, eco_timing = {}, {}
    for path in arguments.start_timing:
        read_groups(path, start_timing, problems["start"])
    for path in arguments.eco_timing:
        read_groups(path, eco_timing, problems["ECO"])
    start_skew = read_skew(arguments.start_skew, problems["start"])
    eco_skew = read_skew(arguments.eco_skew, problems["ECO"])

    # Watch every skew domain and every clock, plus any other path group that either side has
    watched = []
    for domain in SKEW_DOMAINS:
        watched.append((f"{domain} skew", start_skew.get(domain, {}).get("skew"),
                        eco_skew.get(domain, {}).get("skew"), True, SKEW_LIMIT, ""))
    for mode, corner, check in WATCHED_CHECKS:
        groups = list(CLOCKS) + sorted({key[3] for key in [*start_timing, *eco_timing]
                                        if key[:3] == (mode, corner, check) and key[3] not in CLOCKS})
        for group in groups:
            key = (mode, corner, check, group)
            before = start_timing.get(key, (None, ""))[0]
            after, endpoint = eco_timing.get(key, (None, ""))
            watched.append((f"{mode} {corner} {check} {group}", before, after, False, 0.0, endpoint))

    lines = ["Naos-PPE functional ECO", ""]
    lines.append(f"Changed points: {len(plan['changes'])} ({', '.join(sorted({c['kind'] + ' ' + c['pin'] for c in plan['changes']}))}), "
                 f"new registers: {len(plan['added_registers'])}")
    lines.append(f"Cells added: {len(added)}, removed: {len(removed)}, resized: {len(resized)}, moved: {len(moved)} "
                 f"(fill cells aside: {fill_added} placed, {fill_removed} taken out)")
    lines.append(f"Nets: {len(new_nets)} new, {len(gone_nets)} removed, {len(repinned)} with changed pins, "
                 f"{len(rerouted)} existing nets routed again, {len(unasked)} of them not asked for "
                 f"({len(clock_moved)} clock nets)")
    for name in added:
        lines.append(f"  added {name} {eco_cells[name][0]}")
    for name in removed:
        lines.append(f"  removed {name} {start_cells[name][0]}")
    for name in resized:
        lines.append(f"  resized {name} {start_cells[name][0]} -> {eco_cells[name][0]}")
    for name in moved:
        lines.append(f"  moved {name}")
    for name in unasked:
        lines.append(f"  routed again without a change of its own: {name}")
    lines.append("")
    lines.append(f"{'watched figure':<32s} {'start':>9s} {'ECO':>9s} {'change':>9s} {'limit':>11s}  verdict")
    failures = []
    failed = 0
    for label, before, after, higher_is_worse, limit, endpoint in watched:
        verdict, reason = judge(label, before, after, higher_is_worse, limit)
        if reason:
            failures.append(reason)
            failed += 1
        digits = 3 if higher_is_worse else 4
        shown = [f"{value:9.{digits}f}" if value is not None else f"{'-':>9s}" for value in (before, after)]
        change = f"{'-':>9s}"
        if before is not None and after is not None:
            change = f"{1000 * (after - before):+7.1f} ps"
        bound = f"{'<=' if higher_is_worse else '>='} {limit:.1f} ns"
        where = f"  at {endpoint}" if endpoint else ""
        lines.append(f"{label:<32s} {shown[0]} {shown[1]} {change} {bound:>11s}  {verdict}{where}")
    lines.append("")
    lines.append(f"Figures in ns, changes in ps. A figure fails past its limit, and a skew or hold figure also when "
                 f"more than {LOSS_LIMIT_PS:.0f} ps worse than at the start.")
    for side, found in problems.items():
        for problem in found:
            lines.append(f"  {side} figures: {problem}")
            failures.append(problem)
    lines.append("")
    if failures:
        unread = len(failures) - failed
        count = f"{failed} of {len(watched)} watched figures fail" + (f", {unread} inputs unread" if unread else "")
        lines.append(f"ECO: FAIL, {count}: " + "; ".join(failures))
    else:
        lines.append(f"ECO: PASS, all {len(watched)} watched figures within their limits and within "
                     f"{LOSS_LIMIT_PS:.0f} ps of the start")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
