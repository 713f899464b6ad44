#!/usr/bin/env python3
# Layers on which two GDS streams differ
#
# Each layer's shapes are hashed bottom up through the hierarchy, with the placements of the cells
# below that carry the layer, so two streams compare equal on a layer only where every shape of it
# lies at the same place.
import hashlib
import sys

import klayout.db as kdb

NAMES = {(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2",
         (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5",
         (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2"}


def layer_digests(path):
    layout = kdb.Layout()
    layout.read(path)
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        digests = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            lines = sorted(str(shape) for shape in cell.shapes(index).each())
            placed = []
            for instance in cell.each_inst():
                child = digests.get(instance.cell_index)
                if child is not None:
                    placed.extend(f"{child} {trans}" for trans in instance.cell_inst.each_cplx_trans())
            # Placements are sorted as a whole, since two streams may list the same instances in another order
            lines.extend(sorted(placed))
            if lines:
                digests[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        result[(info.layer, info.datatype)] = digests.get(layout.top_cell().cell_index(), "")
    return result


def main():
    before, after = layer_digests(sys.argv[1]), layer_digests(sys.argv[2])
    differ = []
    for key in sorted(set(before) | set(after)):
        name = NAMES.get(key, "")
        label = f"{key[0]}/{key[1]} {name}".strip()
        same = before.get(key) == after.get(key)
        print(f"{label:<20s} {'same' if same else 'differs'}")
        if not same:
            differ.append((key, name))
    # Metal1 to Metal4 and Via1 to Via3 may differ, on any datatype (drawing, pin, text)
    allowed = (8, 10, 30, 50, 19, 29, 49)
    outside = [f"{key[0]}/{key[1]} {name}".strip() for key, name in differ if key[0] not in allowed]
    print(f"layers that differ: {len(differ)}, outside Metal1 to Metal4 and Via1 to Via3: {len(outside)}")
    if outside:
        print(f"compare layers: FAIL, {', '.join(outside)} differ")
        sys.exit(1)
    print("compare layers: PASS")


if __name__ == "__main__":
    main()
