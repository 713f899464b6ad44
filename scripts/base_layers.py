#!/usr/bin/env python3
# Digest of a GDS stream's base layers
#
# The base layers are every layer but the routing metals and cuts (Metal1 to TopMetal2, Via1 to
# TopVia2) and their pin and text datatypes, so a change in metal alone leaves the digest as it was.
# Each cell's own base shapes and the placements of the cells below it that carry base shapes are
# hashed bottom up, so the top's digest covers every base shape of the layout at its place.
import hashlib
import sys

import klayout.db as kdb

ROUTING = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
           66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def digest(path):
    layout = kdb.Layout()
    layout.read(path)
    base = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in ROUTING]
    names = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in base}
    digests = {}
    shapes = 0
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        sha = hashlib.sha256()
        own = []
        for index in base:
            for shape in cell.shapes(index).each():
                own.append(f"{names[index]} {shape}")
        own.sort()
        shapes += len(own) if cell_index == layout.top_cell().cell_index() else 0
        for line in own:
            sha.update(line.encode())
        children = []
        for instance in cell.each_inst():
            child = digests.get(instance.cell_index)
            if child is None:
                continue
            for trans in instance.cell_inst.each_cplx_trans():
                children.append(f"{child} {trans}")
        children.sort()
        for line in children:
            sha.update(line.encode())
        if own or children:
            digests[cell_index] = sha.hexdigest()
    top = layout.top_cell()
    placed = sum(1 for instance in top.each_inst() if instance.cell_index in digests)
    return digests.get(top.cell_index(), ""), placed, sorted(set(names.values()))


if __name__ == "__main__":
    try:
        value, placed, layers = digest(sys.argv[1])
    except (OSError, RuntimeError, IndexError) as error:
        print(f"base_layers: FAIL, {error}")
        sys.exit(1)
    if not value:
        print("base_layers: FAIL, no base shape in the stream")
        sys.exit(1)
    print(f"base layers {' '.join(layers)}")
    print(f"placements with base shapes {placed}")
    print(f"digest {value}")
