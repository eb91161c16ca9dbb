# Signal wires of two databases compared by their metal
#
# openroad -python -exit scripts/wire_compare.py BEFORE.odb AFTER.odb
#
# Prints how many nets that have a wire in BEFORE have the same metal in
# AFTER. Segments are merged per layer, track and width, and vias and patches
# are counted by place, so a wire that the router only wrote in other pieces
# counts as the same.

import collections
import sys

import odb
from openroad import Design, Tech

sessions = []


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    sessions.append((tech, design))
    return design.getBlock()


def metal(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    segments = collections.defaultdict(list)
    cuts = collections.Counter()
    layer = None
    width = None
    points = []

    def add_segment():
        if len(points) != 2:
            return
        (x0, y0, end0), (x1, y1, end1) = points
        end0 = width // 2 if end0 < 0 else end0
        end1 = width // 2 if end1 < 0 else end1
        if y0 == y1:
            if x0 > x1:
                x0, x1, end0, end1 = x1, x0, end1, end0
            segments[(layer, "h", y0, width)].append((x0 - end0, x1 + end1))
        else:
            if y0 > y1:
                y0, y1, end0, end1 = y1, y0, end1, end0
            segments[(layer, "v", x0, width)].append((y0 - end0, y1 + end1))

    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            add_segment()
            points = []
            layer = decoder.getLayer().getName()
            width = decoder.getLayer().getWidth()
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            points.append((x, y, -1))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            points.append(tuple(decoder.getPoint_ext()))
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA, odb.dbWireDecoder.RECT):
            if not points:
                sys.exit(f"wire-compare: FAIL {net.getName()} has a via or patch without a point")
            if opcode == odb.dbWireDecoder.TECH_VIA:
                kind = decoder.getTechVia().getName()
            elif opcode == odb.dbWireDecoder.VIA:
                kind = decoder.getVia().getName()
            else:
                kind = "patch " + layer
            cuts[(kind, points[-1][:2])] += 1
            points = []
        elif opcode not in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                            odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            sys.exit(f"wire-compare: FAIL {net.getName()} holds wire opcode {opcode}")
        opcode = decoder.next()
    add_segment()

    merged = {}
    for key, spans in segments.items():
        spans.sort()
        joined = []
        for low, high in spans:
            if joined and low <= joined[-1][1]:
                joined[-1] = (joined[-1][0], max(joined[-1][1], high))
            else:
                joined.append((low, high))
        merged[key] = joined
    return sorted(merged.items()), sorted(cuts.items())


if len(sys.argv) != 3:
    sys.exit("wire-compare: FAIL takes BEFORE.odb AFTER.odb")
before = load(sys.argv[1])
wired = [net for net in before.getNets() if not net.isSpecial() and net.getWire() is not None]
if not wired:
    sys.exit(f"wire-compare: FAIL {sys.argv[1]} has no signal wire")
metal_before = {net.getName(): metal(net) for net in wired}

after = load(sys.argv[2])
same = 0
changed = []
for name, shapes in metal_before.items():
    net = after.findNet(name)
    if net is None or net.getWire() is None or metal(net) != shapes:
        changed.append(name)
    else:
        same += 1
for name in changed[:20]:
    print(f"wire-compare: changed {name}")
print(f"wire-compare: {len(metal_before)} wired nets in {sys.argv[1]}, {same} with the same metal "
      f"in {sys.argv[2]}, {len(changed)} changed or removed")
