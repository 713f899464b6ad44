# Layout picture of naos_ppe
#
# Run with: openroad -python -exit scripts/plot_layout.py -- DATABASE.odb OUT.png [WIDTH] [--mark REGEX]
# Draws the die, the macros and every standard cell coloured by its unit. Cells whose names match
# --mark are drawn on top as larger white squares with a black edge.

import re
import struct
import sys
import zlib

import odb

UNIT_COLOURS = {
    "port_rx": (66, 133, 244),
    "port_read": (52, 168, 83),
    "port_monitor": (255, 109, 0),
    "read_ctrl": (171, 71, 188),
    "field_extract": (0, 172, 193),
    "mac_match": (251, 188, 5),
    "csum_check": (124, 179, 66),
    "branch_unit": (234, 67, 53),
    "conn_lookup": (121, 85, 72),
    "desc_build": (255, 64, 129),
    "reg_file": (92, 107, 192),
    "axil_slave": (0, 150, 136),
    "clock_reset": (0, 0, 0),
}
OTHER = (150, 150, 150)
MACRO = (200, 200, 200)
BACKGROUND = (255, 255, 255)


def unit_of(name):
    for unit in UNIT_COLOURS:
        if re.search(rf"u_{unit}\b", name):
            return unit
    return None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--"]
    mark = None
    if "--mark" in args:
        index = args.index("--mark")
        mark = re.compile(args[index + 1])
        del args[index:index + 2]
    if len(args) not in (2, 3):
        raise SystemExit("usage: plot_layout.py DATABASE.odb OUT.png [WIDTH] [--mark REGEX]")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args[0]) is None:
        raise SystemExit(f"plot_layout: cannot read {args[0]}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    width = int(args[2]) if len(args) == 3 else 900
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    # fill a box in die coordinates
    def fill(box, colour, outline=False):
        x1 = max(0, int((box.xMin() - die.xMin()) * scale))
        x2 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y1 = max(0, int((die.yMax() - box.yMax()) * scale))
        y2 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                if outline and x1 < x < x2 and y1 < y < y2:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    # draw macros, then cells by unit
    placed = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)
            fill(inst.getBBox(), (60, 60, 60), outline=True)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        unit = unit_of(inst.getName())
        fill(inst.getBBox(), UNIT_COLOURS.get(unit, OTHER))
        placed += 1

    # mark the named cells with squares of 7 pixels
    marked = 0
    if mark:
        half = 3.5 / scale
        for inst in block.getInsts():
            if not mark.search(inst.getName()):
                continue
            box = inst.getBBox()
            centre_x, centre_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            square = odb.Rect(int(centre_x - half), int(centre_y - half), int(centre_x + half), int(centre_y + half))
            fill(square, (255, 255, 255))
            fill(square, (0, 0, 0), outline=True)
            marked += 1
        print(f"plot_layout: {marked} cells marked")
    fill(die, (0, 0, 0), outline=True)
    write_png(args[1], width, height, pixels)
    print(f"plot_layout: {placed} cells drawn into {args[1]} ({width} x {height})")


main()
