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


# Sign-off reads the slow corner with the extracted capacitance times 1.12 and the fast one times 0.88
CAP_SCALE = {"slow": 1.12, "fast": 0.88}


def electrical_violations(path):
    """Pins over a slew, capacitance or fanout limit in report_check_types -violators: {(kind, pin)}."""
    found = set()
    kind = None
    ended = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["SECTION"]:
            kind = fields[1]
            ended = kind == "end"
            continue
        if "VIOLATED" in line:
            if kind is None or not fields:
                say(f"ECO rounds: FAIL, unparsed line in {path}: {line.strip()}")
                sys.exit(1)
            found.add((kind, fields[0]))
    if not ended:
        say(f"ECO rounds: FAIL, {path} is cut short")
        sys.exit(1)
    return found


# Setup and hold slack that a round must leave at each changed endpoint, on sign-off's capacitance scale
SLACK_MARGIN = {"setup": 0.03, "hold": 0.01}


def electrical_response(pin, plan, edits, cells, forced):
    """Spares to leave out for a pin over a limit; a net of the database goes into forced, to be taken
    through a buffered copy beside its driver in the next round."""
    cell, name = pin.replace("\\", "").rsplit("/", 1)
    moved = {f"{item['cell']}/{item['pin']}": item["net"] for item in edits["connect"]}
    net = moved.get(f"{cell}/{name}") or cells.get(cell, {}).get("pins", {}).get(name)
    if net is None:
        say(f"ECO rounds: FAIL, no net found for {pin}")
        sys.exit(1)
    involved = {item["spare"] for item in plan["spares_used"] if net in item["pins"].values()}
    if net in edits["new_nets"]:
        # A buffered copy that serves far loads is split into one copy for each load's gate next time
        for item in plan["spares_used"]:
            if item["pins"].get("X") == net and item["for"].startswith("a buffered copy of "):
                forced.add("split:" + item["pins"]["A"])
                return set()
        return involved
    forced.add(net)
    return set()


MARKER = re.compile(r"bbox = \(\s*([\d.-]+),\s*([\d.-]+)\s*\) - \(\s*([\d.-]+),\s*([\d.-]+)\s*\) on Layer (\S+)")


def drc_markers(odb, boxes_path, report, log):
    """Markers of the router's checker on the listed boxes: {(type, layer, x1, y1, x2, y2): entry}."""
    here = os.path.dirname(os.path.abspath(__file__))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", f"{here}/drc_boxes.tcl"], log,
        env=dict(os.environ, DRC_ODB=odb, DRC_BOXES=boxes_path, DRC_REPORT=report))
    if not os.path.exists(report) or "END " not in open(report).read():
        say(f"ECO rounds: FAIL, the checker wrote no complete report {report}")
        sys.exit(1)
    found = {}
    for entry in open(report).read().split("violation type:")[1:]:
        box = MARKER.search(entry)
        if not box:
            say(f"ECO rounds: FAIL, unparsed marker: {entry[:120]!r}")
            sys.exit(1)
        kind = entry.split("\n")[0].strip()
        found[(kind, box.group(5)) + tuple(round(float(box.group(n)), 3) for n in range(1, 5))] = entry
    return found


def wire_boxes(branches, route, path, margin_um=3.0):
    """Boxes around each routed net's new wire and each cut, merged where they overlap, in um."""
    boxes = []
    for pieces in list(branches["nets"].values()) + list(route["cuts"].values()):
        xs, ys = [], []
        for piece in pieces:
            for point in ([piece["point"]] if "point" in piece else [piece["start"], piece["end"]]):
                xs.append(point[0] / 1000.0)
                ys.append(point[1] / 1000.0)
        if xs:
            boxes.append([min(xs) - margin_um, min(ys) - margin_um, max(xs) + margin_um, max(ys) + margin_um])
    merged = True
    while merged:
        merged = False
        for a in range(len(boxes)):
            for b in range(a + 1, len(boxes)):
                p, q = boxes[a], boxes[b]
                if p[0] <= q[2] and q[0] <= p[2] and p[1] <= q[3] and q[1] <= p[3]:
                    grown = [min(p[0], q[0]), min(p[1], q[1]), max(p[2], q[2]), max(p[3], q[3])]
                    # Merge only where the union stays small, so that one check does not span the block
                    if (grown[2] - grown[0]) * (grown[3] - grown[1]) <= 1.2 * ((p[2] - p[0]) * (p[3] - p[1])
                                                                             + (q[2] - q[0]) * (q[3] - q[1])):
                        boxes[a] = grown
                        del boxes[b]
                        merged = True
                        break
            if merged:
                break
    # The checker takes database units
    open(path, "w").write("".join(f"{round(x1 * 1000)} {round(y1 * 1000)} {round(x2 * 1000)} {round(y2 * 1000)}\n"
                                  for x1, y1, x2, y2 in boxes))
    return len(boxes)


