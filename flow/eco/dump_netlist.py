# Dump a database's cells and connections as JSON

import json
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[-2:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

masters = {}
cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name not in masters:
        masters[name] = {
            "pins": {term.getName(): term.getIoType() for term in master.getMTerms()},
            "block": master.isBlock(),
            "filler": master.isFiller(),
        }
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            pins[iterm.getMTerm().getName()] = net.getName()
    box = inst.getBBox()
    cells[inst.getName()] = {"master": name, "pins": pins, "status": inst.getPlacementStatus(),
                             "x": (box.xMin() + box.xMax()) // 2, "y": (box.yMin() + box.yMax()) // 2}
    if master.isBlock():
        cells[inst.getName()]["box"] = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

ports = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    ports[bterm.getName()] = {"direction": bterm.getIoType(), "net": net.getName() if net else None}

json.dump({"masters": masters, "cells": cells, "ports": ports}, open(target, "w"))
print(f"{len(cells)} cells, {len(ports)} ports written to {target}")
