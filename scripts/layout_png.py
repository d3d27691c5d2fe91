import struct
import sys
import zlib

import odb

SCALE = 3                              # pixels per micron
COLOURS = [                            # flops by the unit whose name they carry
    ("u_core.u_hash.g_lane[0]", (40, 90, 200)),
    ("u_core.u_hash.g_lane[1]", (30, 150, 70)),
    ("u_core.u_hash.g_lane[2]", (150, 190, 40)),
    ("u_core.u_hash", (120, 120, 220)),
    ("u_core.u_loader", (0, 150, 150)),
    ("u_core.u_assembler", (170, 110, 0)),
    ("u_core.u_axi", (150, 40, 150)),
    ("u_core.u_job_ctrl", (200, 60, 60)),
    ("u_regs", (230, 140, 0)),
    ("u_fence_tracker", (120, 60, 20)),
]
OTHER = (185, 185, 185)
MACRO = (90, 90, 90)
PIN = (220, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/layout_png.py PLACED.odb OUT.png")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron() / SCALE
    die = block.getDieArea()
    width, height = int(die.dx() / unit) + 1, int(die.dy() / unit) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour, outline=False):
        x0, y0 = int(box.xMin() / unit), int(box.yMin() / unit)
        x1, y1 = max(x0, int(box.xMax() / unit) - 1), max(y0, int(box.yMax() / unit) - 1)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif master.getName().startswith(("SDF", "DLL")):
            flops.append(inst)
        elif not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            fill(inst.getBBox(), OTHER)
    for inst in flops:
        name = inst.getName().replace("\\", "")
        colour = next((c for prefix, c in COLOURS if name.startswith(prefix)), (60, 60, 60))
        fill(inst.getBBox(), colour)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(box, PIN)
    fill(block.getCoreArea(), (0, 0, 0), outline=True)
    write_png(sys.argv[2], width, height, pixels)


main()
