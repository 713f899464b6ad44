#!/usr/bin/env python3
# Metal-only ECO plan on the spare cells

import argparse
import itertools
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import plan_patch as base  # noqa: E402

MASK = base.MASK
NEAR_DRIVER = 150000
FAR_LOAD = 100000
SHORT_SLACK = 2.5
FANOUT_LIMIT = base.FANOUT_LIMIT
OUTPUT_PINS = ("Y", "X", "Q")


class PlanError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Spare cells of the database

def spares(old):
    gates, flops = {}, {}
    for name, cell in old.cells.items():
        if not name.startswith("spare_"):
            continue
        kind = old.kind(name)
        if kind == "flop":
            driver = old.driver.get(cell["pins"].get("D"))
            tied = driver is not None and driver[0] != "port" and old.kind(driver[0]) == "tie"
            if tied:
                flops[name] = cell
        elif kind == "logic":
            outputs = [pin for pin in OUTPUT_PINS if pin in old.masters[cell["master"]]["pins"]]
            if outputs and not any(pin in cell["pins"] for pin in outputs):
                gates[name] = cell
    return gates, flops


# Rectification: the new function from the old net and as few others as possible

def truth_table(target, inputs):
    """The target as a function of the inputs' signatures, or None where two minterms clash."""
    table = {}
    for minterm in range(1 << len(inputs)):
        mask = MASK
        for bit, value in enumerate(inputs):
            mask &= value if (minterm >> bit) & 1 else MASK ^ value
            if not mask:
                break
        if not mask:
            continue
        ones, zeros = mask & target, mask & ~target & MASK
        if ones and zeros:
            return None
        table[minterm] = 1 if ones else 0
    return table


def support_of(simulator, net):
    simulator.value(net)
    return simulator.support[net]


# Mapping onto the spare kinds, by ABC through Yosys

def map_function(table, width, kinds, liberty, all_cells, cache):
    key = (tuple(sorted(table.items())), width, tuple(sorted(kinds)))
    if key in cache:
        return cache[key]
    ones = [m for m, v in table.items() if v]
    if not ones:
        result = {"constant": 0}
    elif len(ones) == len(table) and len(table) == 1 << width:
        result = {"constant": 1}
    else:
        result = None
        for bit in range(width):
            if all(v == ((m >> bit) & 1) for m, v in table.items()):
                result = {"wire": bit}
                break
    if result is None:
        terms = []
        for minterm in range(1 << width):
            value = table.get(minterm, 0)
            if value:
                literal = " & ".join(f"{'' if (minterm >> bit) & 1 else '~'}i{bit}" for bit in range(width))
                terms.append(f"({literal})")
        ports = ", ".join(f"input i{bit}" for bit in range(width))
        source = f"module f({ports}, output y);\n  assign y = {' | '.join(terms)};\nendmodule\n"
        dont_use = " ".join(f"-dont_use {cell}" for cell in all_cells if cell not in kinds)
        with tempfile.TemporaryDirectory() as folder:
            open(os.path.join(folder, "f.v"), "w").write(source)
            script = (f"read_verilog {folder}/f.v; synth -flatten -top f; "
                      f"abc -liberty {liberty} {dont_use}; opt_clean -purge; write_json {folder}/f.json")
            run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                 env=dict(os.environ, TMPDIR="/tmp"))
            if run.returncode:
                raise PlanError(f"yosys could not map a function: {run.stderr[-400:]}")
            netlist = json.load(open(os.path.join(folder, "f.json")))["modules"]["f"]
        names = {}
        for port, info in netlist["ports"].items():
            names[info["bits"][0]] = port
        gates = []
        for cell, info in sorted(netlist["cells"].items()):
            pins = {}
            for pin, bits in info["connections"].items():
                bit = bits[0]
                pins[pin] = names.get(bit, f"n{bit}") if not isinstance(bit, str) else f"const{bit}"
            gates.append({"master": info["type"], "pins": pins})
        result = {"gates": gates}
    cache[key] = result
    return result


