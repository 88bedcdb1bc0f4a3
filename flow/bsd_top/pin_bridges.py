# ============================================================================
# pin_bridges.py  Bridge routed wires to macro pins they stop short of
# ============================================================================

# The detailed router left a few SRAM pins on the flipped macros without
# metal: the net's wire ends in a via one track pitch beside the pin, and the
# router reports no violation. Each such wire is extended on the pin's layer
# to the pin's centre, as the neighbouring pins are reached. Anything else
# unconnected at a macro pin stops the script.

import os
import sys

import odb

MAX_GAP = 1000  # database units (1 um)
SPACING = 24   # the pin layers' minimum spacing, database units

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["BRIDGE_ODB"])
block = db.getChip().getBlock()


def pin_boxes(iterm):
    # The pins here have one rectangle each, so the placed bounding box is
    # the pin's shape.
    layers = {box.getTechLayer().getName()
              for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()}
    if len(layers) != 1:
        return None
    return [(layers.pop(), iterm.getBBox())]


def overlaps(rect, x_min, y_min, x_max, y_max):
    return (rect.xMin() <= x_max and rect.xMax() >= x_min
            and rect.yMin() <= y_max and rect.yMax() >= y_min)


# ---- wires of each net ------------------------------------------------------

def wire_segments(wire):
    # (layer, junction at start, start point, junction at end, end point, shape box)
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        start_id = path.junction_id
        start = (path.point.x(), path.point.y())
        while paths.getNextShape(shape):
            box = shape.shape
            end = (shape.point.x(), shape.point.y())
            if not box.isVia():
                segments.append((shape.layer.getName(), start_id, start,
                                 shape.junction_id, end,
                                 (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            start_id = shape.junction_id
            start = end
    return segments


layer_shapes = {}


def shapes_on(layer):
    # Every net's wires and straps on one layer, read once
    if layer not in layer_shapes:
        shapes = []
        for other in block.getNets():
            wire = other.getWire()
            if wire is not None:
                for seg in wire_segments(wire):
                    if seg[0] == layer:
                        shapes.append((other, seg[5]))
            for swire in other.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                        shapes.append((other, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        layer_shapes[layer] = shapes
    return layer_shapes[layer]


def first_blocker(own_net, layer, span):
    # Another net's wire or strap on the layer within spacing of the bridge
    for other, (x_min, y_min, x_max, y_max) in shapes_on(layer):
        if other != own_net and x_min <= span[2] and x_max >= span[0] \
                and y_min <= span[3] and y_max >= span[1]:
            return other.getName()
    return None


# ---- bridges ------------------------------------------------------------------

bridges = []
faults = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        wire = net.getWire()
        if wire is None:
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: net {net.getName()} has no wire")
            continue
        segments = wire_segments(wire)
        boxes = pin_boxes(iterm)
        if boxes is None:
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: pin on several layers")
            continue
        if any(layer == seg[0] and overlaps(rect, *seg[5])
               for layer, rect in boxes for seg in segments):
            continue

        # nearest horizontal end on the pin's layer and row
        layer, rect = boxes[0]
        centre_x = (rect.xMin() + rect.xMax()) // 2
        centre_y = (rect.yMin() + rect.yMax()) // 2
        best = None
        for seg_layer, start_id, start, end_id, end, box in segments:
            if seg_layer != layer or start[1] != centre_y or end[1] != centre_y:
                continue
            for junction, point in ((start_id, start), (end_id, end)):
                gap = abs(point[0] - centre_x)
                if best is None or gap < best[0]:
                    best = (gap, junction, point)
        if best is None or best[0] > MAX_GAP:
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: net {net.getName()} "
                          f"has no {layer} wire within {MAX_GAP} of the pin")
            continue

        half = (rect.yMax() - rect.yMin()) // 2
        span = (min(best[2][0], centre_x) - half - SPACING, centre_y - half - SPACING,
                max(best[2][0], centre_x) + half + SPACING, centre_y + half + SPACING)
        blocker = first_blocker(net, layer, span)
        if blocker:
            faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: bridge of net "
                          f"{net.getName()} would meet {blocker}")
            continue

        encoder = odb.dbWireEncoder()
        encoder.append(wire)
        encoder.newPath(best[1], "ROUTED")
        encoder.addPoint(centre_x, centre_y)
        encoder.end()
        bridges.append(f"{net.getName()}: {layer} from ({best[2][0]}, {centre_y}) "
                       f"to ({centre_x}, {centre_y}) at {inst.getName()}/{iterm.getMTerm().getName()}")

for line in bridges:
    print("bridge", line)
for line in faults:
    print("unconnected", line)
print(f"{len(bridges)} bridges, {len(faults)} macro pins left unconnected")
if faults:
    sys.exit(1)

odb.write_db(db, os.environ["BRIDGE_OUT"])
if os.environ.get("BRIDGE_DEF"):
    odb.write_def(block, os.environ["BRIDGE_DEF"])
