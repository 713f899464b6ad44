# Copy of a database with one logic cell mirrored, to show that the start check refuses it

import sys

from openroad import Design, Tech

source, target = sys.argv[-2:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
inst = next(inst for inst in sorted(block.getInsts(), key=lambda item: item.getName())
            if not inst.getMaster().isFiller() and inst.getName().startswith("u_desc_build/"))
before = inst.getOrient()
inst.setOrient("MY" if before == "R0" else "R0" if before == "MY" else "MX" if before == "R180" else "R180")
design.writeDb(target)
print(f"flipped {inst.getName()} from {before} to {inst.getOrient()} in {target}")
