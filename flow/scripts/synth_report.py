#!/usr/bin/env python3
"""Synthesized cells by unit"""
import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "endmodule"}
INSTANCE = re.compile(r"^\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s*\($")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    modules[current].append((found.group(1), found.group(2)))
    return modules


def count(modules, name, totals):
    for cell, _ in modules[name]:
        if cell in modules:
            count(modules, cell, totals)
        else:
            totals[cell] += 1
    return totals


def summary(totals):
    cells = sum(totals.values())
    buffers = sum(n for cell, n in totals.items() if re.match(r"sg13g2_(buf|tie)", cell))
    macros = sum(n for cell, n in totals.items() if cell.startswith("RM_"))
    flops = sum(n for cell, n in totals.items() if re.match(r"sg13g2_s?df", cell))
    gates = sum(n for cell, n in totals.items() if re.match(r"sg13g2_s?lgcp", cell))
    return cells, cells - buffers - macros, flops, gates, buffers, macros


def main():
    modules = read_modules(sys.argv[1])
    top = "naos_ppe"
    print(f"{'unit':<24}{'cells':>8}{'logic':>8}{'flops':>8}{'gates':>8}{'buf/tie':>9}{'macros':>8}")
    own = Counter()
    for cell, name in modules[top]:
        if cell in modules:
            row = summary(count(modules, cell, Counter()))
            print(f"{name.lstrip(chr(92)):<24}" + "".join(f"{n:>8}" for n in row[:4]) + f"{row[4]:>9}{row[5]:>8}")
        else:
            own[cell] += 1
    row = summary(own)
    print(f"{'(top level)':<24}" + "".join(f"{n:>8}" for n in row[:4]) + f"{row[4]:>9}{row[5]:>8}")
    row = summary(count(modules, top, Counter()))
    print(f"{'total':<24}" + "".join(f"{n:>8}" for n in row[:4]) + f"{row[4]:>9}{row[5]:>8}")
    print(f"logic_cells {row[1]}")


if __name__ == "__main__":
    main()
