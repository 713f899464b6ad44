# Naos-PPE read-back of the GDS

import re
import sys

import klayout.db as db

gds, abstract, report = sys.argv[1:4]


def note(line):
    print(line)
    with open(report, "a") as stream:
        stream.write(line + "\n")


def fail(message):
    note(f"FAIL: {message}")
    sys.exit(1)


# Read the layout and find its one top cell
print(f"Reading {gds}")
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["naos_ppe"]:
    fail(f"the GDS has the top cells {tops}, not naos_ppe alone")
top = layout.top_cells()[0]
box = top.dbbox()
note(f"GDS {gds.split('/')[-1]}: top cell naos_ppe, {layout.cells()} cells, "
     f"{box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f})")

# Compare the outline with the abstract's size
with open(abstract) as stream:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(), re.MULTILINE)
if not size:
    fail(f"{abstract} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))
if (box.left, box.bottom) != (0.0, 0.0) or abs(box.width() - width) > layout.dbu \
        or abs(box.height() - height) > layout.dbu:
    fail(f"the GDS outline {box} differs from the abstract's {width} x {height} um")