def small_mappings(table, width, kinds, library, limit=24):
    """Networks of one or two spare gates that give the table, cheapest first."""
    full = (1 << (1 << width)) - 1
    care = 0
    target = 0
    for minterm, value in table.items():
        care |= 1 << minterm
        if value:
            target |= 1 << minterm
    signals = []
    for bit in range(width):
        tt = 0
        for minterm in range(1 << width):
            if (minterm >> bit) & 1:
                tt |= 1 << minterm
        signals.append((f"i{bit}", tt))
    gates = []
    for kind in kinds:
        if kind == "sg13g2_buf_2":
            continue
        pins = library[kind]["inputs"]
        output = next(iter(library[kind]["outputs"]))
        function = library[kind]["outputs"][output]
        code = compile(re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", function)
                       .replace("!", "~").replace("*", "&").replace("+", "|"), "<liberty>", "eval")
        gates.append((kind, pins, output, code))

    def evaluate(code, pins, values):
        return eval(code, {}, {"v": dict(zip(pins, values))}) & full

    found = []
    seen = set()
    for kind, pins, output, code in gates:
        for chosen in itertools.product(signals, repeat=len(pins)):
            if len({name for name, _ in chosen}) < len(pins) and len(pins) > 1:
                continue
            value = evaluate(code, pins, [tt for _, tt in chosen])
            if (value ^ target) & care == 0:
                key = (kind, tuple(name for name, _ in chosen))
                if key not in seen:
                    seen.add(key)
                    found.append({"gates": [{"master": kind, "pins": dict([(pin, name) for pin, (name, _) in
                                                                            zip(pins, chosen)] + [(output, "y")])}]})
    if found:
        return found[:limit]
    firsts = {}
    for kind, pins, output, code in gates:
        for chosen in itertools.product(signals, repeat=len(pins)):
            if len({name for name, _ in chosen}) < len(pins) and len(pins) > 1:
                continue
            value = evaluate(code, pins, [tt for _, tt in chosen])
            firsts.setdefault(value, (kind, pins, output, chosen))
    for inner, (kind1, pins1, output1, chosen1) in firsts.items():
        extended = signals + [("n1", inner)]
        for kind, pins, output, code in gates:
            for chosen in itertools.product(extended, repeat=len(pins)):
                names = [name for name, _ in chosen]
                if "n1" not in names or (len(set(names)) < len(pins) and len(pins) > 1):
                    continue
                value = evaluate(code, pins, [tt for _, tt in chosen])
                if (value ^ target) & care == 0:
                    first = {"master": kind1, "pins": dict([(pin, name) for pin, (name, _) in zip(pins1, chosen1)]
                                                           + [(output1, "n1")])}
                    second = {"master": kind, "pins": dict([(pin, name) for pin, (name, _) in zip(pins, chosen)]
                                                           + [(output, "y")])}
                    found.append({"gates": [first, second]})
                    if len(found) >= limit:
                        return found
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bound-um", type=float, required=True, help="longest distance from a spare to what it joins")
    parser.add_argument("--exclude", help="spares that an earlier round could not route to, one a line")
    parser.add_argument("--guarded", help="nets whose branches broke an antenna rule in an earlier round (JSON)")
    parser.add_argument("--copied", help="nets that an earlier round left over a slew, capacitance or fanout limit "
                        "(JSON): their new loads take a buffered copy")
    parser.add_argument("--slack", help="slow setup slack of each changed endpoint at the start, one per line")
    parser.add_argument("--changes", help="write the changed endpoints here and stop")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()
    try:
        plan(arguments)
    except (PlanError, base.PatchError) as error:
        say(f"ECO plan: FAIL, {error}")
        sys.exit(1)


