#!/usr/bin/env python3
# Plan, edit and route the ECO in rounds, leaving out what an earlier round could not reach

import argparse
import json
import os
import re
import subprocess
import sys


def say(text):
    print(text, flush=True)


def run(command, log, env=None):
    say(f"rounds: {' '.join(command[:3])} ... > {log}")
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env).returncode


def antenna_misses(path):
    """Gate pins over a ratio limit in check_antennas' verbose report."""
    misses = []
    net = pin = layer = None
    ratio = None
    for line in open(path):
        text = line.strip()
        if text.startswith("Net:"):
            net = text.split()[1]
        elif text.startswith("Pin:"):
            pin = text.split()[1]
        elif text.startswith("Layer:"):
            layer = text.split()[1]
        elif text.startswith("Partial area ratio:") or text.startswith("Cumulative area ratio:"):
            ratio = float(text.split()[-1])
        elif text.startswith("Required ratio:"):
            limit = float(text.split()[2])
            if limit > 0 and ratio is not None and ratio > limit and (net, pin) not in {(m[0], m[1]) for m in misses}:
                misses.append((net, pin, layer, ratio, limit))
    return misses


def timing(odb, spef, endpoints, corner, report, flow):
    """Slack of each endpoint in func at one corner: [(endpoint, check, slack)]."""
    here = os.path.dirname(os.path.abspath(__file__))
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", f"{here}/eco_paths.tcl"], report,
                 env=dict(os.environ, MODE="func", CORNER=corner, ENDPOINTS=endpoints, REPORT_ODB=odb,
                          REPORT_SPEF=spef, FLOW_DIR=flow, NUM_THREADS="1"))
    found = []
    for line in open(report):
        fields = line.split()
        if fields[:1] == ["ENDPOINT"] and len(fields) >= 6 and fields[5] != "untimed":
            found.append((fields[1], fields[4], float(fields[5])))
        elif fields[:1] == ["ENDPOINT"] and fields[-1] == "missing":
            say(f"ECO rounds: FAIL, endpoint {fields[1]} is not in the database")
            sys.exit(1)
    if status or not found:
        say(f"ECO rounds: FAIL, no endpoint timed in {report}")
        sys.exit(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--start-spef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bound-um", required=True)
    parser.add_argument("--rounds", type=int, default=6)
    arguments = parser.parse_args()
    flow = arguments.flow
    openroad = os.environ["OPENROAD_PY"].split()
    here = os.path.dirname(os.path.abspath(__file__))
    exclude = os.path.join(flow, "excluded_spares.txt")
    avoid = os.path.join(flow, "avoided_targets.json")
    open(exclude, "w").close()
    json.dump([], open(avoid, "w"))
    guarded = os.path.join(flow, "driver_side_nets.json")
    json.dump([], open(guarded, "w"))
    scratch = os.path.join(flow, "scratch")
    os.makedirs(scratch, exist_ok=True)

    # Read the setup slack of every changed endpoint at the start, so that the plan can rank them
    status = run(["python3", f"{here}/plan_spares.py", "--patched", f"{flow}/patched_cells.json",
                  "--database", f"{flow}/start_cells.json", "--liberty", arguments.liberty, "--bound-um",
                  arguments.bound_um, "--changes", f"{flow}/changed_endpoints.txt", "--edits", f"{flow}/edits.json",
                  "--record", f"{flow}/plan.json"], f"{flow}/changes.log")
    if status:
        say("ECO rounds: FAIL, the changed endpoints were not found")
        sys.exit(1)
    start_slack = f"{flow}/reports/start_endpoints.log"
    timing(arguments.start, arguments.start_spef, f"{flow}/changed_endpoints.txt", "slow", start_slack, flow)

    for number in range(1, arguments.rounds + 1):
        say(f"rounds: round {number}")
        status = run(["python3", f"{here}/plan_spares.py", "--patched", f"{flow}/patched_cells.json",
                      "--database", f"{flow}/start_cells.json", "--liberty", arguments.liberty,
                      "--bound-um", arguments.bound_um, "--exclude", exclude, "--guarded", guarded,
                      "--slack", start_slack,
                      "--edits", f"{flow}/edits.json",
                      "--record", f"{flow}/plan.json"], f"{flow}/plan_{number}.log")
        subprocess.run(["tail", "-1", f"{flow}/plan_{number}.log"])
        if status:
            say("ECO rounds: FAIL, the plan found no spares")
            sys.exit(1)
        status = run(openroad + [f"{here}/apply_edits.py", arguments.start, f"{flow}/edits.json", f"{flow}/edited.odb",
                                 f"{flow}/edited.def", f"{flow}/route.json"], f"{flow}/edits_{number}.log")
        subprocess.run(["tail", "-1", f"{flow}/edits_{number}.log"])
        if status:
            say("ECO rounds: FAIL, the edits did not apply")
            sys.exit(1)
        status = run(openroad + [f"{here}/scratch_route.py", f"{flow}/edited.def", f"{flow}/route.json", scratch],
                     f"{flow}/scratch_{number}.log", env=dict(os.environ, ECO_AVOID=avoid, ECO_DRIVER_SIDE=guarded))
        subprocess.run(["grep", "-E", "^(violations|ECO scratch)", f"{flow}/scratch_{number}.log"])
        if status == 0:
            # Splice, and read the antenna rules on the result, since no diode can mend a miss
            status = run(openroad + [f"{here}/splice.py", arguments.start, f"{flow}/edited.odb", f"{flow}/route.json",
                                     f"{scratch}/branches.json", f"{flow}/5_5_spares.odb",
                                     f"{flow}/reports/splice.txt"], f"{flow}/splice_{number}.log")
            subprocess.run(["grep", "-E", "^(ECO splice|nets left)", f"{flow}/splice_{number}.log"])
            if status:
                say("ECO rounds: FAIL, the splice found a net that differs from the start")
                sys.exit(1)
            report = f"{flow}/reports/antennas_{number}.txt"
            run(["openroad", "-no_init", "-no_splash", "-exit", f"{here}/antennas.tcl"], f"{flow}/antennas_{number}.log",
                env=dict(os.environ, ANTENNA_ODB=f"{flow}/5_5_spares.odb", ANTENNA_REPORT=report))
            if not os.path.exists(report):
                say("ECO rounds: FAIL, the antenna check wrote no report")
                sys.exit(1)
            misses = antenna_misses(report)
            say(f"rounds: round {number} routed clean; {len(misses)} gate pins over an antenna limit")
            if not misses:
                # Time the changed endpoints and the new registers on the spliced database
                endpoints = f"{flow}/round_endpoints.txt"
                plan = json.load(open(f"{flow}/plan.json"))
                open(endpoints, "w").write("".join(f"{c['register']}/{c['pin']}\n" for c in plan["changes"]) + "".join(
                    f"{r['spare']}/{pin}\n" for r in plan["new_registers"].values() for pin in ("D", "RESET_B")))
                spef = f"{flow}/round_{number}.spef"
                run(["openroad", "-no_init", "-no_splash", "-exit", f"{here}/extract.tcl"], f"{flow}/extract_{number}.log",
                    env=dict(os.environ, EXTRACT_ODB=f"{flow}/5_5_spares.odb", EXTRACT_SPEF=spef))
                late = []
                for corner in ("slow", "fast"):
                    report = f"{flow}/reports/round_{number}_{corner}.log"
                    found = timing(f"{flow}/5_5_spares.odb", spef, endpoints, corner, report, flow)
                    late += [(name, check, value) for name, check, value in found if value < 0.0]
                if not late:
                    say(f"ECO rounds: routed in round {number}, every changed endpoint meets setup and hold")
                    return
                left_out = set(line.strip() for line in open(exclude) if line.strip())
                for name, check, value in late:
                    say(f"  {name}: {check} slack {value:.3f} ns")
                    cell = name.rsplit("/", 1)[0]
                    # A miss leaves out the spares of the cone that drives the endpoint, so that the next
                    # round chooses others
                    for item in plan["spares_used"]:
                        if item["for"].startswith(cell):
                            left_out.add(item["spare"])
                open(exclude, "w").write("\n".join(sorted(left_out)) + "\n")
                continue
            edits = json.load(open(f"{flow}/edits.json"))
            branches = json.load(open(f"{flow}/route.json"))["branch"]
            drivers = {item["net"]: item["cell"] for item in edits["connect"] if item["pin"] in ("X", "Y")}
            left_out = set(line.strip() for line in open(exclude) if line.strip())
            nets = set(json.load(open(guarded)))
            for net, pin, layer, ratio, limit in misses:
                cell = pin.rsplit("/", 1)[0]
                say(f"  {pin} on {net}: {layer} ratio {ratio:.1f} over {limit:.0f}")
                # A branch of an existing net joins it on its driver's side next time; otherwise a spare's
                # own pin leaves the spare out, and a register's pin the spare that drives it
                if net in branches and net not in nets:
                    nets.add(net)
                else:
                    left_out.add(cell if cell.startswith("spare_") else drivers.get(net, cell))
            open(exclude, "w").write("\n".join(sorted(left_out)) + "\n")
            json.dump(sorted(nets), open(guarded, "w"), indent=1)
            continue
        report = os.path.join(scratch, "scratch_drc.rpt")
        if not os.path.exists(report):
            say("ECO rounds: FAIL, the scratch route stopped without a violation report")
            sys.exit(1)

        # Leave out each spare beside a violation, and each target where a branch met another net
        cells = json.load(open(f"{flow}/start_cells.json"))["cells"]
        edits = json.load(open(f"{flow}/edits.json"))
        if not os.path.exists(os.path.join(scratch, "branches.json")):
            say("ECO rounds: FAIL, the scratch route stopped before it wrote its branches")
            sys.exit(1)
        routed = json.load(open(os.path.join(scratch, "branches.json")))
        targets, holders = routed["targets"], routed["holders"]
        spares = sorted({item["cell"] for item in edits["connect"] if item["cell"].startswith("spare_")})
        left_out = set(line.strip() for line in open(exclude) if line.strip())
        avoided = json.load(open(avoid))
        found = 0
        for entry in open(report).read().split("violation type:")[1:]:
            sources = re.findall(r"net:(\S+)", entry.split("bbox")[0])
            owners = [holders.get(source, source) for source in sources]
            # A branch that meets the held route of its own net joins it in the layout
            if len(sources) == 2 and any(holders.get(a) == b for a, b in (sources, sources[::-1])):
                continue
            box = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)",
                            entry)
            if not box:
                say(f"ECO rounds: FAIL, unparsed violation: {entry[:120]!r}")
                sys.exit(1)
            x, y = float(box.group(1)) * 1000, float(box.group(2)) * 1000
            found += 1
            near = [name for name in spares
                    if abs(cells[name]["x"] - x) <= 4000 and abs(cells[name]["y"] - y) <= 4000]
            if near:
                left_out.update(near)
                continue
            for pin, target in targets.items():
                if "layer" in target and target["net"] in owners and abs(target["point"][0] - x) <= 4000 \
                        and abs(target["point"][1] - y) <= 4000:
                    avoided.append({"net": target["net"], "layer": target["layer"], "point": target["point"]})
        open(exclude, "w").write("\n".join(sorted(left_out)) + "\n")
        json.dump(avoided, open(avoid, "w"), indent=1)
        say(f"rounds: round {number} left {found} violations; {len(left_out)} spares left out, "
            f"{len(avoided)} targets avoided for the next round")
    say(f"ECO rounds: FAIL, violations remain after {arguments.rounds} rounds")
    sys.exit(1)


if __name__ == "__main__":
    main()
