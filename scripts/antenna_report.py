#!/usr/bin/env python3
"""Read the strict antenna deck's report of the final GDS and judge it.

Usage: antenna_report.py LYRDB TOPCELL OUTPUT_TSV [--stand RATIO]

The deck (written by scripts/strict_antenna_deck.py) marks each gate whose cumulative metal
ratio (Ant.b, 200 in the technology LEF) or via ratio (Ant.d) reaches the limit at some layer,
once for that layer and once for each layer above it, with the gate's ratio on each layer as a
value. This script sums the layers as the deck does, keeps one row for each gate with its worst
cumulative ratio, and writes the rows to OUTPUT_TSV. A metal ratio up to --stand (220) is listed
and stands; any other marker of any rule fails the check.

The check fails (exit 1) on a marker that does not stand, and also when the report is missing,
cannot be parsed, lacks one of the deck's 31 rules (the deck did not finish), or holds a value
that this script does not read.
"""
import argparse
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_TAGS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + ["Ant.%s_%s" % (rule, layer) for rule in "be" for layer in METALS]
         + ["Ant.%s_%s" % (rule, layer) for rule in "df" for layer in VIAS])
METAL_LIMIT = 200.0


def fail(message):
    print("antenna-gds: FAIL: %s" % message)
    sys.exit(1)


def polygon_centre(text):
    """Centre of the bounding box of a 'polygon: (x,y;x,y;...)' value, in um."""
    points = text[text.index("(") + 1:text.rindex(")")]
    xs, ys = [], []
    for point in points.replace("/", ";").split(";"):
        x, y = point.split(",")
        xs.append(float(x))
        ys.append(float(y))
    return (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read %s: %s" % (path, error))
    categories = {element.findtext("name") for element in root.iter("category")
                  if element.find("name") is not None}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail("%s lacks the rules %s: the deck did not finish" % (path, ", ".join(missing)))
    items = []
    for item in root.find("items") if root.find("items") is not None else []:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        centre = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:") or text.startswith("box:"):
                centre = polygon_centre(text)
            elif text.startswith("[#"):
                tag, _, number = text[2:].partition("] float: ")
                try:
                    values[tag] = float(number)
                except ValueError:
                    fail("unread value %r in a %s marker" % (text, category))
            else:
                fail("unread value %r in a %s marker" % (text, category))
        if category not in RULES:
            fail("marker of an unknown rule %r" % category)
        items.append((category, cell, centre, values))
    return items


def cumulative(values, tags, names, upto):
    total = 0.0
    for tag, name in zip(tags, names):
        total += values.get(tag, 0.0)
        if name == upto:
            return total
    raise ValueError(upto)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lyrdb")
    parser.add_argument("topcell")
    parser.add_argument("output")
    parser.add_argument("--stand", type=float, default=220.0)
    options = parser.parse_args()

    gates = {}
    for category, cell, centre, values in read_items(options.lyrdb):
        rule, _, layer = category.partition("_")
        if rule == "Ant.b":
            ratio = cumulative(values, METAL_TAGS, METALS, layer)
        elif rule == "Ant.d":
            ratio = cumulative(values, VIA_TAGS, VIAS, layer)
        else:
            ratio = None
        key = (rule, cell, centre)
        best = gates.get(key)
        if best is None or (ratio is not None and ratio > best[1]):
            gates[key] = (layer, ratio)

    rows = []
    failed = 0
    standing = 0
    for (rule, cell, centre), (layer, ratio) in sorted(
            gates.items(), key=lambda entry: -(entry[1][1] or 1e9)):
        stands = (rule == "Ant.b" and cell == options.topcell and ratio is not None
                  and ratio <= options.stand)
        if stands:
            standing += 1
        else:
            failed += 1
        x, y = centre if centre else ("", "")
        rows.append([rule, layer or "", cell, "%.3f" % x if centre else "", "%.3f" % y if centre else "",
                     "%.1f" % ratio if ratio is not None else "", "stands" if stands else "fails"])
    with open(options.output, "w") as stream:
        stream.write("# rule\tlayer of the worst ratio\tcell\tx (um)\ty (um)\tratio\tverdict\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")

    print("antenna-gds: %d gates marked: %d over %.0f or on another rule, %d between %.0f and %.0f"
          % (len(rows), failed, options.stand, standing, METAL_LIMIT, options.stand))
    for row in rows[:20]:
        print("  " + "  ".join(field for field in row if field))
    if failed:
        fail("%d gates break the antenna rules in the GDS; see %s" % (failed, options.output))
    print("antenna-gds: PASS")


if __name__ == "__main__":
    main()
