# Spare cell list

import math
import sys

import odb

FANOUT_LIMIT = 8
GATES = {
    "root": "u_clock_reset/u_root_gate/u_cell",
    "cfg": "u_clock_reset/u_cfg_gate/u_cell",
}


def fail(message):
    print(f"spare_list: FAIL, {message}")
    sys.exit(1)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Buffers, inverters and the delay cells of the trees' balancing chains
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))


# Collect the leaf nets under one gate, through buffers only
def leaves_under(block, gate_name):
    gate = block.findInst(gate_name)
    if gate is None:
        fail(f"clock gate {gate_name} is missing")
    found = []
    pending = [gate.findITerm("GCLK").getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        sinks = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                pending.append(next(it for it in inst.getITerms() if it.isOutputSignal()).getNet())
            elif iterm.getMTerm().getName() == "CLK" and inst.getMaster().getName().startswith("sg13g2_sdf"):
                sinks += 1
        if sinks:
            driver = driver_of(net)
            box = driver.getInst().getBBox()
            found.append((net.getName(), driver.getInst().getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2,
                          len([it for it in net.getITerms() if not it.isOutputSignal()])))
    return found


def in_use(inst):
    """A spare that an ECO has taken: a gate that drives a net, or a flop whose data left its tie."""
    if inst.getMaster().getName().startswith("sg13g2_sdf"):
        net = inst.findITerm("D").getNet()
        driver = driver_of(net) if net is not None else None
        return driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_tie")
    return any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else ""


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--"]
    if len(args) != 2:
        raise SystemExit("usage: spare_list.py FINAL.odb OUT.tsv")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args[0]) is None:
        fail(f"cannot read {args[0]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Find the spares and the unit that each cluster serves
    spares = [inst for inst in block.getInsts()
              if inst.getName().startswith("spare_") and not inst.getMaster().getName().startswith("sg13g2_tie")]
    if not spares:
        fail("the database holds no spare cell")
    print(f"spare_list: {len(spares)} spare cells in {args[0]}")
    clusters = {}
    for inst in spares:
        cluster = inst.getName().split("_")[1]
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            clock = inst.findITerm("CLK").getNet()
            driver = driver_of(clock) if clock is not None else None
            if driver is None:
                fail(f"spare flop {inst.getName()} has no clock")
            clusters.setdefault(cluster, set()).add(clock.getName())

    # Collect the leaves of each gate that spare flops hang under
    leaves = {}
    for key, name in GATES.items():
        leaves[key] = leaves_under(block, name)
    for inst in block.getInsts():
        if inst.getName().endswith("u_port_rx/u_frame_gate/u_cell"):
            leaves[unit_of(inst.getName())] = leaves_under(block, inst.getName())
    print("spare_list: leaves " + ", ".join(f"{key} {len(value)}" for key, value in sorted(leaves.items())))

    # Write one row for each spare, with the nearest leaf of its domain
    rows = []
    for inst in sorted(spares, key=lambda item: (int(item.getName().split("_")[1]), item.getName())):
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        flop = inst.getMaster().getName().startswith("sg13g2_sdf")
        if flop:
            domain = None
            clock = inst.findITerm("CLK").getNet()
            for key, found in leaves.items():
                if any(leaf[0] == clock.getName() for leaf in found):
                    domain = key
            if domain is None:
                fail(f"spare flop {inst.getName()} is on no leaf of a listed gate ({clock.getName()})")
        else:
            domain = None
            cluster = inst.getName().split("_")[1]
            flops = [other for other in spares if other.getName().startswith(f"spare_{cluster}_flop")]
            clock = flops[0].findITerm("CLK").getNet().getName() if flops else None
            for key, found in leaves.items():
                if clock and any(leaf[0] == clock for leaf in found):
                    domain = key
            domain = domain or "root"
        nearest = min(leaves[domain], key=lambda leaf: math.hypot(leaf[2] - x, leaf[3] - y))
        distance = math.hypot(nearest[2] - x, nearest[3] - y) / dbu
        rows.append([inst.getName(), inst.getMaster().getName(), f"{x / dbu:.2f}", f"{y / dbu:.2f}",
                     domain, nearest[0], nearest[1], f"{distance:.1f}", str(nearest[4]),
                     "yes" if nearest[4] < FANOUT_LIMIT else "no", "used" if in_use(inst) else "free"])

    with open(args[1], "w") as stream:
        stream.write(f"# Generated by scripts/spare_list.py from {args[0]}; do not edit\n")
        stream.write("instance\tcell\tx_um\ty_um\tgate\tnearest_leaf_net\tleaf_driver\tleaf_distance_um\t"
                     "leaf_loads\tleaf_has_room\tstate\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    kinds = {}
    for row in rows:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    taken = sum(1 for row in rows if row[-1] == "used")
    print(f"spare_list: {taken} spares in use, {len(rows) - taken} free")
    print("spare_list: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"spare_list: wrote {len(rows)} rows to {args[1]}")


main()
