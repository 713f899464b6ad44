#!/usr/bin/env python3
"""Bad-input test of the GDS antenna check (make antenna-gds-selftest).

Usage: antenna_selftest.py OUTPUT_GDS

Writes a small layout of four transistors, each gate with a wire of its own on Metal1 to a
contact on its poly (gate area 0.065 um2):
  over:    80 um of Metal1, a ratio of 246, no diffusion on the net: fails
  stands:  68 um of Metal1, a ratio of 209, under the 220 that may stand
  diode:   80 um of Metal1 and a 1 um2 diode joined to it on Metal1: passes
  late:    80 um of Metal1, and a 1 um2 diode that joins the net only through Metal2: fails in
           the strict deck, which counts the diode only from Metal2 up; the kit's deck passes it
The make target runs the strict deck and scripts/antenna_report.py on it, and passes only if the
report fails with exactly the gates of 'over' and 'late' failing and 'stands' standing.
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
CASES = {"over": 0.0, "stands": 10.0, "diode": 20.0, "late": 30.0}


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    def transistor(x, length):
        box(ACTIV, x, 0, x + 1.0, 0.5)
        box(GATPOLY, x + 0.435, -0.4, x + 0.565, 1.2)
        box(GATPOLY, x + 0.35, 1.0, x + 0.65, 1.4)
        box(CONT, x + 0.41, 1.11, x + 0.57, 1.27)
        box(METAL1, x + 0.3, 1.0, x + 0.5, 1.0 + length)

    def diode(x, y):
        box(ACTIV, x, y, x + 1.0, y + 1.0)
        box(CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
        box(METAL1, x + 0.3, y + 0.3, x + 0.7, y + 0.7)

    transistor(CASES["over"], 80.0)
    transistor(CASES["stands"], 68.0)
    transistor(CASES["diode"], 80.0)
    diode(CASES["diode"] + 1.0, 81.5)
    box(METAL1, CASES["diode"] + 0.3, 80.5, CASES["diode"] + 1.7, 82.0)
    transistor(CASES["late"], 80.0)
    diode(CASES["late"] + 3.0, 79.0)
    # Metal1 end of the gate's wire to Metal2, across to the diode's Metal1 pad
    x = CASES["late"]
    box(VIA1, x + 0.32, 80.6, x + 0.48, 80.76)
    box(METAL2, x + 0.25, 80.5, x + 3.75, 80.9)
    box(METAL1, x + 3.3, 79.3, x + 3.7, 80.9)
    box(VIA1, x + 3.42, 80.6, x + 3.58, 80.76)
    layout.write(sys.argv[1])
    print("antenna_selftest: wrote %s" % sys.argv[1])


if __name__ == "__main__":
    main()
