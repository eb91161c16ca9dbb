# Close-ups of two GDS files side by side, at the trunk's top end and at one
# supply via stack, with M3 to M5 and their vias
# Run as: $PYTHON_EXE scripts/kit_rules_picture.py BEFORE.gds AFTER.gds IMAGE.png

import struct
import sys
import zlib

import klayout.db as db

PIXELS_PER_UM = 900
WINDOWS = [(141.05, 33.30, 141.45, 33.64), (141.70, 93.00, 142.04, 93.30)]
LAYERS = [  # GDS layer, colour, opacity
    (30, (60, 110, 220), 0.55), (40, (40, 170, 70), 0.55), (50, (220, 60, 60), 0.45),
    (25, (20, 20, 20), 0.9), (35, (20, 20, 20), 0.9), (45, (20, 20, 20), 0.9),
]
GAP = 12

before_path, after_path, image_path = sys.argv[1:4]
panels = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    row = []
    for left, bottom, right, top_y in WINDOWS:
        width = int((right - left) * PIXELS_PER_UM)
        height = int((top_y - bottom) * PIXELS_PER_UM)
        pixels = [[[255.0, 255.0, 255.0] for _ in range(width)] for _ in range(height)]
        window = db.DBox(left, bottom, right, top_y).to_itype(layout.dbu)
        for number, colour, opacity in LAYERS:
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
            for box in region.merged().decompose_trapezoids_to_region().each():
                box = box.bbox().to_dtype(layout.dbu)
                x0 = int((box.left - left) * PIXELS_PER_UM)
                x1 = int((box.right - left) * PIXELS_PER_UM)
                y0 = int((top_y - box.top) * PIXELS_PER_UM)
                y1 = int((top_y - box.bottom) * PIXELS_PER_UM)
                for y in range(max(y0, 0), min(y1, height)):
                    line = pixels[y]
                    for x in range(max(x0, 0), min(x1, width)):
                        line[x] = [line[x][k] * (1 - opacity) + colour[k] * opacity for k in range(3)]
        row.append(pixels)
    panels.append(row)

# Before on the left, after on the right, one window a row, each padded to
# the widest window
panel_width = max(len(panel[0]) for row in panels for panel in row)
width = 2 * panel_width + GAP
rows = []
for window in range(len(WINDOWS)):
    if rows:
        rows.append(bytearray(b"\x80\x80\x80" * width))
    for y in range(len(panels[0][window])):
        line = bytearray()
        for side, row in enumerate(panels):
            if side:
                line += b"\x80\x80\x80" * GAP
            pixels = row[window][y]
            line += bytes(int(value) for pixel in pixels for value in pixel)
            line += b"\xff\xff\xff" * (panel_width - len(pixels))
        rows.append(line)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in rows)
with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