def plan(arguments):
    library = base.read_liberty(arguments.liberty)
    new = base.Netlist(json.load(open(arguments.patched)), library, "patched synthesis")
    old = base.Netlist(json.load(open(arguments.database)), library, "database")
    matched, added, removed = base.match_registers(new, old)
    say(f"registers: {len(matched)} matched by name, {len(added)} new, {len(removed)} only in the database")
    if removed:
        raise PlanError(f"the patch removes registers: {removed[:4]}")
    gates = base.match_gates(new, old, matched)
    say(f"clock gates: {len(gates)} of the patched netlist paired with the database's by their registers")
    extra_gates = [gate for gate in new.clock_gates() if gate not in gates]
    if extra_gates:
        raise PlanError(f"the patch adds clock gates: {extra_gates[:4]}")
    dbu = 1000
    bound = arguments.bound_um * dbu

    to_new = {old_flop: flop for flop, old_flop in matched.items()}

    def new_leaf(cell, pin):
        if new.kind(cell) == "flop":
            return f"reg:{cell}"
        if new.kind(cell) == "clock_gate":
            return f"gate:{gates.get(cell, cell)}"
        return f"pin:{cell}/{pin}"

    def old_leaf(cell, pin):
        if old.kind(cell) == "flop":
            return f"reg:{to_new.get(cell, 'db:' + cell)}"
        if old.kind(cell) == "clock_gate":
            return f"gate:{cell}"
        return f"pin:{cell}/{pin}"

    new_sim = base.Simulator(new, new_leaf)
    old_sim = base.Simulator(old, old_leaf)
    spare_gates, spare_flops = spares(old)

    # Gates on a net whose branch broke an antenna rule go beside its driver, so that the branch is short
    # and the long wire is the new net, which its own driver's diffusion guards
    guarded = set(json.load(open(arguments.guarded))) if arguments.guarded and os.path.exists(arguments.guarded) \
        else set()

    forced_copies = set(json.load(open(arguments.copied))) if arguments.copied and os.path.exists(arguments.copied) \
        else set()
    # A net whose one buffered copy broke a limit gets a copy for each gate that reads it
    split_copies = {name[len("split:"):] for name in forced_copies if name.startswith("split:")}
    forced_copies = {name for name in forced_copies if not name.startswith("split:")} | split_copies

    # Leave out the spares whose pins an earlier round could not reach
    excluded = set()
    if arguments.exclude and os.path.exists(arguments.exclude):
        excluded = {line.strip() for line in open(arguments.exclude) if line.strip()}
    for group in (spare_gates, spare_flops):
        for name in list(group):
            if name in excluded:
                del group[name]
    if excluded:
        say(f"spares left out after earlier rounds: {len(excluded)}")
    kinds = sorted({cell["master"] for cell in spare_gates.values()})
    say(f"spares: {len(spare_gates)} free gates of {len(kinds)} kinds ({', '.join(kinds)}), {len(spare_flops)} free flops")
    all_cells = sorted(name for name, info in library.items() if info["outputs"] and not info["sequential"])

    # Changed registers and gates
    changes = []
    for flop, old_flop in sorted(matched.items()):
        for pin in ("D", "RESET_B"):
            new_net = new.cells[flop]["pins"].get(pin)
            old_net = old.cells[old_flop]["pins"].get(pin)
            if new_sim.value(new_net) != old_sim.value(old_net):
                changes.append({"kind": "register", "register": old_flop, "pin": pin, "old_net": old_net,
                                "new_net": new_net})
    for gate, old_gate in sorted(gates.items()):
        if new_sim.value(new.cells[gate]["pins"]["GATE"]) != old_sim.value(old.cells[old_gate]["pins"]["GATE"]):
            raise PlanError(f"the enable of clock gate {old_gate} changes, which this stage does not do")
    for change in changes:
        say(f"changed: {change['register']} pin {change['pin']}")
    if arguments.changes:
        open(arguments.changes, "w").write("".join(f"{c['register']}/{c['pin']}\n" for c in changes))
        say(f"ECO plan: {len(changes)} changed endpoints written to {arguments.changes}")
        return
    slack = {}
    if arguments.slack:
        for line in open(arguments.slack):
            fields = line.split()
            if len(fields) >= 6 and fields[0] == "ENDPOINT" and fields[4] == "setup" and fields[5] != "untimed":
                slack[fields[1].replace("\\", "")] = float(fields[5])

    def position(cell):
        return old.cells[cell]["x"], old.cells[cell]["y"]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def net_point(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            loads = [cell for cell, _ in old.loads.get(net, [])]
            return position(loads[0]) if loads else (0, 0)
        return position(driver[0])

    clock_nets = {old.cells[flop]["pins"].get("CLK") for flop in old.flops()}
    extra_loads = Counter()

    # New registers on spare flops
    flop_records = {}
    for flop in added:
        siblings = [old_flop for new_flop, old_flop in matched.items()
                    if new.cells[new_flop]["pins"].get("CLK") == new.cells[flop]["pins"].get("CLK")]
        if not siblings:
            raise PlanError(f"new register {flop} shares its clock with no register of the database")
        sibling = sorted(siblings)[0]
        wanted = base.gate_chain(old, sibling)
        centre = position(sibling)
        candidates = []
        for name, cell in spare_flops.items():
            chain = base.gate_chain(old, name)
            if chain and chain == wanted[len(wanted) - len(chain):]:
                candidates.append((distance(position(name), centre), name, chain))
        if not candidates:
            raise PlanError(f"no free spare flop under the gates of {sibling} for {flop}")
        _, spare, chain = min(candidates)
        del spare_flops[spare]
        missing = wanted[:len(wanted) - len(chain)]
        to_new[spare] = flop
        flop_records[flop] = {"spare": spare, "sibling": sibling, "missing_gates": missing,
                              "q_net": old.cells[spare]["pins"]["Q"]}
        say(f"new register {flop}: spare flop {spare} under {chain[0]}, "
            f"{'holding through its D cone for ' + ', '.join(missing) if missing else 'under the same gates'} "
            f"as {sibling}")

    # Index the database's nets by value
    index = {}
    for net, (cell, pin) in old.driver.items():
        if net in clock_nets:
            continue
        if cell != "port" and old.kind(cell) not in ("logic", "flop", "macro", "clock_gate"):
            continue
        index.setdefault(old_sim.value(net), []).append(net)

    # One load of each net is kept for a buffer that copies it, should later loads need it
    # A new function may load a net twice, and one more load is kept for a buffer that copies the net
    def usable(net):
        return net not in clock_nets and old.fanout(net) + extra_loads[net] + 2 < FANOUT_LIMIT

    def copyable(net):
        return net not in clock_nets and not usable(net) and old.fanout(net) + extra_loads[net] < FANOUT_LIMIT

    def cone(net, depth):
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, level = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            found.append(current)
            driver = old.driver.get(current)
            if driver is None or driver[0] == "port" or level >= depth:
                continue
            cell = old.cells[driver[0]]
            if old.kind(driver[0]) != "logic":
                continue
            for pin in library[cell["master"]]["inputs"]:
                if pin in cell["pins"]:
                    todo.append((cell["pins"][pin], level + 1))
        return found

    # Targets: each changed pin, and the data and reset of each new register
    targets = []
    reset_taken = Counter()

    def point_of_reset(net, near):
        cells = [cell for cell, _ in old.loads.get(net, [])]
        driver = old.driver.get(net)
        if driver is not None and driver[0] != "port":
            cells.append(driver[0])
        return min((position(cell) for cell in cells), key=lambda point: distance(point, near)) if cells else (0, 0)

    for change in changes:
        targets.append({"cell": change["register"], "pin": change["pin"], "base": [change["old_net"]],
                        "value": new_sim.value(change["new_net"]), "support": support_of(new_sim, change["new_net"]),
                        "new_net": change["new_net"]})
    for flop, record in flop_records.items():
        data_net = new.cells[flop]["pins"]["D"]
        data = new_sim.value(data_net)
        enable = MASK
        for gate in record["missing_gates"]:
            enable &= old_sim.value(old.cells[gate]["pins"]["GATE"])
        own = random.Random(f"reg:{flop}").getrandbits(base.SIGNATURE_BITS)
        value = (enable & data) | (~enable & MASK & own)
        support = set(support_of(new_sim, data_net)) | {f"reg:{flop}"}
        for gate in record["missing_gates"]:
            support |= support_of(old_sim, old.cells[gate]["pins"]["GATE"])
        pool = list(index.get(data, [])) + list(index.get(enable, [])) + list(index.get(MASK ^ enable, []))
        for gate in record["missing_gates"]:
            pool.append(old.cells[gate]["pins"]["GATE"])
        targets.append({"cell": record["spare"], "pin": "D", "base": [], "value": value, "support": frozenset(support),
                        "mandatory": [record["q_net"]] if record["missing_gates"] else [], "pool": pool,
                        "new_net": data_net})
        reset = new_sim.value(new.cells[flop]["pins"]["RESET_B"])
        sibling_reset = old.cells[record["sibling"]]["pins"]["RESET_B"]
        if old_sim.value(sibling_reset) != reset:
            raise PlanError(f"the reset of {flop} differs from that of {record['sibling']}")
        # The reset comes from the nearest net of the same reset that its siblings on the clock take, and
        # that has room under the fanout limit: four new registers on one leaf of the reset tree broke
        # the limit in run AB
        siblings = [old_flop for new_flop, old_flop in matched.items()
                    if new.cells[new_flop]["pins"].get("CLK") == new.cells[flop]["pins"].get("CLK")]
        reset_nets = sorted({old.cells[other]["pins"].get("RESET_B") for other in siblings} - {None})
        room = [net for net in reset_nets if old_sim.value(net) == reset and net not in clock_nets
                and old.fanout(net) + reset_taken[net] < FANOUT_LIMIT]
        if not room:
            raise PlanError(f"no net of the reset of {flop} has room for another load under the fanout limit")
        spot = position(record["spare"])
        chosen = min(room, key=lambda net: (distance(point_of_reset(net, spot), spot), net))
        reset_taken[chosen] += 1
        say(f"new register {flop}: reset from {chosen} ({old.fanout(chosen)} loads before, "
            f"{distance(point_of_reset(chosen, spot), spot) / dbu:.0f} um from its nearest load or driver)")
        targets.append({"cell": record["spare"], "pin": "RESET_B", "direct": chosen})

    # Rectify, map and place each target
    cache = {}
    new_nets = {}
    edits = {"new_nets": [], "connect": []}
    used = []
    counter = itertools.count(1)
    variants = []
    for drop in ((), ("sg13g2_a21oi_1", "sg13g2_o21ai_1"), ("sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_xnor2_1"),
                 ("sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_nor2_1", "sg13g2_nand3_1", "sg13g2_xnor2_1"),
                 ("sg13g2_mux2_1",), ("sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"),
                 ("sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_xnor2_1"),
                 ("sg13g2_mux2_1", "sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_xnor2_1")):
        variant = [kind for kind in kinds if kind not in drop]
        if variant not in variants:
            variants.append(variant)

    def point_of(net, near=None):
        """The point of a net nearest to a place: a new net's driver, or the nearest cell on an old one."""
        if net in new_nets:
            return new_nets[net]["point"]
        cells = [cell for cell, _ in old.loads.get(net, [])]
        driver = old.driver.get(net)
        if driver is not None and driver[0] != "port":
            cells.append(driver[0])
        if not cells:
            return net_point(net)
        if near is None:
            return position(driver[0]) if driver is not None and driver[0] != "port" else position(cells[0])
        return min((position(cell) for cell in cells), key=lambda point: distance(point, near))

    def simulate(mapping, values):
        sims = {f"i{bit}": value for bit, value in enumerate(values)}
        pending = list(mapping["gates"])
        while pending:
            ready = [gate for gate in pending
                     if all(gate["pins"][pin] in sims for pin in library[gate["master"]]["inputs"])]
            if not ready:
                raise PlanError("the mapped gates form a loop")
            for gate in ready:
                master = gate["master"]
                output = output_pin(library, gate)
                args = {pin: sims[gate["pins"][pin]] for pin in library[master]["inputs"]}
                sims[gate["pins"][output]] = base.compile_function(library[master]["outputs"][output])(args)
                pending.remove(gate)
        return sims

    def trial(mapping, inputs, here):
        """Nearest free spares for the mapped gates, output gate first: (distance, [(gate, spare)]) or None."""
        if "gates" not in mapping:
            return 0, []
        order, remaining, needed = [], list(mapping["gates"]), {"y"}
        while remaining:
            ready = [gate for gate in remaining if gate["pins"][output_pin(library, gate)] in needed]
            if not ready:
                return None
            for gate in ready:
                remaining.remove(gate)
                order.append(gate)
                needed |= set(gate["pins"].values())
        taken, assignment, total = set(), [], 0
        for gate in order:
            output = gate["pins"][output_pin(library, gate)]
            loads = [here] if output == "y" else []
            for other, spare in assignment:
                if output in [other["pins"][pin] for pin in library[other["master"]]["inputs"]]:
                    loads.append(position(spare))
            centre = (sum(p[0] for p in loads) // len(loads), sum(p[1] for p in loads) // len(loads))
            for pin in library[gate["master"]]["inputs"]:
                local = gate["pins"][pin]
                net = inputs[int(local[1:])] if local.startswith("i") else None
                driver = old.driver.get(net) if net in guarded else None
                if driver is not None and driver[0] != "port":
                    centre = position(driver[0])
            ends = list(loads)
            for pin in library[gate["master"]]["inputs"]:
                local = gate["pins"][pin]
                if local.startswith("i"):
                    ends.append(point_of(inputs[int(local[1:])], centre))
            free = [(distance(position(name), centre), name) for name, cell in spare_gates.items()
                    if cell["master"] == gate["master"] and name not in taken
                    and all(distance(position(name), p) <= bound for p in ends)]
            if not free:
                return None
            gap, spare = min(free)
            taken.add(spare)
            assignment.append((gate, spare))
            total += gap
        return total, assignment

    def factor(table, fixed_count, width):
        """Split f(fixed, X) as h(fixed, g(X)): the minterms of g, or None."""
        columns = {}
        for assignment in range(1 << (width - fixed_count)):
            column = []
            for low in range(1 << fixed_count):
                column.append(table.get(low | (assignment << fixed_count)))
            columns[assignment] = column
        classes = []
        member = {}
        for assignment, column in columns.items():
            if all(v is None for v in column):
                continue
            for number, existing in enumerate(classes):
                if all(a is None or b is None or a == b for a, b in zip(existing, column)):
                    classes[number] = [a if a is not None else b for a, b in zip(existing, column)]
                    member[assignment] = number
                    break
            else:
                classes.append(column)
                member[assignment] = len(classes) - 1
        if len(classes) != 2:
            return None
        return [assignment for assignment, number in member.items() if number == 1]

    def commit(target, inputs, mapping, assignment, here):
        if "constant" in mapping:
            raise PlanError(f"{target['cell']}/{target['pin']} becomes constant, which needs a tie cell")
        if "wire" in mapping:
            net = inputs[mapping["wire"]]
            if target.get("pin"):
                edits["connect"].append({"cell": target["cell"], "pin": target["pin"], "net": net})
            if net not in new_nets:
                extra_loads[net] += 1
            return net
        inner = {}
        for gate in mapping["gates"]:
            for local in gate["pins"].values():
                if (local.startswith("n") or local == "y") and local not in inner:
                    inner[local] = f"eco13_net{next(counter)}"
                    edits["new_nets"].append(inner[local])
        names = {f"i{bit}": local_copy(net, [position(spare) for gate, spare in assignment
                                             if f"i{bit}" in gate["pins"].values()])
                 for bit, net in enumerate(inputs)}
        names.update(inner)

        sims = simulate(mapping, [new_nets[n]["value"] if n in new_nets else old_sim.value(n) for n in inputs])
        if sims["y"] != target["value"]:
            raise PlanError(f"the gates mapped for {target.get('label', target['cell'])} do not give its new value")
        for gate, spare in assignment:
            del spare_gates[spare]
            for pin, local in sorted(gate["pins"].items()):
                edits["connect"].append({"cell": spare, "pin": pin, "net": names[local]})
                if local.startswith("i") and names[local] not in new_nets:
                    extra_loads[names[local]] += 1
            output = gate["pins"][output_pin(library, gate)]
            new_nets[inner[output]] = {"value": sims[output], "point": position(spare)}
            used.append({"spare": spare, "master": gate["master"], "x_um": position(spare)[0] / dbu,
                         "y_um": position(spare)[1] / dbu, "for": target.get("label", target["cell"]),
                         "pins": {pin: names[local] for pin, local in gate["pins"].items()}})
            say(f"  spare {spare} ({gate['master']}) at {distance(position(spare), here) / dbu:.1f} um")
        if target.get("pin"):
            last = next((spare, gate) for gate, spare in assignment
                        if gate["pins"][output_pin(library, gate)] == "y")
            drivers_far.append({"target": target, "spare": last[0], "pin": output_pin(library, last[1]),
                                "net": inner["y"], "levels": depth(mapping, len(target["base"])), "here": here})
        if target.get("pin"):
            edits["connect"].append({"cell": target["cell"], "pin": target["pin"], "net": inner["y"]})
        return inner["y"]

    results = []
    copies = {}
    drivers_far = []

    # A net of the database that new loads reach from far away is taken from a spare buffer beside its
    # driver, so that the long branch does not load a driver that is sized for its own net
    def local_copy(net, loads):
        driver = old.driver.get(net)
        if net in new_nets or driver is None or driver[0] == "port" or not loads:
            return net
        source = position(driver[0])
        if all(distance(point, source) <= NEAR_DRIVER for point in loads) and net not in forced_copies:
            return net
        if net in copies and net not in split_copies:
            return copies[net]
        # A net that an earlier round left over a limit takes the nearest free buffer within the bound
        radius = bound if net in forced_copies else NEAR_DRIVER
        free = sorted((distance(position(name), source), name) for name, cell in spare_gates.items()
                      if cell["master"] == "sg13g2_buf_2" and distance(position(name), source) <= radius)
        if not free:
            return net
        spare = free[0][1]
        del spare_gates[spare]
        copy = f"eco13_net{next(counter)}"
        edits["new_nets"].append(copy)
        edits["connect"].append({"cell": spare, "pin": "A", "net": net})
        edits["connect"].append({"cell": spare, "pin": "X", "net": copy})
        extra_loads[net] += 1
        new_nets[copy] = {"value": old_sim.value(net), "point": position(spare)}
        copies[net] = copy
        used.append({"spare": spare, "master": "sg13g2_buf_2", "x_um": position(spare)[0] / dbu,
                     "y_um": position(spare)[1] / dbu, "for": f"a buffered copy of {net} beside its driver",
                     "pins": {"A": net, "X": copy}})
        say(f"  {net} taken through {spare} (buf_2) beside its driver {driver[0]}, "
            f"{free[0][0] / dbu:.0f} um from it")
        return copy

    # Gate levels from the old input to the output, or from any input where there is no old input. A
    # level costs about as much delay at the slow corner as 250 um of wire on a unit drive, and the old
    # input carries the register's own path, which had its slack before the change.
    def depth(mapping, base_count):
        if "gates" not in mapping:
            return 0
        sources = {f"i{bit}" for bit in range(base_count)} if base_count else None
        levels = {}
        pending = list(mapping["gates"])
        while pending:
            for gate in list(pending):
                pins = [gate["pins"][pin] for pin in library[gate["master"]]["inputs"]]
                if any(not local.startswith("i") and local not in levels for local in pins):
                    continue
                reach = [levels[local] for local in pins if not local.startswith("i")]
                reach += [0 for local in pins if local.startswith("i") and (sources is None or local in sources)]
                levels[gate["pins"][output_pin(library, gate)]] = (max(reach) + 1) if reach else 0
                pending.remove(gate)
        return levels.get("y", 0)

    # Loads that a mapping adds to nets of the database, which are scarce under the fanout limit
    def old_loads(mapping, inputs):
        if "gates" not in mapping:
            return 1
        return sum(1 for gate in mapping["gates"] for pin in library[gate["master"]]["inputs"]
                   if gate["pins"][pin].startswith("i") and inputs[int(gate["pins"][pin][1:])] not in new_nets)

    def solve(target, allow_factor=True):
        if "direct" in target:
            edits["connect"].append({"cell": target["cell"], "pin": target["pin"], "net": target["direct"]})
            extra_loads[target["direct"]] += 1
            results.append({"cell": target["cell"], "pin": target["pin"], "inputs": [target["direct"]], "gates": []})
            say(f"{target['cell']}/{target['pin']}: to {target['direct']}")
            return
        value, support = target["value"], target["support"]
        here = target.get("point") or position(target["cell"])
        mandatory = list(target.get("mandatory", []))
        for flop, record in flop_records.items():
            if "pool" in target:
                break
            if f"reg:{flop}" in support and record["q_net"] not in mandatory and target["cell"] != record["spare"]:
                mandatory.append(record["q_net"])
        fixed = target["base"] + mandatory
        if "pool" in target:
            pool = list(target["pool"])
        else:
            pool = []
            for net in target["base"]:
                pool.extend(cone(net, 6))
            for leaf in sorted(support):
                if leaf.startswith("reg:") and leaf[4:] in matched:
                    pool.append(old.cells[matched[leaf[4:]]]["pins"].get("Q"))
        pool = list(new_nets) + pool
        pool = [net for net in dict.fromkeys(pool) if net is not None and net not in fixed]
        values = {}
        for net in fixed + pool:
            if net in new_nets:
                values[net] = new_nets[net]["value"]
            else:
                values[net] = old_sim.value(net)
                if not old_sim.support[net] <= support and "pool" not in target:
                    values.pop(net)
        full = [net for net in pool if net in values and net not in new_nets and copyable(net)]
        pool = [net for net in pool if net in values and (net in new_nets or usable(net))]
        pool.sort(key=lambda net: (0 if net in new_nets else 1, distance(point_of(net, here), here), net))
        # The nearest new nets come first, but not so many that they crowd out the database's
        shared = [net for net in pool if net in new_nets][:6]
        pool = shared + [net for net in pool if net not in new_nets]

        # Take the smallest input sets, and one net more where the pool is small, since a shared net of an
        # earlier target can save a gate
        def search(pool):
            solutions = []
            smallest = None
            for size in range(0, 4):
                if smallest is not None and (size > smallest + 1 or len(pool) > 30):
                    break
                limit = len(pool) if size < 3 else min(len(pool), 24)
                found = 0
                for extra in itertools.combinations(pool[:limit], size):
                    inputs = fixed + list(extra)
                    table = truth_table(value, [values[net] for net in inputs])
                    if table is not None:
                        solutions.append((inputs, table))
                        found += 1
                        if found >= 12:
                            break
                if found and smallest is None:
                    smallest = size
            return solutions

        solutions = search(pool)
        if not solutions and full:
            # Copy a net whose loads are taken through a spare buffer
            solutions = search(pool + full)[:1]
            for inputs, table in solutions:
                for position_in, net in enumerate(inputs):
                    if net not in full:
                        continue
                    near = point_of(net, here)

                    def fits(name, master):
                        return spare_gates[name]["master"] == master and distance(position(name), near) <= bound \
                            and distance(position(name), here) <= bound
                    buffers = sorted((distance(position(name), here), name) for name in spare_gates
                                     if fits(name, "sg13g2_buf_2"))
                    inverters = sorted((distance(position(name), here), name) for name in spare_gates
                                       if fits(name, "sg13g2_inv_1"))
                    if buffers:
                        chain = [buffers[0][1]]
                    elif len(inverters) >= 2:
                        chain = [inverters[0][1], inverters[1][1]]
                    else:
                        raise PlanError(f"net {net} has {FANOUT_LIMIT} loads and no free buf_2 or inverter pair lies "
                                        f"near enough to copy it")
                    source = net
                    for spare in chain:
                        del spare_gates[spare]
                        copy = f"eco13_net{next(counter)}"
                        output = "X" if spare_gates is not None and "buf" in old.cells[spare]["master"] else "Y"
                        edits["new_nets"].append(copy)
                        edits["connect"].append({"cell": spare, "pin": "A", "net": source})
                        edits["connect"].append({"cell": spare, "pin": output, "net": copy})
                        if source == net:
                            extra_loads[net] += 1
                        used.append({"spare": spare, "master": old.cells[spare]["master"],
                                     "x_um": position(spare)[0] / dbu, "y_um": position(spare)[1] / dbu,
                                     "for": f"a copy of {net}", "pins": {"A": source, output: copy}})
                        source = copy
                    new_nets[source] = {"value": values[net], "point": position(chain[-1])}
                    values[source] = values[net]
                    inputs[position_in] = source
                    say(f"  copy of {net} through {', '.join(chain)}, since its loads are taken")
        if not solutions:
            raise PlanError(f"no function of the old net and up to three others gives the new "
                            f"{target['cell']}/{target['pin']}")
        # Share a condition of several nets as a net of its own
        if allow_factor and "pool" not in target:
            for inputs, table in solutions:
                if len(inputs) - len(fixed) < 2:
                    continue
                ones = factor(table, len(fixed), len(inputs))
                if ones is None:
                    continue
                extra = inputs[len(fixed):]
                condition = 0
                for assignment in ones:
                    mask = MASK
                    for bit, net in enumerate(extra):
                        mask &= values[net] if (assignment >> bit) & 1 else MASK ^ values[net]
                    condition |= mask
                say(f"{target['cell']}/{target['pin']}: condition of {', '.join(extra)} built as a net of its own")
                solve({"cell": target["cell"], "pin": None, "label": f"{target['cell']}/{target['pin']} condition",
                       "base": [], "value": condition, "support": support, "pool": extra, "point": here},
                      allow_factor=False)
                solve(target, allow_factor=False)
                return
        best = None
        for inputs, table in solutions:
            candidates = []
            if len(inputs) <= 4:
                candidates = small_mappings(table, len(inputs), kinds, library)
            for mapping in candidates:
                placed = trial(mapping, inputs, here)
                if placed is None:
                    continue
                gap, assignment = placed
                gates_count = len(mapping["gates"])
                cost = (gap + 250 * dbu * depth(mapping, len(target["base"])) + 30 * dbu * gates_count
                        + 20 * dbu * old_loads(mapping, inputs), gates_count)
                if best is None or cost < best[0]:
                    best = (cost, inputs, mapping, assignment)
            for variant in variants:
                try:
                    mapping = map_function(table, len(inputs), variant, arguments.liberty, all_cells, cache)
                except PlanError as error:
                    say(f"  mapping with {len(variant)} kinds failed: {str(error)[-120:]}")
                    continue
                placed = trial(mapping, inputs, here)
                if placed is None:
                    continue
                gap, assignment = placed
                gates_count = len(mapping.get("gates", []))
                cost = (gap + 250 * dbu * depth(mapping, len(target["base"])) + 30 * dbu * gates_count
                        + 20 * dbu * old_loads(mapping, inputs), gates_count)
                if best is None or cost < best[0]:
                    best = (cost, inputs, mapping, assignment)
        if best is None:
            raise PlanError(f"no mapping of the new {target['cell']}/{target['pin']} finds free spares within "
                            f"{arguments.bound_um:.0f} um")
        _, inputs, mapping, assignment = best
        say(f"{target.get('label', target['cell'] + '/' + str(target['pin']))}: from {', '.join(inputs)}, "
            f"{len(mapping.get('gates', []))} gates ({', '.join(g['master'] for g in mapping.get('gates', []))})")
        net = commit(target, inputs, mapping, assignment, here)
        if target.get("pin") is None:
            new_nets[net]["value"] = target["value"]
        results.append({"cell": target["cell"], "pin": target["pin"], "label": target.get("label"), "inputs": inputs,
                        "gates": [g["master"] for g in mapping.get("gates", [])]})

    # New registers first, since their hold multiplexers have the fewest choices, then the changed
    # registers from the least setup slack at the start
    deferred = []
    for target in sorted(targets, key=lambda item: (0 if item["cell"].startswith("spare_") else 1,
                                                    slack.get(f"{item['cell']}/{item['pin']}".replace("\\", ""), 0.0))):
        try:
            solve(target)
        except PlanError as error:
            # A target that needs a condition that a later target builds waits for it: local_read[1]
            # reads ID's revision bit through the condition that local_read[0] builds
            if not str(error).startswith("no function") or "cell" not in target:
                raise
            say(f"{target['cell']}/{target['pin']}: no function yet, tried again after the others")
            deferred.append(target)
    for target in deferred:
        solve(target)

    # A gate far from the register that it drives drives it through a spare buf_2 beside the gate, since
    # the spare gates are all of unit drive; the buffers go first to the registers whose paths are left
    # with the least slack, estimated from the start's slack, the wire at about 5 ps a micron each way
    # (a unit drive at the slow corner with the edge that the long wire leaves on the next gate), and
    # 0.3 ns a gate level
    def estimate(item):
        key = f"{item['target']['cell']}/{item['target']['pin']}".replace("\\", "")
        wire = 2 * distance(position(item["spare"]), item["here"]) / dbu
        return slack.get(key, 0.0) - 0.005 * wire - 0.3 * item["levels"]

    for item in sorted(drivers_far, key=estimate):
        target, spare = item["target"], item["spare"]
        if estimate(item) >= SHORT_SLACK or distance(position(spare), item["here"]) <= FAR_LOAD:
            continue
        free = sorted((distance(position(name), position(spare)), name) for name, cell in spare_gates.items()
                      if cell["master"] == "sg13g2_buf_2" and distance(position(name), position(spare)) <= NEAR_DRIVER)
        if not free:
            say(f"no free buf_2 beside {spare} to drive {target['cell']}/{target['pin']} "
                f"(estimated slack {estimate(item):.2f} ns)")
            continue
        buffer = free[0][1]
        del spare_gates[buffer]
        before = f"eco13_net{next(counter)}"
        edits["new_nets"].append(before)
        for entry in edits["connect"]:
            if entry["cell"] == spare and entry["pin"] == item["pin"]:
                entry["net"] = before
        edits["connect"].append({"cell": buffer, "pin": "A", "net": before})
        edits["connect"].append({"cell": buffer, "pin": "X", "net": item["net"]})
        used.append({"spare": buffer, "master": "sg13g2_buf_2", "x_um": position(buffer)[0] / dbu,
                     "y_um": position(buffer)[1] / dbu, "for": f"{target['cell']}/{target['pin']}, driving it",
                     "pins": {"A": before, "X": item["net"]}})
        say(f"{buffer} (buf_2) drives {target['cell']}/{target['pin']} for {spare}, "
            f"{distance(position(spare), item['here']) / dbu:.0f} um away (estimated slack {estimate(item):.2f} ns)")
    for flop, record in flop_records.items():
        used.append({"spare": record["spare"], "master": old.cells[record["spare"]]["master"],
                     "x_um": position(record["spare"])[0] / dbu, "y_um": position(record["spare"])[1] / dbu,
                     "for": flop, "pins": {}})

    # Net count that the change touches
    touched = set(edits["new_nets"])
    for item in edits["connect"]:
        touched.add(item["net"])
        previous = old.cells[item["cell"]]["pins"].get(item["pin"])
        if previous:
            touched.add(previous)
    # The record also carries the fields of the 1.1 stage's plan that its report reads
    record = {"changes": changes, "added_registers": sorted(flop_records), "cells": [], "new_registers": {flop: {k: v for k, v in r.items()} for flop, r in flop_records.items()},
              "targets": results,
              "spares_used": used, "nets_touched": sorted(touched), "bound_um": arguments.bound_um}
    json.dump(edits, open(arguments.edits, "w"), indent=1)
    json.dump(record, open(arguments.record, "w"), indent=1)
    say(f"ECO plan: {len(changes)} changed pins, {len(flop_records)} new registers on spare flops, "
        f"{len([u for u in used if u['pins']])} spare gates, {len(edits['connect'])} pins to move, "
        f"{len(touched)} nets touched")


def output_pin(library, gate):
    return next(iter(library[gate["master"]]["outputs"]))


def gate_output_name(mapping):
    return "y"


def spare_point(old, flop_records, net):
    for record in flop_records.values():
        if record["q_net"] == net:
            cell = old.cells[record["spare"]]
            return cell["x"], cell["y"]
    return None


if __name__ == "__main__":
    main()
