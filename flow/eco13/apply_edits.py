# Reconnect spare pins and cut the freed stubs

import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

source, edits_path, target, def_path, route_path = sys.argv[-5:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
edits = json.load(open(edits_path))


def fail(text):
    print(f"ECO edits: FAIL, {text}", flush=True)
    sys.exit(1)


def tie_net(net):
    return any(iterm.getInst().getMaster().getName().startswith(("sg13g2_tielo", "sg13g2_tiehi"))
               and iterm.isOutputSignal() for iterm in net.getITerms())


# Create the new nets
for name in edits["new_nets"]:
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    odb.dbNet_create(block, name)
    print(f"net {name} created")

# Move each pin to its new net
freed = {}
gained = {}
for item in edits["connect"]:
    inst = block.findInst(item["cell"])
    if inst is None:
        fail(f"cell {item['cell']} not found")
    iterm = inst.findITerm(item["pin"])
    if iterm is None:
        fail(f"pin {item['pin']} of {item['cell']} not found")
    net = block.findNet(item["net"])
    if net is None:
        fail(f"net {item['net']} not found")
    previous = iterm.getNet()
    # Release dont_touch for the edit alone, since the spares carry it
    held = [obj for obj in (inst, net, previous) if obj is not None and obj.isDoNotTouch()]
    for obj in held:
        obj.setDoNotTouch(False)
    if previous is not None:
        if previous.getName() == net.getName():
            fail(f"{item['cell']}/{item['pin']} is on {net.getName()} already")
        freed.setdefault(previous.getName(), []).extend(wires.iterm_boxes(iterm))
        iterm.disconnect()
    iterm.connect(net)
    for obj in held:
        obj.setDoNotTouch(True)
    gained.setdefault(net.getName(), []).append([item["cell"], item["pin"]])
    print(f"{item['cell']}/{item['pin']}: {previous.getName() if previous else '(open)'} -> {net.getName()}")

# Cut the wire beside each freed pin
cuts = {}
for name, boxes in sorted(freed.items()):
    net = block.findNet(name)
    try:
        gone = wires.cut_stubs(block, net, boxes)
    except wires.WireError as error:
        fail(str(error))
    if not gone:
        fail(f"net {name}: no wire found beside the freed pin")
    cuts[name] = gone
    layers = sorted({layer for piece in gone for layer in wires.piece_layers(piece)})
    print(f"net {name}: {len(gone)} pieces cut beside the freed pin, on {', '.join(layers)}")

# Sort the gained pins into branches of routed nets and new nets
route = {"branch": {}, "new": {}, "cuts": cuts, "reroute": []}
for name, pins in sorted(gained.items()):
    net = block.findNet(name)
    if net.getWire() is not None:
        route["branch"][name] = pins
    else:
        route["new"][name] = pins
# Tie nets that the edits cut, or that lie over a used spare's pins, are routed again in full
for name in sorted(set(edits.get("reroute", [])) | {name for name in cuts if tie_net(block.findNet(name))}):
    if name not in route["branch"] and name not in route["new"]:
        route["reroute"].append(name)
json.dump(route, open(route_path, "w"), indent=1)
odb.write_def(block, def_path)
design.writeDb(target)
print(f"ECO edits: {len(edits['connect'])} pins moved, {len(cuts)} nets cut, {len(route['branch'])} branches and "
      f"{len(route['new'])} new nets to route, {len(route['reroute'])} tie nets to route again")
