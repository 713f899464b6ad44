# Naos-PPE antenna values of the abstract's signal pins
#
# Run by `openroad -python` after write_abstract_lef, which writes no antenna values. Without them a
# top's antenna check finds no gate behind the block's inputs and no diffusion behind its outputs,
# so a long top-level wire into the block would pass it unchecked. For each signal pin this adds,
# from the final database:
#   ANTENNAPARTIALMETALAREA  the block's own metal on the pin's net, per layer (routed wires and pin)
#   ANTENNADIFFAREA          the diffusion on that net: output drivers and antenna diodes
#   ANTENNAGATEAREA          the gate area on that net, under ANTENNAMODEL OXIDE1
# each with the standard cells' antenna values from the kit's LEF, as the database holds them.
# Environment: FLOW_DIR (final.odb), VIEWS_DIR (naos_ppe.lef, rewritten in place), VIEWS_REPORT.

import os
import re
import sys

import odb

flow_dir = os.environ["FLOW_DIR"]
abstract = os.path.join(os.environ["VIEWS_DIR"], "naos_ppe.lef")
report = os.environ["VIEWS_REPORT"]


def note(line):
    print(line)
    with open(report, "a") as stream:
        stream.write(line + "\n")


def fail(message):
    note(f"FAIL: {message}")
    sys.exit(1)


database = os.path.join(flow_dir, "final.odb")
print(f"Reading {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def net_values(bterm):
    """Metal area per layer, diffusion area and gate area on a port's net, in um2."""
    net = bterm.getNet()
    metal = {}
    gate = 0.0
    diff = 0.0
    diodes = 0
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            metal[layer] = metal.get(layer, 0.0) + box.getDX() * box.getDY() / dbu / dbu
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                layer = shape.shape.getTechLayer().getName()
                area = shape.shape.getDX() * shape.shape.getDY() / dbu / dbu
                metal[layer] = metal.get(layer, 0.0) + area
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        pin_diff = sum(area for area, _ in mterm.getDiffArea())
        diff += pin_diff
        if pin_diff and iterm.getInst().getMaster().getName() == "sg13g2_antennanp":
            diodes += 1
    return metal, gate, diff, diodes


with open(abstract) as stream:
    lines = stream.read().splitlines()

out = []
pin = None
pin_layer = None
signal_pins = 0
inputs_with_gate = []
outputs_with_diff = []
with_diodes = 0
missing = []
pending = None
for line in lines:
    match = re.match(r"^  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
        pin_layer = None
        pending = None
    if pin is not None and re.match(r"^    USE SIGNAL ;$", line):
        bterm = block.findBTerm(pin)
        if bterm is None or bterm.getNet() is None:
            fail(f"pin {pin} of the abstract has no net in {database}")
        metal, gate, diff, diodes = net_values(bterm)
        signal_pins += 1
        with_diodes += diodes > 0
        io_type = bterm.getIoType()
        if io_type == "INPUT" and gate > 0:
            inputs_with_gate.append(gate)
        if io_type == "OUTPUT" and diff > 0:
            outputs_with_diff.append(diff)
        if (io_type == "INPUT" and gate <= 0) or (io_type == "OUTPUT" and diff <= 0):
            missing.append(f"{pin} ({io_type.lower()}, gate {gate:.4f}, diffusion {diff:.4f} um2)")
        pending = (metal, gate, diff)
        out.append(line)
        continue
    # The values go after the pin's first port, whose layer names the layer of its gate and
    # diffusion areas
    layer_match = re.match(r"^      LAYER (\S+) ;$", line)
    if pending is not None and layer_match and pin_layer is None:
        pin_layer = layer_match.group(1)
    if pending is not None and re.match(r"^    END$", line):
        out.append(line)
        metal, gate, diff = pending
        for layer in sorted(metal):
            out.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;")
        if diff > 0:
            out.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {pin_layer} ;")
        if gate > 0:
            out.append("    ANTENNAMODEL OXIDE1 ;")
            out.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;")
        pending = None
        continue
    if re.match(r"^  END (\S+)$", line):
        if pending is not None:
            fail(f"pin {pin} of the abstract has no PORT")
        pin = None
    out.append(line)

with open(abstract, "w") as stream:
    stream.write("\n".join(out) + "\n")

note(f"Antenna values in naos_ppe.lef: {signal_pins} signal pins, {len(inputs_with_gate)} inputs with gate "
     f"area ({min(inputs_with_gate, default=0):.4f} to {max(inputs_with_gate, default=0):.4f} um2), "
     f"{len(outputs_with_diff)} outputs with diffusion area ({min(outputs_with_diff, default=0):.4f} to "
     f"{max(outputs_with_diff, default=0):.4f} um2), {with_diodes} pins with an antenna diode")
if not signal_pins:
    fail("the abstract has no signal pin")
if missing:
    fail(f"{len(missing)} pins have no gate behind an input or no diffusion behind an output, "
         f"first: {missing[0]}")
