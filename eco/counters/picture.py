# Layout picture of an ECO: cells that the start database lacks in red
# Run as: openroad -python -exit eco/counters/picture.py START.odb ECO.odb IMAGE.png [X0 Y0 X1 Y1]

import struct
import sys
import zlib

import odb

WIDTH = 1500
MACRO = (70, 70, 70)
CELL = (190, 190, 190)
NEW = (215, 30, 30)
PIN = (30, 30, 215)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


start_path, eco_path, image_path = sys.argv[1:4]
start_names = {inst.getName() for inst in read(start_path).getInsts()}
block = read(eco_path)
dbu = block.getDbUnitsPerMicron()
if len(sys.argv) == 8:
    window = odb.Rect(*(round(float(value) * dbu) for value in sys.argv[4:8]))
else:
    window = block.getDieArea()
scale = WIDTH / window.dx()
height = int(window.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * WIDTH) for _ in range(height)]


def fill(box, colour, grow=0):
    if box.xMax() < window.xMin() or box.xMin() > window.xMax() or box.yMax() < window.yMin() or box.yMin() > window.yMax():
        return
    x0 = max(0, int((box.xMin() - window.xMin()) * scale) - grow)
    x1 = min(WIDTH - 1, int((box.xMax() - window.xMin()) * scale) + grow)
    y0 = max(0, int((window.yMax() - box.yMax()) * scale) - grow)
    y1 = min(height - 1, int((window.yMax() - box.yMin()) * scale) + grow)
    for row in range(y0, y1 + 1):
        pixels[row][3 * x0:3 * (x1 + 1)] = bytes(colour) * (x1 - x0 + 1)


new_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
    elif master.getType() == "CORE" and inst.isPlaced():
        new = inst.getName() not in start_names
        new_cells += new
        fill(inst.getBBox(), NEW if new else CELL)

for bterm in block.getBTerms():
    if bterm.getNet().getSigType() not in ("POWER", "GROUND"):
        fill(bterm.getBBox(), PIN, grow=1)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"picture: {image_path}, {WIDTH} x {height}, {new_cells} new cells")
