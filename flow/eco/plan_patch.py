#!/usr/bin/env python3
# Functional ECO plan: compare the patched synthesis with the routed database by register

import argparse
import json
import random
import re
import sys
from collections import Counter

SIGNATURE_BITS = 4096
MASK = (1 << SIGNATURE_BITS) - 1
FANOUT_LIMIT = 8
HELD_LOW = ("scan_en", "test_mode")

GENERATED = re.compile(r"(^|/)(_\d+_|net\d+|.*_tree_\d+_net|clknet.*|place\d+|rebuffer\d+|split\d+|wire\d+"
                       r"|hold\d+|max_length\d+|clkload\d+|eco_\w+|ANTENNA.*)$")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


class PatchError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Liberty functions and cell kinds

def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
        if found and cell_depth is None:
            cell = {"outputs": {}, "inputs": [], "sequential": False, "clock_gate": False}
            cells[found.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            found = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
            if text.startswith("test_cell"):
                pin_depth = depth
            elif found and pin_depth is None:
                pin = found.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["sequential"] = True
            elif text.startswith("clock_gating_integrated_cell"):
                cell["clock_gate"] = True
                cell["sequential"] = True
            elif pin is not None:
                found = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if found and found.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if found:
                    cell["outputs"][pin] = found.group(1)
        depth += text.count("{") - text.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin = pin_depth = None
        if cell_depth is not None and depth <= cell_depth:
            cell = cell_depth = None
    return cells


def compile_function(text):
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "0":
        return lambda v: 0
    if expression.strip() == "1":
        return lambda v: MASK
    code = compile(expression, "<liberty>", "eval")
    return lambda v: eval(code, {}, {"v": v}) & MASK


# Netlist graph

class Netlist:
    def __init__(self, data, library, label):
        self.label = label
        self.cells = data["cells"]
        self.masters = data["masters"]
        self.ports = data["ports"]
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = self.masters[cell["master"]]["pins"]
            for pin, net in cell["pins"].items():
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, info in self.ports.items():
            if info["net"] and info["direction"] == "INPUT":
                self.driver[info["net"]] = ("port", port)

    def kind(self, name):
        master = self.cells[name]["master"]
        info = self.library.get(master)
        if self.masters[master]["block"]:
            return "macro"
        if info is None:
            return "other"
        if info["clock_gate"]:
            return "clock_gate"
        if info["sequential"]:
            return "flop" if "RESET_B" in info["inputs"] and "CLK" in info["inputs"] else "latch"
        if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            return "tie"
        if info["outputs"]:
            return "logic"
        return "other"

    def flops(self):
        return [name for name in self.cells if self.kind(name) == "flop"]

    def clock_gates(self):
        return [name for name in self.cells if self.kind(name) == "clock_gate"]

    def fanout(self, net):
        return len(self.loads.get(net, []))


def register_aliases(netlist):
    """Names a register goes by: its instance and the nets its output reaches through buffers."""
    aliases = {}
    for name in netlist.flops():
        names = set()
        base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
        if not GENERATED.search(base):
            names.add(base)
        todo = [netlist.cells[name]["pins"].get("Q")]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if not GENERATED.search(net):
                names.add(net)
            for load, pin in netlist.loads.get(net, []):
                if re.match(r"sg13g2_(buf|dlygate)", netlist.cells[load]["master"]):
                    todo.append(netlist.cells[load]["pins"].get("X"))
        aliases[name] = names
    return aliases


def match_registers(new, old):
    new_aliases = register_aliases(new)
    old_aliases = register_aliases(old)
    index = {}
    for name, names in old_aliases.items():
        for alias in names:
            index.setdefault(alias, set()).add(name)
    matched, added = {}, []
    for name, names in new_aliases.items():
        found = set()
        for alias in names:
            found |= index.get(alias, set())
        if len(found) > 1:
            raise PatchError(f"register {name} matches {len(found)} registers of the database: {sorted(found)[:4]}")
        if found:
            matched[name] = found.pop()
        else:
            if not names:
                raise PatchError(f"register {name} has no name to match")
            added.append(name)
    taken = Counter(matched.values())
    twice = [name for name, count in taken.items() if count > 1]
    if twice:
        raise PatchError(f"database registers matched twice: {twice[:4]}")
    # Spare flops of the database have no RTL register and stay as they are
    removed = sorted(name for name in set(old_aliases) - set(taken) if not name.startswith("spare_"))
    return matched, sorted(added), removed


# Random simulation with registers, ports and macro outputs as inputs

class Simulator:
    def __init__(self, netlist, leaf_name):
        self.netlist = netlist
        self.leaf_name = leaf_name
        self.values = {}
        self.support = {}
        self.functions = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("const", 0)
        cell, pin = driver
        if cell == "port":
            if pin in HELD_LOW:
                return ("const", 0)
            return ("leaf", f"port:{pin}")
        kind = self.netlist.kind(cell)
        if kind == "tie":
            return ("const", MASK if "tiehi" in self.netlist.cells[cell]["master"] else 0)
        if kind in ("flop", "latch", "macro", "clock_gate", "other"):
            return ("leaf", self.leaf_name(cell, pin))
        return None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.library[master]["outputs"][pin])
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                kind, what = leaf
                if kind == "const":
                    self.values[top] = what
                    self.support[top] = frozenset()
                else:
                    self.values[top] = random.Random(what).getrandbits(SIGNATURE_BITS)
                    self.support[top] = frozenset([what])
                stack.pop()
                continue
            cell, pin = self.netlist.driver[top]
            inputs = self.netlist.cells[cell]["pins"]
            master = self.netlist.cells[cell]["master"]
            pending = [inputs[name] for name in self.netlist.library[master]["inputs"]
                       if name in inputs and inputs[name] not in self.values]
            if pending:
                if len(stack) > 200000:
                    raise PatchError(f"{self.netlist.label}: combinational loop at {top}")
                stack.extend(pending)
                continue
            arguments = {name: self.values[inputs[name]] if name in inputs else 0
                         for name in self.netlist.library[master]["inputs"]}
            self.values[top] = self.function(master, pin)(arguments)
            support = frozenset()
            for name in self.netlist.library[master]["inputs"]:
                if name in inputs:
                    support |= self.support[inputs[name]]
            self.support[top] = support
            stack.pop()
        return self.values[net]


