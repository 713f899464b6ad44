# Floorplan and scan targets of naos_ppe
#
# Run with: openroad -python -exit scripts/check_floorplan.py -- START.odb PLACED.odb
# START is the database at the start of placement, PLACED the stitched and
# placed one. The flow scripts are read for the routing layers.

import glob
import re
import sys

import odb

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 0.5
MACRO_KEEPOUT_UM = 10.0
CHAINS = 16
SIGNAL_LAYERS = ("Metal2", "Metal5")
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
RING_ORIENT = {0: "R0", 1: "MX", 2: "R0", 3: "MX"}
SPARE_SHARE_PCT = (0.8, 1.5)
SPARE_FLOP = "sg13g2_sdfrbpq_1"

failures = []
checks = 0


def check(condition, message, quiet=False):
    global checks
    checks += 1
    if condition:
        if not quiet:
            print(f"  ok: {message}")
    else:
        print(f"  FAIL: {message}")
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def ring_port(name):
    found = re.search(r"g_port\\?\[(\d)\\?\]\.u_ring_ram", name)
    return int(found.group(1)) if found else None


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def expected_edge(name):
    if re.match(r"(rx_clk\d|mii\d_)", name):
        return "west"
    if re.match(r"(m_axis_|s_axil_)", name):
        return "east"
    if name in ("clk_core", "rst_n", "test_mode", "scan_en"):
        return "north"
    if re.match(r"scan_(in|out)", name):
        return "south"
    return None


