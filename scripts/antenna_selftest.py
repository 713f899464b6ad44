#!/usr/bin/env python3
"""Bad-input test of the strict antenna deck (make antenna-gds-selftest).

Usage: antenna_selftest.py write OUTPUT_GDS
       antenna_selftest.py check LYRDB

'write' makes a small layout of four transistors, each gate with a wire of its own on Metal1 to a
contact on its poly (gate area 0.065 um2; the technology LEF's cumulative limit is 200):
  over   (x 0.5):  80 um of Metal1, a ratio of 246, no diffusion on the net: marked
  under  (x 10.5): 60 um of Metal1, a ratio of 185: not marked
  diode  (x 20.5): 80 um of Metal1 and a 1 um2 diode joined to it on Metal1: not marked
  late   (x 30.5): 80 um of Metal1, and a 1 um2 diode that joins the net only through Metal2:
                   marked by the strict deck, which counts the diode only from Metal2 up; the
                   kit's deck passes it, since the net holds a diode
'check' reads the strict deck's report of that layout and passes only if it holds all 31 of the
deck's rules and marks exactly the gates of 'over' and 'late', on Ant.b_Metal1 and every metal
above it.
"""
import sys
import xml.etree.ElementTree as ElementTree

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
CASES = {"over": 0.0, "under": 10.0, "diode": 20.0, "late": 30.0}
MARKED = {"over", "late"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + ["Ant.%s_%s" % (rule, layer) for rule in "be" for layer in METALS]
         + ["Ant.%s_%s" % (rule, layer) for rule in "df" for layer in VIAS])


def write(path):
    import klayout.db as db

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
    transistor(CASES["under"], 60.0)
    transistor(CASES["diode"], 80.0)
    diode(CASES["diode"] + 1.0, 81.5)
    box(METAL1, CASES["diode"] + 0.3, 80.5, CASES["diode"] + 1.7, 82.0)
    transistor(CASES["late"], 80.0)
    diode(CASES["late"] + 3.0, 79.0)
    # Metal1 end of the gate's wire up to Metal2, across to the diode's own Metal1
    x = CASES["late"]
    box(VIA1, x + 0.32, 80.6, x + 0.48, 80.76)
    box(METAL2, x + 0.25, 80.5, x + 3.75, 80.9)
    box(METAL1, x + 3.3, 79.3, x + 3.7, 80.9)
    box(VIA1, x + 3.42, 80.6, x + 3.58, 80.76)
    layout.write(path)
    print("antenna_selftest: wrote %s" % path)


def check(path):
    root = ElementTree.parse(path).getroot()
    categories = {element.findtext("name") for element in root.iter("category")
                  if element.find("name") is not None}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise SystemExit("antenna_selftest: FAIL: the report lacks %s" % ", ".join(missing))
    marks = {}
    items = root.find("items")
    for item in items if items is not None else []:
        category = (item.findtext("category") or "").strip("'")
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                x = float(text[text.index("(") + 1:].split(",")[0])
                case = [name for name, left in CASES.items() if left <= x <= left + 1.0]
                marks.setdefault(category, set()).update(case or ["elsewhere"])
    expected = {"Ant.b_%s" % layer: MARKED for layer in METALS}
    if marks != expected:
        raise SystemExit("antenna_selftest: FAIL: marked %s, expected %s"
                         % (sorted((k, sorted(v)) for k, v in marks.items()),
                            sorted((k, sorted(v)) for k, v in expected.items())))
    print("antenna_selftest: the deck marked the gates of 'over' and 'late' on every metal, and no other")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "check"):
        raise SystemExit(__doc__)
    (write if sys.argv[1] == "write" else check)(sys.argv[2])


if __name__ == "__main__":
    main()
