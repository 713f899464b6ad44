#!/usr/bin/env python3
# Compare an ECO's start with release 1.2's base layers

import argparse
import sys


def read_cells(path):
    fill = None
    cells = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "# fill":
            fill = (fields[1], fields[2])
        elif fields[0] and not fields[0].startswith("#"):
            cells[fields[0]] = fields[1:]
    return fill, cells


def read_digest(path):
    for line in open(path):
        if line.startswith("digest "):
            return line.split()[1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="folder with the release's cells.tsv and base_layers.txt")
    parser.add_argument("--cells", required=True, help="fingerprint of the start database")
    parser.add_argument("--base", help="base-layer digest of the start stream")
    parser.add_argument("--cells-record", default="cells.tsv",
                        help="the record's fingerprint file (cts_repair_cells.tsv for the tree repair's database)")
    parser.add_argument("--label", default="start check")
    arguments = parser.parse_args()

    differences = []
    label = arguments.label
    fill, cells = read_cells(f"{arguments.record}/{arguments.cells_record}")
    start_fill, start_cells = read_cells(arguments.cells)
    if not cells or fill is None:
        print(f"{label}: FAIL, {arguments.record}/{arguments.cells_record} holds no fingerprint")
        sys.exit(1)
    print(f"{label}: {len(start_cells)} cells against {len(cells)} recorded")
    for name in sorted(set(cells) | set(start_cells)):
        if name not in start_cells:
            differences.append(f"{name} is missing")
        elif name not in cells:
            differences.append(f"{name} ({start_cells[name][0]}) is not in release 1.2")
        elif cells[name] != start_cells[name]:
            labels = ("master", "x", "y", "orientation")
            changed = [f"{kind} {a} -> {b}" for kind, a, b in zip(labels, cells[name], start_cells[name]) if a != b]
            differences.append(f"{name}: {', '.join(changed)}")
    if start_fill != fill:
        differences.append(f"fill cells differ: {fill[0]} recorded, {start_fill[0] if start_fill else 'none'} at the start")
    recorded = read_digest(f"{arguments.record}/base_layers.txt")
    found = read_digest(arguments.base) if arguments.base else recorded
    if recorded is None or found is None:
        differences.append("a base-layer digest is missing")
    elif recorded != found:
        differences.append(f"GDS base layers differ: {found[:16]} against {recorded[:16]} recorded")
    if differences:
        for line in differences[:20]:
            print(f"  {line}")
        print(f"{label}: FAIL, {len(differences)} differences from release 1.2's base layers")
        sys.exit(1)
    if arguments.base:
        print(f"{label}: every cell, fill cell and GDS base layer as in release 1.2")
    else:
        print(f"{label}: every cell and fill cell as in release 1.2")


if __name__ == "__main__":
    main()