# Clock gates above each register

def gate_chain(netlist, flop):
    chain = []
    net = netlist.cells[flop]["pins"].get("CLK")
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return chain
        cell, _ = driver
        kind = netlist.kind(cell)
        if kind == "clock_gate":
            chain.append(cell)
            net = netlist.cells[cell]["pins"].get("CLK")
        elif kind == "logic":
            inputs = [netlist.cells[cell]["pins"][pin] for pin in netlist.library[netlist.cells[cell]["master"]]["inputs"]
                      if pin in netlist.cells[cell]["pins"]]
            if len(inputs) != 1:
                raise PatchError(f"{netlist.label}: clock of {flop} passes {cell}, which is no buffer")
            net = inputs[0]
        else:
            raise PatchError(f"{netlist.label}: clock of {flop} passes a {kind} {cell}")
    raise PatchError(f"{netlist.label}: clock of {flop} does not end at a port")


def match_gates(new, old, matched):
    """Pair each clock gate of the new netlist with the database's by the registers it clocks."""
    votes = {}
    for flop, old_flop in matched.items():
        new_chain = gate_chain(new, flop)
        old_chain = gate_chain(old, old_flop)
        if len(new_chain) != len(old_chain):
            votes.setdefault(new_chain[0] if new_chain else None, Counter())["(depth differs)"] += 1
            continue
        for gate, old_gate in zip(new_chain, old_chain):
            votes.setdefault(gate, Counter())[old_gate] += 1
    pairs = {}
    for gate, count in votes.items():
        if gate is None:
            continue
        if len(count) != 1 or "(depth differs)" in count:
            raise PatchError(f"clock gate {gate} of the patched netlist clocks registers under different gates "
                             f"of the database: {dict(count)}")
        pairs[gate] = next(iter(count))
    return pairs