# Outline and utilization
def check_outline(block):
    print("outline and utilization")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"die aspect {aspect:.3f} is {ASPECT} within {ASPECT_TOLERANCE}")
    core = block.getCoreArea()
    core_area = micron(block, core.dx()) * micron(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        cell_area += micron(block, master.getWidth()) * micron(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
          f"utilization at the start of placement {utilization:.2f}% is {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE}")


# Spare cells: counted, tied, held and clocked under a gate, and left out of the utilization
def tie_kind(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            name = iterm.getInst().getMaster().getName()
            return {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}.get(name, name)
    return None


def gate_domain(iterm, seen=0):
    net = iterm.getNet()
    while net is not None and seen < 50:
        seen += 1
        driver = None
        for other in net.getITerms():
            if other.isOutputSignal():
                driver = other
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getName()
        for gate in ("u_clock_reset/u_root_gate", "u_clock_reset/u_cfg_gate", "u_port_rx/u_frame_gate"):
            if gate in name:
                return name.rsplit("/u_cell", 1)[0]
        clock_pin = inst.findITerm("CLK") or inst.findITerm("A")
        if clock_pin is None:
            return None
        net = clock_pin.getNet()
    return None


def check_spares(block):
    print("spare cells")
    gates = []
    flops = []
    logic = 0
    spare_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or name.startswith("sg13g2_fill"):
            continue
        area = micron(block, master.getWidth()) * micron(block, master.getHeight())
        if inst.getName().startswith("spare_"):
            spare_area += area
            if name.startswith("sg13g2_tie"):
                continue
            (flops if name == SPARE_FLOP else gates).append(inst)
            continue
        cell_area += area
        if not name.startswith(("sg13g2_tie", "sg13g2_buf", "sg13g2_antenna")):
            logic += 1
    share = 100.0 * (len(gates) + len(flops)) / max(logic, 1)
    low, high = SPARE_SHARE_PCT
    check(low <= share <= high,
          f"{len(gates)} spare gates and {len(flops)} spare flops are {share:.2f}% of {logic} logic cells "
          f"({low} to {high}%)")
    # A spare that an ECO has taken drives a net, and its inputs have left their ties
    def used(inst):
        if inst in flops:
            return tie_kind(inst.findITerm("D").getNet()) != "low"
        return any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())

    used_gates = [inst for inst in gates if used(inst)]
    used_flops = [inst for inst in flops if used(inst)]
    free_gates = [inst for inst in gates if not used(inst)]
    free_flops = [inst for inst in flops if not used(inst)]
    print(f"    spares in use: {len(used_gates)} gates and {len(used_flops)} flops; unused: {len(free_gates)} gates "
          f"and {len(free_flops)} flops")
    untied = [inst.getName() for inst in free_gates
              if any(tie_kind(iterm.getNet()) != "low" for iterm in inst.getITerms()
                     if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND"))]
    check(not untied, f"every unused spare gate input is tied low ({len(untied)} not: {untied[:3]})")
    loose = [inst.getName() for inst in used_gates
             if any(iterm.getNet() is None or tie_kind(iterm.getNet()) in ("low", "high") for iterm in inst.getITerms()
                    if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND"))]
    check(not loose, f"every input of a spare gate in use is on a signal net ({len(loose)} not: {loose[:3]})")
    free = [inst.getName() for inst in gates if not inst.isDoNotTouch()]
    check(not free, f"every spare gate is dont_touch ({len(free)} not)")
    wrong = [inst.getName() for inst in free_flops
             if tie_kind(inst.findITerm("D").getNet()) != "low" or tie_kind(inst.findITerm("RESET_B").getNet()) != "high"]
    check(not wrong, f"every unused spare flop has data tied low and reset tied off ({len(wrong)} not)")
    reset = [inst.getName() for inst in used_flops if tie_kind(inst.findITerm("RESET_B").getNet()) in ("low", "high", None)]
    check(not reset, f"every spare flop in use has its reset on a reset net ({len(reset)} not)")
    domains = {}
    for inst in flops:
        domain = gate_domain(inst.findITerm("CLK"))
        domains[domain] = domains.get(domain, 0) + 1
    ungated = domains.get(None, 0)
    check(not ungated and flops, f"every spare flop is clocked under a gate ({ungated} not, {len(flops)} flops)")
    print(f"    spare flops by gate: {dict(sorted((str(key), value) for key, value in domains.items()))}")
    core = block.getCoreArea()
    core_area = micron(block, core.dx()) * micron(block, core.dy())
    print(f"    spare area {spare_area:.0f} um2 with their ties; utilization {100.0 * cell_area / core_area:.2f}% "
          f"without spares, {100.0 * (cell_area + spare_area) / core_area:.2f}% with them")


# Macro places and orientations
def check_macros(block):
    print("macros")
    core = block.getCoreArea()
    found = macros(block)
    check(len(found) == 10, f"{len(found)} macros, 10 expected")
    rings = {}
    engine_left = None
    for inst in found:
        name = inst.getName()
        master = inst.getMaster().getName()
        orient = inst.getOrient()
        box = inst.getBBox()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({inst.getPlacementStatus()})", quiet=True)
        port = ring_port(name)
        if master.startswith("RM_IHPSG13_2P_512x32"):
            check(port is not None, f"{name} belongs to a port", quiet=True)
            if port is not None:
                rings.setdefault(port, []).append(box)
                check(orient == RING_ORIENT[port], f"{name} is {orient}, {RING_ORIENT[port]} expected", quiet=True)
        elif master.startswith("RM_IHPSG13_1P_256x64"):
            check(orient == "R0", f"microcode SRAM is {orient}, R0 expected (pins facing the logic below)")
            check(box.yMax() == core.yMax(), "microcode SRAM is flush with the north core edge")
            engine_left = box.xMin() if engine_left is None else min(engine_left, box.xMin())
        elif master.startswith("RM_IHPSG13_1P_512x64"):
            check(orient == "MX", f"connection SRAM is {orient}, MX expected (pins facing the logic above)")
            check(box.yMin() == core.yMin(), "connection SRAM is flush with the south core edge")
            engine_left = box.xMin() if engine_left is None else min(engine_left, box.xMin())
        else:
            check(False, f"{name} is an unexpected macro {master}")
    check(sorted(rings) == [0, 1, 2, 3] and all(len(boxes) == 2 for boxes in rings.values()),
          "two ring SRAMs for each of the four ports")
    if sorted(rings) == [0, 1, 2, 3]:
        rows = [min(box.yMin() for box in rings[port]) for port in range(4)]
        check(rows == sorted(rows, reverse=True), "ring rows run from port 0 in the north to port 3 in the south")
        ring_right = max(box.xMax() for boxes in rings.values() for box in boxes)
        check(all(box.xMin() == core.xMin() for boxes in rings.values() for box in boxes if box.xMin() < ring_right / 2),
              "ring SRAMs start at the west core edge")
        if engine_left is not None:
            check(engine_left > ring_right, "engine SRAMs lie east of the rings")


# Keep-outs around macros
def check_keepouts(block):
    print("keep-outs")
    keepout = MACRO_KEEPOUT_UM * block.getDbUnitsPerMicron()
    zones = []
    for inst in macros(block):
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - keepout, box.yMin() - keepout, box.xMax() + keepout, box.yMax() + keepout))
    intruders = 0
    for row in block.getRows():
        box = row.getBBox()
        for name, x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                intruders += 1
                if intruders <= 5:
                    print(f"    row {row.getName()} lies within {MACRO_KEEPOUT_UM} um of {name}")
    check(intruders == 0, f"no placement row within {MACRO_KEEPOUT_UM} um of a macro ({intruders} found)")
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    check(len(hard) >= 4, f"{len(hard)} hard placement blockages between the ring banks, 4 expected")


# Pin sides and port order
def check_pins(block):
    print("pins")
    wrong = []
    west = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
            check(layers == {"TopMetal2"}, f"supply pin {name} on {sorted(layers)}, TopMetal2 expected")
            continue
        edge = edge_of(block, bterm)
        wanted = expected_edge(name)
        if wanted is None or edge != wanted:
            wrong.append(f"{name} on {edge}, {wanted} expected")
        if wanted == "west":
            port = int(re.search(r"\d", name).group(0))
            west.setdefault(port, []).append(bterm.getBBox().yMin())
    for line in wrong[:10]:
        print(f"    {line}")
    check(not wrong, f"every signal pin on its edge ({len(wrong)} wrong)")
    ordered = all(min(west[port]) > max(west[port + 1]) for port in range(3) if port in west and port + 1 in west)
    check(sorted(west) == [0, 1, 2, 3] and ordered, "MII pins run from port 0 in the north to port 3 in the south")


# Routing layers of the flow and the grid
def check_layers(block):
    print("routing layers")
    settings = []
    for path in sorted(glob.glob("flow/scripts/*.tcl")):
        with open(path) as stream:
            settings += re.findall(r"set_routing_layers\s+(.*)", stream.read())
    wanted = f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}"
    check(settings and all(f"-signal {wanted}" in line for line in settings),
          f"every set_routing_layers in the flow uses {wanted} for signals ({len(settings)} found)")
    grid = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    grid.add(wire.getTechLayer().getName())
    check(grid == GRID_LAYERS, f"grid layers {sorted(grid)}, {sorted(GRID_LAYERS)} expected")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                layer = pin_box.getTechLayer()
                if layer.getRoutingLevel() > 6 or layer.getRoutingLevel() < 2:
                    check(False, f"signal pin {bterm.getName()} on {layer.getName()}")
                    return


# Scan chains by clock domain
def clock_root(iterm, seen=0):
    net = iterm.getNet()
    while net is not None and seen < 50:
        seen += 1
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = None
        for other in net.getITerms():
            if other.isOutputSignal():
                driver = other
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getName().startswith("u_clock_reset/u_cfg_gate"):
            return "clk_cfg"
        clock_pin = inst.findITerm("CLK") or inst.findITerm("A")
        if clock_pin is None:
            return None
        net = clock_pin.getNet()
    return None


# Output ports that a net reaches, through repair buffers
def port_loads(net, depth=0):
    found = set()
    if net is None or depth > 8:
        return found
    found.update(bterm.getName() for bterm in net.getBTerms())
    for load in net.getITerms():
        if not load.isOutputSignal() and load.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            found |= port_loads(load.getInst().findITerm("X").getNet(), depth + 1)
    return found


# Scan inputs that a net reaches, through repair buffers
def scan_loads(net, depth=0):
    found = []
    if net is None or depth > 8:
        return found
    for load in net.getITerms():
        if load.isOutputSignal():
            continue
        master = load.getInst().getMaster().getName()
        if load.getMTerm().getName() == "SCD":
            found.append(load)
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            found += scan_loads(load.getInst().findITerm("X").getNet(), depth + 1)
    return found


def check_chains(block):
    print("scan chains")
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain_flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
    check(not plain_flops, f"every flip-flop is a scan flip-flop ({len(plain_flops)} plain)")
    next_of = {}
    for inst in scan_flops:
        for load in scan_loads(inst.findITerm("Q").getNet()):
            next_of[inst.getName()] = load.getInst().getName()
    visited = set()
    chains = 0
    domains = {}
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            check(False, f"scan_in[{index}] is connected")
            continue
        first = [it.getInst().getName() for it in scan_loads(bterm.getNet())]
        if len(first) != 1:
            check(False, f"scan_in[{index}] drives one scan input ({len(first)})")
            continue
        chain = [first[0]]
        while chain[-1] in next_of and next_of[chain[-1]] not in visited and len(chain) < 100000:
            chain.append(next_of[chain[-1]])
        visited.update(chain)
        ends = f"scan_out[{index}]" in port_loads(block.findInst(chain[-1]).findITerm("Q").getNet())
        check(ends, f"chain {index} ({len(chain)} flops) ends at scan_out[{index}]")
        roots = {clock_root(block.findInst(name).findITerm("CLK")) for name in chain}
        check(len(roots) == 1, f"chain {index} has one clock domain ({sorted(str(root) for root in roots)})")
        domains[index] = next(iter(roots))
        chains += 1
        for position, name in enumerate(chain):
            leaf = name.split("/")[-1]
            if leaf.startswith("capture$"):
                follower = chain[position + 1] if position + 1 < len(chain) else None
                stage2 = name[: -len(leaf)] + "q" + leaf[len("capture"):]
                check(follower == stage2, f"synchronizer stage {name} is followed by its second stage", quiet=True)
    check(len(visited) == len(scan_flops), f"every scan flip-flop is on a chain ({len(visited)} of {len(scan_flops)})")
    counts = {}
    for root in domains.values():
        counts[root] = counts.get(root, 0) + 1
    print(f"    chains by clock root: {counts}")
    check(chains == CHAINS, f"{chains} chains, {CHAINS} expected")


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--"]
    # A metal-only ECO keeps every cell where it was, so only its spares are checked again
    if len(args) == 2 and args[0] == "--spares":
        print(f"check_floorplan: spares of {args[1]}")
        check_spares(load(args[1]))
        print(f"check_floorplan: {checks - len(failures)} of {checks} checks passed")
        if failures:
            print("check_floorplan: FAIL")
            sys.exit(1)
        print("check_floorplan: PASS")
        return
    if len(args) != 2:
        raise SystemExit("usage: check_floorplan.py START.odb PLACED.odb, or --spares FINAL.odb")
    start = load(args[0])
    placed = load(args[1])
    print(f"check_floorplan: start {args[0]}, placed {args[1]}")
    check_outline(start)
    check_macros(placed)
    check_keepouts(placed)
    check_pins(placed)
    check_layers(placed)
    check_chains(placed)
    check_spares(placed)
    print(f"check_floorplan: {checks - len(failures)} of {checks} checks passed")
    if failures:
        print("check_floorplan: FAIL")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
