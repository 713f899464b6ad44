# Base-layer fingerprint of a routed database: every cell's master, place and orientation

import hashlib
import sys

from openroad import Design, Tech

source, target = sys.argv[-2:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

lines = []
fill = hashlib.sha256()
fill_count = 0
for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
    master = inst.getMaster()
    x, y = inst.getLocation()
    line = f"{inst.getName()}\t{master.getName()}\t{x}\t{y}\t{inst.getOrient()}"
    # Fill and tap cells go into one digest, to keep the record small
    if master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        fill.update((line + "\n").encode())
        fill_count += 1
    else:
        lines.append(line)
with open(target, "w") as stream:
    stream.write(f"# fill\t{fill_count}\t{fill.hexdigest()}\n")
    stream.write("\n".join(lines) + "\n")
print(f"fingerprint: {len(lines)} cells and {fill_count} fill cells written to {target}")