# Plan

def nearest(netlist, nets, x, y):
    def distance(net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return 1 << 60
        cell = netlist.cells[driver[0]]
        return abs(cell["x"] - x) + abs(cell["y"] - y)
    return min(nets, key=lambda net: (distance(net), net))


def plan(new, old, library):
    matched, added, removed = match_registers(new, old)
    say(f"registers: {len(matched)} matched by name, {len(added)} new, {len(removed)} only in the database")
    if removed:
        raise PatchError(f"the patch removes registers, which this stage does not do: {removed[:4]}")
    gates = match_gates(new, old, matched)
    say(f"clock gates: {len(gates)} of the patched netlist paired with the database's by their registers")
    new_gates = [gate for gate in new.clock_gates() if gate not in gates]
    if new_gates:
        raise PatchError(f"the patch adds clock gates, which this stage does not do: {new_gates[:4]}")

    def new_leaf(cell, pin):
        if new.kind(cell) == "flop":
            return f"reg:{cell}"
        if new.kind(cell) == "clock_gate":
            return f"gate:{gates.get(cell, cell)}"
        return f"pin:{cell}/{pin}"

    to_new = {old_flop: flop for flop, old_flop in matched.items()}

    def old_leaf(cell, pin):
        if old.kind(cell) == "flop":
            return f"reg:{to_new.get(cell, 'db:' + cell)}"
        if old.kind(cell) == "clock_gate":
            return f"gate:{cell}"
        return f"pin:{cell}/{pin}"

    new_sim = Simulator(new, new_leaf)
    old_sim = Simulator(old, old_leaf)

    # Compare every register's data and reset, and every gate's enable
    changes = []
    for flop, old_flop in sorted(matched.items()):
        for pin in ("D", "RESET_B"):
            new_net = new.cells[flop]["pins"].get(pin)
            old_net = old.cells[old_flop]["pins"].get(pin)
            if new_sim.value(new_net) != old_sim.value(old_net):
                changes.append({"kind": "register", "pin": pin, "new": flop, "old": old_flop, "net": new_net})
    for gate, old_gate in sorted(gates.items()):
        new_net = new.cells[gate]["pins"].get("GATE")
        old_net = old.cells[old_gate]["pins"].get("GATE")
        if new_sim.value(new_net) != old_sim.value(old_net):
            changes.append({"kind": "gate", "pin": "GATE", "new": gate, "old": old_gate, "net": new_net})
    for change in changes:
        say(f"changed: {change['kind']} {change['old']} pin {change['pin']}")
    for flop in added:
        say(f"new register: {flop}")

    # Index the database's nets by value, leaving out clock nets
    clock_nets = set()
    for flop in old.flops():
        clock_nets.add(old.cells[flop]["pins"].get("CLK"))
    index = {}
    for net, (cell, pin) in old.driver.items():
        if net in clock_nets:
            continue
        if cell != "port" and old.kind(cell) not in ("logic", "flop", "macro"):
            continue
        if cell != "port" and old.kind(cell) == "logic" and re.match(r"sg13g2_(buf_16|antenna)", old.cells[cell]["master"]):
            continue
        index.setdefault(old_sim.value(net), []).append(net)

    cells, nets, connect = [], [], []
    mapped = {}
    extra_loads = Counter()
    counter = iter(range(1, 1 << 30))

    def fresh(prefix):
        return f"eco_{prefix}{next(counter)}"

    # New registers first, so that their outputs can feed the cones
    placed_flops = {}
    for flop in added:
        master = new.cells[flop]["master"]
        if master not in SCAN_TWIN:
            raise PatchError(f"new register {flop} is a {master}, which has no scan twin")
        name = re.sub(r"\$_[A-Z0-9_]+_$", "", flop)
        output = fresh("net")
        nets.append(output)
        cells.append({"name": name, "master": SCAN_TWIN[master], "pins": {"Q": output}, "register": flop})
        mapped[new.cells[flop]["pins"]["Q"]] = output
        placed_flops[flop] = cells[-1]

    def reuse(net, value=None):
        value = new_sim.value(net) if value is None else value
        support = new_sim.support[net]
        candidates = []
        for old_net in index.get(value, []):
            old_sim.value(old_net)
            if old_sim.support[old_net] == support and old.fanout(old_net) + extra_loads[old_net] < FANOUT_LIMIT:
                candidates.append(old_net)
        return candidates

    def split(net, x, y):
        """Buffer the nearest load of a full net, and give the buffer's output to the new loads."""
        loads = [(load, pin) for load, pin in old.loads.get(net, []) if old.kind(load) in ("logic", "flop")
                 and pin not in ("CLK", "SCD", "SCE")]
        if not loads:
            raise PatchError(f"net {net} is full and has no load to move behind a buffer")
        load, pin = min(loads, key=lambda item: (abs(old.cells[item[0]]["x"] - x) + abs(old.cells[item[0]]["y"] - y),
                                                 item))
        output = fresh("net")
        nets.append(output)
        cells.append({"name": fresh("cell"), "master": "sg13g2_buf_1", "pins": {"A": net, "X": output},
                      "split": f"{load}/{pin}"})
        connect.append({"cell": load, "pin": pin, "net": output})
        say(f"net {net} has {old.fanout(net)} loads: {load}/{pin} moved behind a new buffer")
        return output

    def build(net, x, y):
        if net in mapped:
            return mapped[net]
        candidates = reuse(net)
        if candidates:
            chosen = nearest(old, candidates, x, y)
            mapped[net] = chosen
            return chosen
        inverted = reuse(net, MASK ^ new_sim.value(net))
        if inverted:
            chosen = nearest(old, inverted, x, y)
            output = fresh("net")
            nets.append(output)
            cells.append({"name": fresh("cell"), "master": "sg13g2_inv_1", "pins": {"A": chosen, "Y": output}})
            extra_loads[chosen] += 1
            mapped[net] = output
            return output
        driver = new.driver.get(net)
        leaf = new_sim.leaf(net)
        if leaf is not None and leaf[0] == "leaf":
            full = [old_net for old_net in index.get(new_sim.value(net), [])
                    if old_sim.support.get(old_net) == new_sim.support[net]]
            if full:
                output = split(nearest(old, full, x, y), x, y)
                mapped[net] = output
                return output
        if leaf is not None:
            if leaf[0] == "const":
                output = fresh("net")
                master = "sg13g2_tiehi" if leaf[1] else "sg13g2_tielo"
                cells.append({"name": fresh("tie"), "master": master,
                              "pins": {"L_HI" if leaf[1] else "L_LO": output}})
                nets.append(output)
                mapped[net] = output
                return output
            raise PatchError(f"no database net carries {leaf[1]} with room for a load (net {net})")
        cell, pin = driver
        master = new.cells[cell]["master"]
        output = fresh("net")
        record = {"name": fresh("cell"), "master": master, "pins": {pin: output}, "source": cell}
        nets.append(output)
        mapped[net] = output
        for input_pin in library[master]["inputs"]:
            source = new.cells[cell]["pins"].get(input_pin)
            if source is None:
                continue
            record["pins"][input_pin] = build(source, x, y)
        for input_pin, source in record["pins"].items():
            if input_pin != pin and not source.startswith("eco_"):
                extra_loads[source] += 1
        cells.append(record)
        return output

    def centre(old_cells):
        points = [(old.cells[c]["x"], old.cells[c]["y"]) for c in old_cells if c in old.cells]
        if not points:
            return 0, 0
        return sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points)

    # Changed cones
    for change in changes:
        x, y = centre([change["old"]])
        source = build(change["net"], x, y)
        connect.append({"cell": change["old"], "pin": change["pin"], "net": source})

    # Data, reset and clock of the new registers
    for flop, record in placed_flops.items():
        siblings = [old_flop for new_flop, old_flop in matched.items()
                    if new.cells[new_flop]["pins"].get("CLK") == new.cells[flop]["pins"].get("CLK")]
        if not siblings:
            raise PatchError(f"new register {flop} shares its clock with no register of the database")
        loads = [load for load, _ in new.loads.get(new.cells[flop]["pins"]["Q"], [])]
        x, y = centre([matched[load] for load in loads if load in matched] or siblings)
        record["x"], record["y"] = x, y
        record["pins"]["D"] = build(new.cells[flop]["pins"]["D"], x, y)
        record["pins"]["RESET_B"] = build(new.cells[flop]["pins"]["RESET_B"], x, y)
        for pin in ("D", "RESET_B"):
            if not record["pins"][pin].startswith("eco_"):
                extra_loads[record["pins"][pin]] += 1

        # Hang it on the nearest leaf of its gate with room for a load
        leaves = {}
        for sibling in siblings:
            leaf = old.cells[sibling]["pins"]["CLK"]
            leaves[leaf] = old.fanout(leaf) + extra_loads[leaf]
        open_leaves = [leaf for leaf, count in leaves.items() if count < FANOUT_LIMIT]
        if not open_leaves:
            raise PatchError(f"every leaf under the gate of {flop} has {FANOUT_LIMIT} loads")

        def leaf_distance(leaf):
            members = [c for c, _ in old.loads[leaf] if old.kind(c) == "flop"]
            lx, ly = centre(members)
            return abs(lx - x) + abs(ly - y)
        leaf = min(open_leaves, key=lambda leaf: (leaf_distance(leaf), leaf))
        record["pins"]["CLK"] = leaf
        extra_loads[leaf] += 1
        record["x"], record["y"] = centre([c for c, _ in old.loads[leaf] if old.kind(c) == "flop"])

        # Join the scan chain after a register on the same leaf whose successor is on it too
        after = None
        for member, pin in sorted(old.loads[leaf]):
            if old.kind(member) != "flop":
                continue
            q = old.cells[member]["pins"]["Q"]
            for load, load_pin in old.loads.get(q, []):
                if load_pin == "SCD" and old.kind(load) == "flop" and old.cells[load]["pins"]["CLK"] == leaf:
                    after = (member, load)
                    break
            if after:
                break
        if after is None:
            raise PatchError(f"no scan link on leaf {leaf} to insert {flop} into")
        member, successor = after
        record["pins"]["SCD"] = old.cells[member]["pins"]["Q"]
        record["pins"]["SCE"] = old.cells[successor]["pins"]["SCE"]
        extra_loads[record["pins"]["SCE"]] += 1
        connect.append({"cell": successor, "pin": "SCD", "net": record["pins"]["Q"]})
        record["scan_after"] = member
        say(f"new register {record['name']}: clock leaf {leaf} ({leaves[leaf]} loads before), "
            f"scan chain after {member}")

    # Place new cells beside what they connect to
    positions = {}
    for record in cells:
        if "x" in record:
            positions[record["name"]] = (record["x"], record["y"])
    by_net = {}
    for record in cells:
        for pin, net in record["pins"].items():
            by_net.setdefault(net, []).append(record["name"])
    for _ in range(20):
        for record in cells:
            if "register" in record:
                continue
            points = []
            for pin, net in record["pins"].items():
                if net in old.driver and old.driver[net][0] != "port":
                    cell = old.cells[old.driver[net][0]]
                    points.append((cell["x"], cell["y"]))
                for other in by_net.get(net, []):
                    if other != record["name"] and other in positions:
                        points.append(positions[other])
            for item in connect:
                if item["net"] in record["pins"].values():
                    cell = old.cells[item["cell"]]
                    points.append((cell["x"], cell["y"]))
            if points:
                positions[record["name"]] = (sum(p[0] for p in points) // len(points),
                                             sum(p[1] for p in points) // len(points))
    for record in cells:
        record["x"], record["y"] = positions.get(record["name"], (0, 0))

    # Keep targets off the macros, at the nearest cell that the new one connects to
    macros = [cell["box"] for cell in old.cells.values() if "box" in cell]
    halo = 5000
    for record in cells:
        x, y = record["x"], record["y"]
        if not any(box[0] - halo <= x <= box[2] + halo and box[1] - halo <= y <= box[3] + halo for box in macros):
            continue
        neighbours = []
        for net in record["pins"].values():
            for cell, _ in old.loads.get(net, []) + ([old.driver[net]] if net in old.driver else []):
                if cell != "port" and cell in old.cells and "box" not in old.cells[cell]:
                    neighbours.append((old.cells[cell]["x"], old.cells[cell]["y"]))
        if neighbours:
            record["x"], record["y"] = min(neighbours, key=lambda p: abs(p[0] - x) + abs(p[1] - y))
            say(f"{record['name']}: target moved off a macro to ({record['x']}, {record['y']})")

    return {"changes": changes, "added_registers": added, "cells": cells, "nets": nets, "connect": connect}


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(result, path):
    lines = ["# Generated by flow/eco/plan_patch.py from the patched synthesis and the routed database", ""]
    lines.append("set eco_new_cells {}")
    lines.append("set eco_loosened {}")
    new_nets = set(result["nets"])
    for net in result["nets"]:
        lines.append(f"set eco_net({net}) [odb::dbNet_create $block {net}]")
    lines.append("")

    def net_ref(net):
        return f"$eco_net({net})" if net in new_nets else f"[eco_find_net {tcl_name(net)}]"

    for record in result["cells"]:
        name = tcl_name(record["name"])
        lines.append(f"set inst [eco_create_cell {record['master']} {name} {record['x']} {record['y']}]")
        for pin, net in sorted(record["pins"].items()):
            lines.append(f"eco_connect $inst {pin} {net_ref(net)}")
    lines.append("")
    for item in result["connect"]:
        lines.append(f"eco_reconnect [eco_find_cell {tcl_name(item['cell'])}] {item['pin']} {net_ref(item['net'])}")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="cells of the patched synthesis (JSON)")
    parser.add_argument("--database", required=True, help="cells of the routed database (JSON)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="write the edits as a Tcl script for the database")
    parser.add_argument("--verify", action="store_true", help="require that nothing differs")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    say(f"liberty: {len(library)} cells")
    new = Netlist(json.load(open(arguments.patched)), library, "patched synthesis")
    old = Netlist(json.load(open(arguments.database)), library, "database")
    try:
        result = plan(new, old, library)
    except PatchError as error:
        say(f"ECO plan: FAIL, {error}")
        sys.exit(1)
    json.dump(result, open(arguments.out, "w"), indent=1)
    if arguments.tcl:
        write_tcl(result, arguments.tcl)
    count = len(result["changes"]) + len(result["added_registers"])
    if arguments.verify:
        if count:
            say(f"ECO verify: FAIL, {count} registers or gates still differ from the patched synthesis")
            sys.exit(1)
        say("ECO verify: every register and clock gate matches the patched synthesis")
        return
    say(f"ECO plan: {len(result['changes'])} changed points, {len(result['added_registers'])} new registers, "
        f"{len(result['cells'])} new cells, {len(result['connect'])} pins to reconnect")


if __name__ == "__main__":
    main()
