# Bad-input test of the floorplan check
#
# Run with: openroad -python -exit scripts/check_floorplan_selftest.py -- START.odb PLACED.odb OUT_FOLDER
# Writes a copy of PLACED with a port 1 ring SRAM turned to R0, one MII pin moved
# to the east edge, one scan chain cut, one unused spare gate input tied high,
# one spare gate taken into use (its output on a net) with its inputs left on
# their ties, and one spare flop taken into use (its D on a logic net) with its
# reset left tied off, and requires the floorplan check to fail on each of
# those six faults.

import os
import subprocess
import sys

import odb

args = [arg for arg in sys.argv[1:] if arg != "--"]
if len(args) != 3:
    raise SystemExit("usage: check_floorplan_selftest.py START.odb PLACED.odb OUT_FOLDER")
start, placed, folder = args
os.makedirs(folder, exist_ok=True)
bad = os.path.join(folder, "bad_floorplan.odb")

# Read the good database
db = odb.dbDatabase.create()
if odb.read_db(db, placed) is None:
    raise SystemExit(f"selftest: cannot read {placed}")
block = db.getChip().getBlock()

# Turn a port 1 ring SRAM the wrong way
turned = None
for inst in block.getInsts():
    if inst.getMaster().isBlock() and "g_port\\[1\\].u_ring_ram" in inst.getName():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setPlacementStatus("FIRM")
        turned = inst.getName()
        break

# Move mii2_rx_dv to the east edge
die = block.getDieArea()
moved = block.findBTerm("mii2_rx_dv")
for pin in moved.getBPins():
    boxes = list(pin.getBoxes())
    layer = boxes[0].getTechLayer()
    width = boxes[0].xMax() - boxes[0].xMin()
    height = boxes[0].yMax() - boxes[0].yMin()
    odb.dbBox.destroy(boxes[0])
    odb.dbBox_create(pin, layer, die.xMax() - width, die.yMin() + die.dy() // 2, die.xMax(), die.yMin() + die.dy() // 2 + height)

# Cut chain 7 at its input
cut = block.findBTerm("scan_in[7]")
cut.getNet().getITerms()
for iterm in list(cut.getNet().getITerms()):
    iterm.disconnect()

# Tie a spare gate's input high
spare = next(inst for inst in block.getInsts()
             if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("sg13g2_nand2"))
high = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_tiehi")
spare.setDoNotTouch(False)
spare.findITerm("A").disconnect()
spare.findITerm("A").connect(high.findITerm("L_HI").getNet())
spare.setDoNotTouch(True)

# Take a second spare gate into use without moving its inputs off their ties
taken = next(inst for inst in block.getInsts()
             if inst.getName().startswith("spare_") and inst.getName() != spare.getName()
             and inst.getMaster().getName().startswith("sg13g2_nand2"))
taken.setDoNotTouch(False)
taken_out = odb.dbNet_create(block, "selftest_taken_out")
taken.findITerm("Y").connect(taken_out)
taken.setDoNotTouch(True)

# Take a spare flop into use with its reset still tied off: its D goes to a logic net
flop = next(inst for inst in block.getInsts()
            if inst.getName().startswith("spare_") and inst.getMaster().getName() == "sg13g2_sdfrbpq_1")
logic_net = next(iterm.getNet() for inst in block.getInsts()
                 if not inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("sg13g2_nand2")
                 for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None)
flop.setDoNotTouch(False)
flop.findITerm("D").disconnect()
flop.findITerm("D").connect(logic_net)
flop.setDoNotTouch(True)

odb.write_db(db, bad)
print(f"selftest: wrote {bad} ({turned} turned to R0, mii2_rx_dv moved east, scan_in[7] cut, "
      f"{spare.getName()} tied high, {taken.getName()} in use on its ties, "
      f"{flop.getName()} in use with its reset tied off)")

# Run the check on the bad copy
command = ["openroad", "-python", "-exit", "scripts/check_floorplan.py", "--", start, bad]
result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr
expected = ["is R0, MX expected", "every signal pin on its edge (1 wrong)", "scan_in[7] drives one scan input",
            "every unused spare gate input is tied low (1 not",
            "every input of a spare gate in use is on a signal net (1 not",
            "every spare flop in use has its reset on a reset net (1 not"]
missing = [text for text in expected if f"FAIL: " not in output or text not in output]
for line in output.splitlines():
    if "FAIL" in line:
        print(f"  seen: {line.strip()}")
if result.returncode == 0:
    print("selftest: FAIL, the check passed a bad floorplan")
    sys.exit(1)
if missing:
    print(f"selftest: FAIL, the check missed {missing}")
    sys.exit(1)
print("selftest: PASS, the check failed on each planted fault")
