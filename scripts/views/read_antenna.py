# Naos-PPE read-back of the abstract's antenna values
#
# Run by `openroad -python`. Reads the kit's technology LEF and the abstract into an empty database, as
# a top's flow would, and requires a gate area on every signal input and a diffusion area on every
# signal output of macro naos_ppe, as OpenROAD's antenna checker reads them.
# Environment: STREAM_TECH_LEF, VIEWS_DIR (naos_ppe.lef, or VIEWS_LEF), VIEWS_REPORT.

import os
import sys

import odb

abstract = os.environ.get("VIEWS_LEF") or os.path.join(os.environ["VIEWS_DIR"], "naos_ppe.lef")
report = os.environ["VIEWS_REPORT"]


def note(line):
    print(line)
    with open(report, "a") as stream:
        stream.write(line + "\n")


def fail(message):
    note(f"FAIL: {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_lef(db, os.environ["STREAM_TECH_LEF"])
if db.getTech() is None or db.getTech().findLayer("Metal3") is None:
    fail(f"{os.environ['STREAM_TECH_LEF']} could not be read")
print(f"Reading {abstract}")
odb.read_lef(db, abstract)
master = db.findMaster("naos_ppe")
if master is None:
    fail(f"{abstract} has no macro naos_ppe")

counts = {"INPUT": 0, "OUTPUT": 0}
bare = []
for mterm in master.getMTerms():
    if mterm.getSigType() != "SIGNAL":
        continue
    io_type = mterm.getIoType()
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    diff = sum(area for area, _ in mterm.getDiffArea())
    if io_type in counts:
        counts[io_type] += 1
    if (io_type == "INPUT" and gate <= 0) or (io_type == "OUTPUT" and diff <= 0) \
            or io_type not in counts:
        bare.append(f"{mterm.getName()} ({io_type.lower()})")

note(f"Antenna read-back {os.path.basename(abstract)}: {counts['INPUT']} signal inputs and "
     f"{counts['OUTPUT']} signal outputs, {len(bare)} without a gate or diffusion area")
if not counts["INPUT"] or not counts["OUTPUT"]:
    fail(f"{abstract} has no signal inputs or no signal outputs")
if bare:
    fail(f"{len(bare)} signal pins of {abstract} have no gate area (inputs) or no diffusion area "
         f"(outputs), first: {bare[0]}")
