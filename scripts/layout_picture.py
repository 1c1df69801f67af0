# ============================================================================
# layout_picture.py
# PNG of placed cells coloured by unit
# ============================================================================
#
# Run as: openroad -python -exit scripts/layout_picture.py DB.odb OUT.png [WIDTH] [ECO_PREFIX]
#
# With ECO_PREFIX, the cells of that prefix are drawn over the rest as
# squares: spare and tie cells in black, the others in red.

import struct
import sys
import zlib

import odb

UNIT_COLOURS = [
    ("u_detector",  (200, 40, 40)),
    ("u_fir0",      (40, 110, 210)),
    ("u_fir1",      (90, 160, 240)),
    ("u_adapt",     (240, 150, 30)),
    ("u_phase",     (150, 60, 190)),
    ("u_coef",      (20, 160, 160)),
    ("u_history",   (60, 170, 60)),
    ("u_align",     (230, 200, 40)),
    ("u_gain",      (180, 120, 80)),
    ("u_regs",      (120, 120, 120)),
    ("u_sample_in", (240, 110, 170)),
]
OTHER      = (190, 190, 190)
SPARE      = (0, 0, 0)
CHANGED    = (230, 0, 0)
MACRO      = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def unit_colour(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))

# Macros first, cells on top
instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for inst in instances:
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    box = inst.getBBox()
    colour = MACRO if master.isBlock() else unit_colour(inst.getName())
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        start = (y * width + max(0, x0)) * 3
        stop = (y * width + min(width, x1)) * 3
        pixels[start:stop] = bytes(colour) * ((stop - start) // 3)

def square(x, y, size, colour):
    for row in range(max(0, y - size // 2), min(height, y + size // 2 + 1)):
        for column in range(max(0, x - size // 2), min(width, x + size // 2 + 1)):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)


# ECO cells on top of everything, the changed ones last
if len(sys.argv) > 4:
    prefix = sys.argv[4]
    marked = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if not marked:
        print(f"layout_picture: no cell named {prefix}*")
        sys.exit(1)
    marked.sort(key=lambda inst: not inst.getName().startswith((prefix + "spare", prefix + "released")))
    for inst in marked:
        box = inst.getBBox()
        x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
        y = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)
        spare = inst.getName().startswith((prefix + "spare", prefix + "released"))
        square(x, y, 3 if spare else 7, SPARE if spare else CHANGED)

write_png(sys.argv[2], width, height, pixels)
print(f"wrote {sys.argv[2]} ({width} x {height})")