def timing(odb, spef, endpoints, corner, report, flow, electrical=None):
    """Slack of each endpoint in func at one corner: [(endpoint, check, slack)]."""
    here = os.path.dirname(os.path.abspath(__file__))
    scaled = f"{report}.spef"
    if subprocess.run(["python3", f"{here}/scale_spef.py", spef, scaled, str(CAP_SCALE[corner])],
                      stdout=subprocess.DEVNULL).returncode:
        say(f"ECO rounds: FAIL, {spef} could not be scaled")
        sys.exit(1)
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", f"{here}/eco_paths.tcl"], report,
                 env=dict(os.environ, MODE="func", CORNER=corner, ENDPOINTS=endpoints, REPORT_ODB=odb,
                          REPORT_SPEF=scaled, FLOW_DIR=flow, NUM_THREADS="1", ELECTRICAL=electrical or ""))
    os.remove(scaled)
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
    copied = os.path.join(flow, "copied_nets.json")
    json.dump([], open(copied, "w"))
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
    start_electrical = f"{flow}/reports/start_electrical.txt"
    timing(arguments.start, arguments.start_spef, f"{flow}/changed_endpoints.txt", "slow", start_slack, flow,
           start_electrical)
    known = electrical_violations(start_electrical)
    say(f"rounds: {len(known)} pins over a slew, capacitance or fanout limit at the start")

    for number in range(1, arguments.rounds + 1):
        say(f"rounds: round {number}")
        status = run(["python3", f"{here}/plan_spares.py", "--patched", f"{flow}/patched_cells.json",
                      "--database", f"{flow}/start_cells.json", "--liberty", arguments.liberty,
                      "--bound-um", arguments.bound_um, "--exclude", exclude, "--guarded", guarded, "--copied", copied,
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
            # The router's checker on the new wires and the cuts, against the start on the same boxes
            routed = json.load(open(os.path.join(scratch, "branches.json")))
            route = json.load(open(f"{flow}/route.json"))
            boxes_path = f"{flow}/reports/drc_boxes_{number}.txt"
            count = wire_boxes(routed, route, boxes_path)
            after = drc_markers(f"{flow}/5_5_spares.odb", boxes_path, f"{flow}/reports/drc_{number}.rpt",
                                f"{flow}/drc_{number}.log")
            # The start is read on the boxes that hold a marker, since the checker also marks the edges of
            # its tiles where nothing is wrong
            marked = [line for line in open(boxes_path)
                      if any(int(line.split()[0]) <= key[2] * 1000 <= int(line.split()[2])
                             and int(line.split()[1]) <= key[3] * 1000 <= int(line.split()[3]) for key in after)]
            before = {}
            if marked:
                open(f"{boxes_path}.marked", "w").write("".join(marked))
                before = drc_markers(arguments.start, f"{boxes_path}.marked", f"{flow}/reports/drc_start_{number}.rpt",
                                     f"{flow}/drc_start_{number}.log")
            new_markers = {key: entry for key, entry in after.items() if key not in before}
            say(f"rounds: round {number} checker on {count} boxes: {len(after)} markers, {len(before)} at the start "
                f"on the same boxes, {len(new_markers)} new")
            if new_markers:
                cells = json.load(open(f"{flow}/start_cells.json"))["cells"]
                edits = json.load(open(f"{flow}/edits.json"))
                spares = sorted({item["cell"] for item in edits["connect"] if item["cell"].startswith("spare_")})
                left_out = set(line.strip() for line in open(exclude) if line.strip())
                avoided = json.load(open(avoid))
                for (kind, layer, x1, y1, x2, y2), entry in sorted(new_markers.items()):
                    say(f"  {kind} on {layer} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f})")
                    x, y = x1 * 1000, y1 * 1000
                    near = [name for name in spares
                            if abs(cells[name]["x"] - x) <= 4000 and abs(cells[name]["y"] - y) <= 4000]
                    left_out.update(near)
                    owners = re.findall(r"net:(\S+)", entry.split("bbox")[0])
                    for pin, target in routed["targets"].items():
                        if "layer" in target and target["net"] in owners and abs(target["point"][0] - x) <= 4000 \
                                and abs(target["point"][1] - y) <= 4000:
                            avoided.append({"net": target["net"], "layer": target["layer"], "point": target["point"]})
                open(exclude, "w").write("\n".join(sorted(left_out)) + "\n")
                json.dump(avoided, open(avoid, "w"), indent=1)
                continue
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
                electrical = f"{flow}/reports/round_{number}_electrical.txt"
                for corner in ("slow", "fast"):
                    report = f"{flow}/reports/round_{number}_{corner}.log"
                    found = timing(f"{flow}/5_5_spares.odb", spef, endpoints, corner, report, flow,
                                   electrical if corner == "slow" else None)
                    late += [(name, check, value) for name, check, value in found if value < SLACK_MARGIN[check]]
                over = sorted(electrical_violations(electrical) - known)
                if over:
                    left_out = set(line.strip() for line in open(exclude) if line.strip())
                    forced = set(json.load(open(copied)))
                    for kind, pin in over:
                        say(f"  {pin}: over its {kind} limit")
                        left_out |= electrical_response(pin, plan, json.load(open(f"{flow}/edits.json")),
                                                        json.load(open(f"{flow}/start_cells.json"))["cells"], forced)
                    open(exclude, "w").write("\n".join(sorted(left_out)) + "\n")
                    json.dump(sorted(forced), open(copied, "w"), indent=1)
                    say(f"rounds: round {number} left {len(over)} pins over a limit; {len(left_out)} spares left out, "
                        f"{len(forced)} nets to be taken through a buffered copy")
                    continue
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
