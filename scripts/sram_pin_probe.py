#!/usr/bin/env python3
"""Name the SRAM pin behind a gate inside the SRAM's layout, for the antenna repair stage.

Usage: sram_pin_probe.py GDS LEF CELL X Y [X Y ...]

X and Y are in um in the SRAM's own frame. For each point, the script extracts the SRAM's layout
(poly up to Metal5) with KLayout, takes the net of the poly under the point, and prints 'X Y PIN'
for each signal pin of the LEF whose shape that net's Metal2 touches, or 'X Y -' if none does.
Run with a Python that has the klayout module ($PYTHON_EXE).
"""
import re
import sys

import klayout.db as db

LAYERS = [("poly", 5, 0), ("cont", 6, 0), ("m1", 8, 0), ("v1", 19, 0), ("m2", 10, 0), ("v2", 29, 0),
          ("m3", 30, 0), ("v3", 49, 0), ("m4", 50, 0), ("v4", 66, 0), ("m5", 67, 0)]


def main():
    if len(sys.argv) < 6 or len(sys.argv) % 2:
        raise SystemExit(__doc__)
    gds, lef, cell = sys.argv[1:4]
    points = [(float(sys.argv[i]), float(sys.argv[i + 1])) for i in range(4, len(sys.argv), 2)]
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(cell)
    if top is None:
        raise SystemExit("sram_pin_probe: no cell %s in %s" % (cell, gds))
    # Flat, so that a gate's net in a subcell is read as the top-level net that reaches the pins
    top.flatten(True)
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = [l2n.make_layer(layout.layer(number, datatype), name) for name, number, datatype in LAYERS]
    for layer in layers:
        l2n.connect(layer)
    for lower, upper in zip(layers, layers[1:]):
        l2n.connect(lower, upper)
    l2n.extract_netlist()
    metal2 = layers[4]
    dbu = layout.dbu

    text = open(lef).read()
    pins = {}
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        body = match.group(2)
        if "USE SIGNAL" not in body:
            continue
        boxes = [tuple(float(v) for v in rect.groups())
                 for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)]
        pins[match.group(1)] = db.Region([db.Box(int(round(a / dbu)), int(round(b / dbu)),
                                                 int(round(c / dbu)), int(round(d / dbu)))
                                          for a, b, c, d in boxes])
    if not pins:
        raise SystemExit("sram_pin_probe: no signal pin in %s" % lef)

    for x, y in points:
        net = l2n.probe_net(layers[0], db.DPoint(x, y))
        found = []
        if net is not None:
            shapes = l2n.shapes_of_net(net, metal2, True)
            found = sorted(name for name, region in pins.items() if not shapes.interacting(region).is_empty())
        print("%.3f %.3f %s" % (x, y, " ".join(found) if found else "-"))


if __name__ == "__main__":
    main()
