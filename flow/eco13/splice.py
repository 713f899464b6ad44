# Splice the routed branches into the edited database

import collections
import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

start_path, edited_path, route_path, branches_path, target, report = sys.argv[-6:]
tech = Tech()
design = Design(tech)
design.readDb(edited_path)
block = design.getBlock()
route = json.load(open(route_path))
branches = json.load(open(branches_path))
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def fail(text):
    say(f"ECO splice: FAIL, {text}")
    open(report, "w").write("\n".join(lines) + "\n")
    sys.exit(1)


def name_of(net):
    return net.getName()


def tuples(piece):
    return json.loads(json.dumps(piece), object_hook=lambda item: {key: tuple(value) if isinstance(value, list) else value
                                                                    for key, value in item.items()})


# Add each routed branch to its net
changed = set(route["branch"]) | set(route["new"]) | set(route["cuts"]) | set(route["reroute"])
for name, pieces in sorted(branches["nets"].items()):
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the edited database")
    pieces = [tuples(piece) for piece in pieces]
    for piece in pieces:
        if not wires.is_lower(piece, block):
            fail(f"a branch of {name} lies on {sorted(wires.piece_layers(piece))}")
    existing = [] if name in route["reroute"] else wires.decode(net)
    wires.encode(block, net, existing + pieces)
    kind = "branch" if name in route["branch"] else "tie net routed again" if name in route["reroute"] else "new net"
    length = sum(abs(p["start"][0] - p["end"][0]) + abs(p["start"][1] - p["end"][1])
                 for p in pieces if p["kind"] == "segment") / block.getDbUnitsPerMicron()
    say(f"{kind} {name}: {len(pieces)} pieces, {length:.1f} um, on "
        f"{', '.join(sorted({layer for p in pieces for layer in wires.piece_layers(p)}))}")
for name in sorted(set(route["branch"]) | set(route["new"]) | set(route["reroute"])):
    net = block.findNet(name)
    if name in route["reroute"] and len(list(net.getITerms())) + len(list(net.getBTerms())) < 2:
        say(f"tie net {name} keeps only its tie cell, and its cut wire as it was")
        continue
    if name not in branches["nets"]:
        fail(f"net {name} has no routed branch")


def shapes(net):
    found = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found[("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1
            else:
                found[(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1
    return found


# Compare every net with the start: unchanged nets exactly, changed ones above Via4 and on what they kept
start_db = odb.dbDatabase.create()
odb.read_db(start_db, start_path)
start_block = start_db.getChip().getBlock()
upper = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
differ = []
counted = 0
for start_net in start_block.getNets():
    if start_net.isSpecial():
        continue
    name = start_net.getName()
    net = block.findNet(name)
    if net is None:
        differ.append(f"{name} is missing")
        continue
    counted += 1
    before, after = shapes(start_net), shapes(net)
    if name not in changed:
        if before != after:
            differ.append(f"{name} (not changed by the ECO) differs from the start")
        continue
    def upper_part(found):
        return collections.Counter({key: count for key, count in found.items()
                                    if key[0] in upper or (key[0] == "via" and key[1].split("_")[0] in upper)})
    if upper_part(before) != upper_part(after):
        differ.append(f"{name} differs on Via4 and above")
    lost = sum((before - after).values())
    if name not in route["reroute"] and lost != len(route["cuts"].get(name, [])):
        differ.append(f"{name} lost {lost} shapes where {len(route['cuts'].get(name, []))} were cut")
say(f"nets compared with the start: {counted}, changed by the ECO: {len(changed)}")
if differ:
    for line in differ[:20]:
        say(f"  {line}")
    fail(f"{len(differ)} nets differ from the start where they must not")

# Logic that the change leaves without a load stays in place, with its output open
unloaded = []
for start_net in start_block.getNets():
    if start_net.isSpecial():
        continue
    net = block.findNet(start_net.getName())
    loads = lambda item: sum(1 for iterm in item.getITerms() if iterm.isInputSignal()) + len(list(item.getBTerms()))
    if loads(start_net) and not loads(net):
        drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
        unloaded.append(f"{name_of(net)} (driven by {', '.join(drivers) or 'nothing'})")
say(f"nets left without a load: {len(unloaded)}")
for line in unloaded:
    say(f"  {line}")

# Special nets keep every shape
for start_net in start_block.getNets():
    if not start_net.isSpecial():
        continue
    net = block.findNet(start_net.getName())
    count = lambda item: sum(len(list(swire.getWires())) for swire in item.getSWires())
    if net is None or count(net) != count(start_net):
        fail(f"supply net {start_net.getName()} differs from the start")
design.writeDb(target)
say(f"ECO splice: {len(branches['nets'])} nets routed in, every other net as at the start")
open(report, "w").write("\n".join(lines) + "\n")
