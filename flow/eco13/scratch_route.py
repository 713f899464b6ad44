# Route the ECO's branches with every other wire held

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

def_path, route_path, work = sys.argv[-3:]
tech = Tech()
for lef in [os.environ["STREAM_TECH_LEF"], os.environ["STREAM_SC_LEF"]] + os.environ["STREAM_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_path)
block = design.getBlock()
route = json.load(open(route_path))
threads = int(os.environ.get("NUM_THREADS", "1"))


def fail(text):
    print(f"ECO scratch route: FAIL, {text}", flush=True)
    sys.exit(1)


def add_boxes(swire, pieces):
    for piece in pieces:
        if piece["kind"] == "via":
            via = block.findVia(piece["via"]) if piece["block_via"] else block.getTech().findVia(piece["via"])
            odb.dbSBox_create(swire, via, piece["point"][0], piece["point"][1], "NONE")
            continue
        for layer, x1, y1, x2, y2 in wires.piece_boxes(block, piece):
            if x2 <= x1 or y2 <= y1:
                continue
            direction = odb.dbSBox.HORIZONTAL if x2 - x1 >= y2 - y1 else odb.dbSBox.VERTICAL
            odb.dbSBox_create(swire, block.getTech().findLayer(layer), x1, y1, x2, y2, "STRIPE", direction)


def hold(net):
    """Turn a net's wire into special wires, so that the router keeps it."""
    pieces = wires.decode(net)
    if pieces:
        add_boxes(odb.dbSWire_create(net, "ROUTED"), pieces)
        odb.dbWire_destroy(net.getWire())
    return len(pieces)


routed = set(route["branch"]) | set(route["new"]) | set(route["reroute"])
avoid = json.load(open(os.environ["ECO_AVOID"])) if os.environ.get("ECO_AVOID") and \
    os.path.exists(os.environ["ECO_AVOID"]) else []
guarded = set(json.load(open(os.environ["ECO_DRIVER_SIDE"]))) if os.environ.get("ECO_DRIVER_SIDE") and \
    os.path.exists(os.environ["ECO_DRIVER_SIDE"]) else set()
for name in routed:
    if block.findNet(name) is None:
        fail(f"net {name} is not in the scratch design")

DRIVER_SIDE_BONUS = 150 * 1000


def driver_side(net, pieces):
    """Pieces joined to the net's driver, or to an antenna diode on it, through Metal1 to Metal3 alone."""
    low = ("Metal1", "Metal2", "Metal3")
    boxes = {}
    for number, piece in enumerate(pieces):
        if piece["kind"] == "via" and (piece["bottom"] not in low or piece["top"] not in low):
            continue
        if piece["kind"] != "via" and piece["layer"] not in low:
            continue
        boxes[number] = wires.piece_boxes(block, piece)
    seeds = [box for iterm in net.getITerms()
             if iterm.isOutputSignal() or iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")
             for box in wires.iterm_boxes(iterm)]
    reached = {number for number, found in boxes.items() if any(wires.touching(a, b) for a in found for b in seeds)}
    todo = list(reached)
    while todo:
        current = todo.pop()
        for number, found in boxes.items():
            if number not in reached and any(wires.touching(a, b) for a in found for b in boxes[current]):
                reached.add(number)
                todo.append(number)
    return reached


# Give each branch a target at the nearest point of its net's route
# The route itself is held as a special net of its own, with a gap under each target, since the
# router reads no special wires of a net that it routes. The branch lands in the middle of the
# target and so on the route.
dbu = block.getDbUnitsPerMicron()
target_length = 2 * dbu
target_layers = ("Metal2", "Metal3", "Metal4") if os.environ.get("ECO_TOP_LAYER", "Metal3") == "Metal4" \
    else ("Metal2", "Metal3")
grid = block.getTech().getManufacturingGrid()
targets = {}
holders = {}
for name, pins in sorted(route["branch"].items()):
    net = block.findNet(name)
    pieces = wires.decode(net)
    keep = {(cell, pin) for cell, pin in pins}
    reached = driver_side(net, pieces)
    reached_segments = [number for number in reached if pieces[number]["kind"] == "segment"
                        and pieces[number]["layer"] in target_layers]
    old_pins = [iterm for iterm in net.getITerms() if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in keep]
    for iterm in list(net.getITerms()):
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in keep:
            iterm.disconnect()
    for bterm in list(net.getBTerms()):
        bterm.disconnect()
    chosen = {}
    via_targets = []
    for index, (cell, pin) in enumerate(pins):
        box = block.findInst(cell).findITerm(pin).getBBox()
        cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        best = None
        for number, piece in enumerate(pieces):
            if piece["kind"] != "segment" or piece["layer"] not in target_layers or number in chosen:
                continue
            # A net whose branch broke an antenna rule in an earlier round joins on its driver's side
            if name in guarded and reached_segments and number not in reached:
                continue
            (x1, y1, _), (x2, y2, _) = piece["start"], piece["end"]
            # Skip a segment where an earlier round's target met another net
            if any(item["net"] == name and item["layer"] == piece["layer"]
                   and min(x1, x2) - 3 * dbu <= item["point"][0] <= max(x1, x2) + 3 * dbu
                   and min(y1, y2) - 3 * dbu <= item["point"][1] <= max(y1, y2) + 3 * dbu for item in avoid):
                continue
            x1, x2, y1, y2 = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
            reach = min(target_length, max(x2 - x1, y2 - y1) // 2 - dbu // 5) // 2 // grid * grid
            if reach < dbu // 4:
                continue
            if y1 == y2:
                px, py = min(max(cx, x1 + reach + dbu // 10), x2 - reach - dbu // 10), y1
            else:
                px, py = x1, min(max(cy, y1 + reach + dbu // 10), y2 - reach - dbu // 10)
            px, py = px // grid * grid, py // grid * grid
            distance = abs(px - cx) + abs(py - cy)
            # Prefer the part of the route that reaches the driver below Metal4, whose diffusion then
            # guards the new gate against the antenna rule
            weighed = distance if number in reached else distance + DRIVER_SIDE_BONUS
            if best is None or (weighed, number) < best[0]:
                best = ((weighed, number), (px, py, reach, distance))
        if best is None:
            # A net with no such segment (its route climbs straight to Metal4 and beyond) is joined at the
            # nearest via landing on Metal2 or Metal3, at its centre, which extraction takes as a junction
            for number, piece in enumerate(pieces):
                if piece["kind"] != "via" or number in chosen:
                    continue
                layer = piece["top"] if piece["top"] in target_layers else \
                    piece["bottom"] if piece["bottom"] in target_layers else None
                if layer is None:
                    continue
                px, py = piece["point"]
                distance = abs(px - cx) + abs(py - cy)
                weighed = distance if number in reached else distance + DRIVER_SIDE_BONUS
                if best is None or (weighed, number) < best[0]:
                    best = ((weighed, number), (px, py, 0, distance, layer))
            if best is not None:
                (_, number), (px, py, _, distance, layer) = best
                half = block.getTech().findLayer(layer).getWidth() // 2
                via_targets.append((index, cell, pin, layer, (px - half, py - half, px + half, py + half), px, py,
                                    distance))
                continue
        if best is None:
            # A short net is joined at its nearest old pin instead
            if not old_pins:
                fail(f"net {name} has no segment on Metal2 to Metal4 long enough to branch from, and no pin")
            nearest = min(old_pins, key=lambda item: abs(item.getBBox().xCenter() - cx) + abs(item.getBBox().yCenter() - cy))
            nearest.connect(net)
            gap = abs(nearest.getBBox().xCenter() - cx) + abs(nearest.getBBox().yCenter() - cy)
            targets[f"{cell}/{pin}"] = {"net": name, "pin": nearest.getInst().getName() + "/" + nearest.getMTerm().getName(),
                                        "point": [nearest.getBBox().xCenter(), nearest.getBBox().yCenter()],
                                        "distance_um": gap / dbu}
            print(f"branch {cell}/{pin} -> {name}: joined at pin {targets[f'{cell}/{pin}']['pin']}, {gap / dbu:.1f} um away")
            continue
        (_, number), (px, py, reach, distance) = best
        chosen[number] = (index, cell, pin, px, py, distance, reach)
    held_pieces = []
    target_boxes = []
    for number, piece in enumerate(pieces):
        if number not in chosen:
            held_pieces.append(piece)
            continue
        index, cell, pin, px, py, distance, reach = chosen[number]
        layer = piece["layer"]
        half = block.getTech().findLayer(layer).getWidth() // 2
        (x1, y1, e1), (x2, y2, e2) = piece["start"], piece["end"]
        horizontal = y1 == y2
        low, high = (px - reach, px + reach) if horizontal else (py - reach, py + reach)
        start, end = sorted([(x1, y1, e1), (x2, y2, e2)])
        if horizontal:
            rest = [((start[0], py, start[2]), (low, py, 0)), ((high, py, 0), (end[0], py, end[2]))]
            rect = (low, py - half, high, py + half)
        else:
            rest = [((px, start[1], start[2]), (px, low, 0)), ((px, high, 0), (px, end[1], end[2]))]
            rect = (px - half, low, px + half, high)
        for a, b in rest:
            held_pieces.append(dict(piece, start=a, end=b))
        target_boxes.append((index, cell, pin, layer, rect, px, py, distance))
    target_boxes.extend(via_targets)
    holder = odb.dbNet_create(block, f"eco_hold_{len(holders)}")
    holders[holder.getName()] = name
    holder.setSpecial()
    add_boxes(odb.dbSWire_create(holder, "ROUTED"), held_pieces)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    placed_boxes = set()
    for index, cell, pin, layer, rect, px, py, distance in target_boxes:
        targets[f"{cell}/{pin}"] = {"net": name, "layer": layer, "point": [px, py], "distance_um": distance / dbu}
        print(f"branch {cell}/{pin} -> {name}: nearest point of its route on {layer} at "
              f"({px / dbu:.3f}, {py / dbu:.3f}), {distance / dbu:.1f} um away")
        # Pins that share a via landing share its target, since two pins in one place stop the router
        if (layer, rect) in placed_boxes:
            continue
        placed_boxes.add((layer, rect))
        bterm = odb.dbBTerm_create(net, f"eco_target_{len(targets)}")
        bterm.setIoType("INOUT")
        bterm.setSigType("SIGNAL")
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, block.getTech().findLayer(layer), *rect)
        bpin.setPlacementStatus("FIRM")

# Route the tie nets again from their pins; one left with its tie cell alone keeps no wire
for name in list(route["reroute"]):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if len(list(net.getITerms())) + len(list(net.getBTerms())) < 2:
        print(f"tie net {name} keeps only its tie cell and gets no wire")
        routed.discard(name)
        route["reroute"].remove(name)

# Hold every other net as special wires, over the whole block: a branch may run far from its pins, and
# a net that the scratch design left out would be crossed unseen (run AB's shorts)
held = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    if net.getWire() is not None:
        hold(net)
        held += 1
    net.setSpecial()
print(f"held {held} nets as special wires")

# Route on Metal1 to Metal4 only
drc = os.path.join(work, "scratch_drc.rpt")
iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "64"))
# Branches stay on Metal2 and Metal3: where a route climbs to Metal4 between a new gate and its
# driver, the gate's Metal3 is left without the driver's diffusion when that layer is etched, and no
# diode can be added
top_layer = os.environ.get("ECO_TOP_LAYER", "Metal3")
commands = [
    f"set_thread_count {threads}",
    f"set_routing_layers -signal Metal2-{top_layer}",
    "global_route -verbose",
    f"detailed_route -output_drc {drc} -verbose 1 -droute_end_iter {iterations}",
]
for command in commands:
    print(f"scratch: {command}", flush=True)
    design.evalTclString(command)

# Collect the new wiring
result = {"targets": targets, "holders": holders, "nets": {}}
for name in sorted(routed):
    net = block.findNet(name)
    pieces = wires.decode(net)
    if not pieces:
        fail(f"net {name} was not routed")
    for piece in pieces:
        if not wires.is_lower(piece, block):
            fail(f"net {name} was routed on {sorted(wires.piece_layers(piece))}")
    result["nets"][name] = pieces
# Count the violations, leaving out those between a branch and the held route of its own net
violations = 0
benign = 0
if os.path.exists(drc):
    text = open(drc).read()
    for entry in text.split("violation type:")[1:]:
        sources = re.findall(r"net:(\S+)", entry.split("bbox")[0])
        if len(sources) == 2 and any(holders.get(a) == b for a, b in (sources, sources[::-1])):
            benign += 1
        else:
            violations += 1
print(f"violations between a branch and its own net's held route, which join in the layout: {benign}")
result["violations"] = violations
json.dump(result, open(os.path.join(work, "branches.json"), "w"), indent=1)
odb.write_def(block, os.path.join(work, "scratch_routed.def"))
print(f"ECO scratch route: {len(result['nets'])} nets routed, {violations} violations")
if violations:
    fail(f"{violations} routing violations, see {drc}")
