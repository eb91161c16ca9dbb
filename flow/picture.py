# Layout picture: macros, cells coloured by unit, region outlines, pins
# Run as: openroad -python -exit flow/picture.py DATABASE IMAGE.png

import struct
import sys
import zlib

import odb

WIDTH = 1500
COLOURS = {
    "macro": (70, 70, 70), "other": (175, 175, 175), "pin": (215, 30, 30),
    "capture": (220, 120, 0), "fifo": (240, 200, 60), "core": (40, 110, 200),
    "u_lane0": (235, 150, 40), "u_lane1": (245, 195, 70), "u_lane2": (235, 150, 40),
    "u_lane3": (245, 195, 70), "u_decoder": (150, 200, 60), "u_ahb_regs": (110, 160, 110),
    "u_tag_table": (60, 120, 210), "u_order_engine": (150, 90, 200),
    "u_meta_store": (200, 120, 200), "u_line_buffer": (60, 190, 190),
    "u_rsp_out": (40, 150, 70),
}

database_path, image_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * WIDTH) for _ in range(height)]


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y0 = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale) + grow)
    for row in range(y0, y1 + 1):
        pixels[row][3 * x0:3 * (x1 + 1)] = bytes(colour) * (x1 - x0 + 1)


# Units
# Flat synthesis keeps the unit in register names only, so each other cell
# takes the unit that most of its neighbours on small nets have.
unit_of = {}
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and inst.isPlaced()]
for inst in cells:
    prefix = inst.getName().split(".")[0]
    if prefix in COLOURS:
        unit_of[inst.getName()] = prefix
small_nets = [[iterm.getInst().getName() for iterm in net.getITerms()]
              for net in block.getNets()
              if net.getSigType() == "SIGNAL" and 1 < len(net.getITerms()) <= 16]
for _ in range(4):
    votes = {}
    for names in small_nets:
        units = [unit_of[name] for name in names if name in unit_of]
        for name in names:
            if name not in unit_of:
                for unit in units:
                    count = votes.setdefault(name, {})
                    count[unit] = count.get(unit, 0) + 1
    if not votes:
        break
    for name, count in votes.items():
        unit_of[name] = max(count, key=count.get)

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), COLOURS["macro"])
for inst in cells:
    fill(inst.getBBox(), COLOURS[unit_of.get(inst.getName(), "other")])

for region in block.getRegions():
    kind = region.getName().rstrip("0123456789")
    for box in region.getBoundaries():
        for edge in (odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin()),
                     odb.Rect(box.xMin(), box.yMax(), box.xMax(), box.yMax()),
                     odb.Rect(box.xMin(), box.yMin(), box.xMin(), box.yMax()),
                     odb.Rect(box.xMax(), box.yMin(), box.xMax(), box.yMax())):
            fill(edge, tuple(value // 2 for value in COLOURS[kind]))

for bterm in block.getBTerms():
    if bterm.getNet().getSigType() not in ("POWER", "GROUND"):
        fill(bterm.getBBox(), COLOURS["pin"], grow=1)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"picture: {image_path}, {WIDTH} x {height}")
