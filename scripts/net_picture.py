# Close-up of one net's wires in two databases side by side, M1 to M5 and vias
# Run as: openroad -python -exit scripts/net_picture.py BEFORE.odb AFTER.odb NET X0 Y0 X1 Y1 IMAGE.png
# (window in um)

import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 600
COLOURS = {
    "M1": ((150, 150, 150), 0.5), "M2": ((230, 160, 40), 0.5), "M3": ((60, 110, 220), 0.55),
    "M4": ((40, 170, 70), 0.55), "M5": ((220, 60, 60), 0.45),
    "V1": ((20, 20, 20), 0.9), "V2": ((20, 20, 20), 0.9), "V3": ((20, 20, 20), 0.9), "V4": ((20, 20, 20), 0.9),
}
GAP = 12


def net_shapes(path, net_name):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    net = block.findNet(net_name)
    if net is None or net.getWire() is None:
        sys.exit(f"net_picture: {net_name} has no wire in {path}")
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    width = 0
    last = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif operation == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if operation == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()[:3]
            point = (x, y, extension)
            if last is not None:
                (x0, y0, e0), (x1, y1, e1) = sorted([last, point])
                half = width // 2
                if y0 == y1:
                    shapes.append((layer.getName(), x0 - e0, y0 - half, x1 + e1, y1 + half))
                else:
                    shapes.append((layer.getName(), x0 - half, y0 - e0, x1 + half, y1 + e1))
            last = point
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = last[:2]
            for box in via.getBoxes():
                shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                               x + box.xMax(), y + box.yMax()))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            width = layer.getWidth()
            last = (x, y, width // 2)
        elif operation == odb.dbWireDecoder.RECT:
            x, y = last[:2]
            left, bottom, right, top = (net.getWire().getData(decoder.getJunctionId() + i) for i in range(4))
            shapes.append((layer.getName(), x + left, y + bottom, x + right, y + top))
    return shapes, block.getDbUnitsPerMicron()


def panel(shapes, units, window):
    left, bottom, right, top = window
    width = int((right - left) * PIXELS_PER_UM)
    height = int((top - bottom) * PIXELS_PER_UM)
    pixels = [[[255.0, 255.0, 255.0] for _ in range(width)] for _ in range(height)]
    order = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]
    for name in order:
        if name not in COLOURS:
            continue
        colour, opacity = COLOURS[name]
        for layer, x0, y0, x1, y1 in shapes:
            if layer != name:
                continue
            columns = range(max(int((x0 / units - left) * PIXELS_PER_UM), 0), min(int((x1 / units - left) * PIXELS_PER_UM), width))
            for row in range(max(int((top - y1 / units) * PIXELS_PER_UM), 0), min(int((top - y0 / units) * PIXELS_PER_UM), height)):
                line = pixels[row]
                for column in columns:
                    line[column] = [line[column][k] * (1 - opacity) + colour[k] * opacity for k in range(3)]
    return pixels


def write_png(path, rows):
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


before_path, after_path, net_name = sys.argv[1:4]
window = tuple(float(value) for value in sys.argv[4:8])
image_path = sys.argv[8]

panels = []
for path in (before_path, after_path):
    shapes, units = net_shapes(path, net_name)
    panels.append(panel(shapes, units, window))

# Before on the left, after on the right
rows = []
for y in range(len(panels[0])):
    line = bytearray()
    for side, pixels in enumerate(panels):
        if side:
            line += b"\x80\x80\x80" * GAP
        for red, green, blue in pixels[y]:
            line += bytes((int(red), int(green), int(blue)))
    rows.append(line)
write_png(image_path, rows)
print(f"net_picture: {net_name} in {window} written to {image_path}")
