#!/usr/bin/env python3
# Compare the ECO database with the patched synthesis, register by register

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import plan_patch as base  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--plan", required=True, help="the stage's record, naming the spare flop of each new register")
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()

    library = base.read_liberty(arguments.liberty)
    new = base.Netlist(json.load(open(arguments.patched)), library, "patched synthesis")
    old = base.Netlist(json.load(open(arguments.database)), library, "ECO database")
    plan = json.load(open(arguments.plan))
    try:
        matched, added, removed = base.match_registers(new, old)
        spares = {flop: record["spare"] for flop, record in plan["new_registers"].items()}
        missing = [flop for flop in added if flop not in spares]
        if missing:
            raise base.PatchError(f"registers of the patched synthesis without a flop: {missing[:4]}")
        if removed:
            raise base.PatchError(f"registers of the database without one in the patched synthesis: {removed[:4]}")
        gates = base.match_gates(new, old, matched)
    except base.PatchError as error:
        print(f"ECO verify: FAIL, {error}")
        sys.exit(1)
    to_new = {old_flop: flop for flop, old_flop in matched.items()}
    to_new.update({spare: flop for flop, spare in spares.items()})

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
    differ = []

    # Registers that kept their flop, and clock gates
    for flop, old_flop in sorted(matched.items()):
        for pin in ("D", "RESET_B"):
            if new_sim.value(new.cells[flop]["pins"].get(pin)) != old_sim.value(old.cells[old_flop]["pins"].get(pin)):
                differ.append(f"{old_flop} pin {pin}")
    for gate, old_gate in sorted(gates.items()):
        if new_sim.value(new.cells[gate]["pins"]["GATE"]) != old_sim.value(old.cells[old_gate]["pins"]["GATE"]):
            differ.append(f"clock gate {old_gate}")

    # New registers on spare flops: the next state under the gates that the spare lacks
    for flop, spare in sorted(spares.items()):
        wanted = base.gate_chain(new, flop)
        chain = base.gate_chain(old, spare)
        mapped = [gates.get(gate) for gate in wanted]
        if None in mapped or mapped[len(mapped) - len(chain):] != chain:
            differ.append(f"{spare} is not under the gates of {flop}")
            continue
        enable = base.MASK
        for gate in mapped[:len(mapped) - len(chain)]:
            enable &= old_sim.value(old.cells[gate]["pins"]["GATE"])
        own = random.Random(f"reg:{flop}").getrandbits(base.SIGNATURE_BITS)
        data = new_sim.value(new.cells[flop]["pins"]["D"])
        if old_sim.value(old.cells[spare]["pins"]["D"]) != (enable & data) | (~enable & base.MASK & own):
            differ.append(f"{spare} pin D, for {flop}")
        if old_sim.value(old.cells[spare]["pins"]["RESET_B"]) != new_sim.value(new.cells[flop]["pins"]["RESET_B"]):
            differ.append(f"{spare} pin RESET_B, for {flop}")

    print(f"ECO verify: {len(matched)} registers, {len(spares)} new registers on spare flops and {len(gates)} clock "
          f"gates compared")
    if differ:
        for line in differ[:20]:
            print(f"  differs: {line}")
        print(f"ECO verify: FAIL, {len(differ)} registers or gates differ from the patched synthesis")
        sys.exit(1)
    print("ECO verify: every register and clock gate matches the patched synthesis")


if __name__ == "__main__":
    main()
