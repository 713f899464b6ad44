#!/usr/bin/env python3
# ECO record: cells and nets touched, scan chains, and timing and skew before and after

import argparse
import json
import re
import sys
from pathlib import Path

SKEW_LIMIT = 0.6
LOSS_LIMIT = 0.005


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


def read_worst(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"WORST (\w+) (\w+) (\w+) (-?[\d.]+) (\S+)$", line)
        if found:
            mode, corner, check, slack, endpoint = found.groups()
            figures[(mode, corner, check)] = (float(slack), endpoint)
    if not figures:
        fail(f"{path} has no WORST lines")
    return figures


def read_skew(path):
    domains = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"(\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+(PASS|FAIL)", line)
        if found:
            domains[found.group(1)] = {"sinks": int(found.group(2)), "max": float(found.group(3)),
                                       "min": float(found.group(4)), "skew": float(found.group(5))}
    if "clk_core_gated" not in domains:
        fail(f"{path} has no clk_core_gated line")
    return domains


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

    start_timing, eco_timing = {}, {}
    for path in arguments.start_timing:
        start_timing.update(read_worst(path))
    for path in arguments.eco_timing:
        eco_timing.update(read_worst(path))
    start_skew = read_skew(arguments.start_skew)
    eco_skew = read_skew(arguments.eco_skew)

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
    lines.append(f"{'figure':<34s} {'1.0 start':>10s} {'ECO':>10s} {'change':>9s}")
    loss_failures = []
    for key in sorted(start_timing):
        if key not in eco_timing:
            fail(f"no ECO figure for {key}")
        before, where_before = start_timing[key]
        after, where_after = eco_timing[key]
        label = f"{key[0]} {key[1]} {key[2]} slack (ns)"
        lines.append(f"{label:<34s} {before:10.4f} {after:10.4f} {after - before:+9.4f}  at {where_after}")
        if key == ("shift", "fast", "hold"):
            if after < 0:
                loss_failures.append(f"shift hold {after:.4f} ns is negative")
            if after < before - LOSS_LIMIT:
                loss_failures.append(f"shift hold fell {1000 * (before - after):.1f} ps")
    for domain in sorted(start_skew):
        before = start_skew[domain]["skew"]
        after = eco_skew.get(domain, {}).get("skew")
        if after is None:
            fail(f"no ECO clock figure for {domain}")
        label = f"{domain} skew (ns)"
        lines.append(f"{label:<34s} {before:10.3f} {after:10.3f} {after - before:+9.3f}")
    before = start_skew["clk_core_gated"]["skew"]
    after = eco_skew["clk_core_gated"]["skew"]
    if after > SKEW_LIMIT:
        loss_failures.append(f"clk_core skew {after:.3f} ns is over {SKEW_LIMIT} ns")
    if after > before + LOSS_LIMIT:
        loss_failures.append(f"clk_core skew rose {1000 * (after - before):.1f} ps")
    lines.append("")
    if loss_failures:
        lines.append("ECO: FAIL, " + "; ".join(loss_failures))
    else:
        lines.append("ECO: PASS, clk_core skew and shift hold within their limits and within 5 ps of the start")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    if loss_failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
