#!/usr/bin/env python3
"""List the gates that the strict antenna deck marks, for the flow's antenna repair stage.

Usage: antenna_markers.py LYRDB OUTPUT_TSV

Writes one row for each marked gate: its centre in um, the rule, the layer and the cumulative
ratio there, worst layer first kept (the deck marks a gate on its first layer over the limit and
on every layer above it). Prints the number of gates. Stops with an error if the report cannot
be read, lacks one of the deck's 31 rules (the deck did not finish), or holds a value that this
script does not read.
"""
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_TAGS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + ["Ant.%s_%s" % (rule, layer) for rule in "be" for layer in METALS]
         + ["Ant.%s_%s" % (rule, layer) for rule in "df" for layer in VIAS])


def cumulative(values, tags, layers, layer):
    return sum(values.get(tag, 0.0) for tag in tags[:layers.index(layer) + 1])


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, output = sys.argv[1:]
    try:
        root = ElementTree.parse(source).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit("antenna_markers: cannot read %s: %s" % (source, error))
    categories = {element.findtext("name") for element in root.iter("category")
                  if element.find("name") is not None}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise SystemExit("antenna_markers: %s lacks %s: the deck did not finish"
                         % (source, ", ".join(missing)))
    gates = {}
    items = root.find("items")
    for item in items if items is not None else []:
        category = (item.findtext("category") or "").strip("'")
        if category not in RULES:
            raise SystemExit("antenna_markers: marker of an unknown rule %r" % category)
        centre = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                points = [tuple(float(v) for v in point.split(","))
                          for point in text[text.index("(") + 1:text.rindex(")")].split(";")]
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                centre = ((min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0)
            elif text.startswith("[#") and "] float: " in text:
                tag, _, number = text[2:].partition("] float: ")
                values[tag] = float(number)
            else:
                raise SystemExit("antenna_markers: unread value %r in a %s marker" % (text, category))
        if centre is None:
            raise SystemExit("antenna_markers: a %s marker has no polygon" % category)
        rule, _, layer = category.partition("_")
        if rule == "Ant.b":
            ratio = cumulative(values, METAL_TAGS, METALS, layer)
        elif rule == "Ant.d":
            ratio = cumulative(values, VIA_TAGS, VIAS, layer)
        else:
            ratio = 0.0
        if centre not in gates or ratio > gates[centre][2]:
            gates[centre] = (rule, layer, ratio)
    with open(output, "w") as stream:
        stream.write("# x (um)\ty (um)\trule\tlayer\tratio\n")
        for (x, y), (rule, layer, ratio) in sorted(gates.items()):
            stream.write("%.3f\t%.3f\t%s\t%s\t%.1f\n" % (x, y, rule, layer, ratio))
    print("antenna_markers: %d gates marked in %s" % (len(gates), source))


if __name__ == "__main__":
    main()
