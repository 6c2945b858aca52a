# ============================================================================
# notches.py : fill the gaps between shapes of one net on one layer
# ============================================================================
#
# openroad -python -exit flow/notches.py   (ODB = database, changed in place;
#                                          REPORT = list of the gaps filled)
# python3 flow/notches.py --shapes FILE --spacing UM
#     lists the gaps among the rectangles of FILE (lines "layer x0 y0 x1 y1"
#     in um, all of one net), as the case in tests/cases/notch_gap does
#
# Two shapes of one net on one layer whose facing edges stand closer than
# the layer's minimum spacing leave a notch, which the kit's rules forbid
# (M5.b: Metal5 space or notch 0.21 um). The detailed router's own check
# passes them: in run n19d the stage's last reroute of an open trunk net
# left a TopVia1 pad 0.01 um below the Metal5 wire that leaves it
# (clk_trunk_4_9_net at 2,165.2 / 1,472.0 um), and sign-off's drc and
# routing checks failed on it. Each such gap that the net's other shapes
# on the layer leave partly open gets a patch of the net's metal over the whole gap, so the
# two shapes and the patch merge into one. The gap lies between shapes of
# the same net, so no other net's metal can come nearer than it was.

import os
import sys


def shapes_of(wire):
    """Every rectangle of a wire, by layer: segments, patches and the
    boxes of each via on its metal layers."""
    import odb
    rects = {}
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = part.point.getX(), part.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        rects.setdefault(layer.getName(), []).append(
                            (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                layer = shape.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    rects.setdefault(layer.getName(), []).append(
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return rects


def gaps(rects, spacing):
    """Gaps narrower than the spacing between facing edges of two
    rectangles that neither overlap nor touch, with no single rectangle
    of the list covering the gap."""
    found = set()
    order = sorted(rects)
    for i, a in enumerate(order):
        for b in order[i + 1:]:
            if b[0] > a[2] + spacing:
                break
            # facing in y (a below or above b), overlapping in x
            x0, x1 = max(a[0], b[0]), min(a[2], b[2])
            y0, y1 = max(a[1], b[1]), min(a[3], b[3])
            if x1 > x0 and y0 > y1 and y0 - y1 < spacing:
                gap = (x0, y1, x1, y0)
            elif y1 > y0 and x0 > x1 and x0 - x1 < spacing:
                gap = (x1, y0, x0, y1)
            else:
                continue
            if covered(gap, rects):
                continue
            found.add(gap)
    return sorted(found)


def covered(gap, rects):
    """Whether the union of the rectangles covers the gap."""
    parts = [(max(r[0], gap[0]), max(r[1], gap[1]), min(r[2], gap[2]), min(r[3], gap[3])) for r in rects]
    parts = [p for p in parts if p[2] > p[0] and p[3] > p[1]]
    xs = sorted({gap[0], gap[2], *[p[0] for p in parts], *[p[2] for p in parts]})
    ys = sorted({gap[1], gap[3], *[p[1] for p in parts], *[p[3] for p in parts]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(p[0] <= x0 and p[2] >= x1 and p[1] <= y0 and p[3] >= y1 for p in parts):
                return False
    return True


def patch(block, net, layer, gap):
    """Append the gap as a patch of the net's metal (a RECT on a one-point
    path, as the detailed router writes its own patches)."""
    import odb
    extra = odb.dbWire_create(block)
    encoder = odb.dbWireEncoder()
    encoder.begin(extra)
    x = (gap[0] + gap[2]) // 2
    y = (gap[1] + gap[3]) // 2
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(gap[0] - x, gap[1] - y, gap[2] - x, gap[3] - y)
    encoder.end()
    net.getWire().append(extra)
    odb.dbWire_destroy(extra)


def shapes_file(path, spacing):
    """The gaps among the rectangles of a file, printed as the report
    prints them."""
    rects = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                print(f"notches: FAIL (line not understood: {line.strip()})")
                sys.exit(1)
            rects.setdefault(fields[0], []).append(tuple(round(float(v) * 1000) for v in fields[1:]))
    for name in sorted(rects):
        for gap in gaps(rects[name], round(spacing * 1000)):
            print(f"{name} " + " ".join(f"{v / 1000:.3f}" for v in gap))


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--shapes" and sys.argv[3] == "--spacing":
        shapes_file(sys.argv[2], float(sys.argv[4]))
        return
    from openroad import Design, Tech
    for name in ("ODB", "REPORT"):
        if name not in os.environ:
            print(f"notches: FAIL ({name} is not given)")
            sys.exit(1)
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["ODB"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    layers = {layer.getName(): layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    filled = []
    nets = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        nets += 1
        for name, rects in shapes_of(wire).items():
            for gap in gaps(rects, layers[name].getSpacing()):
                filled.append((net, name, gap))
    with open(os.environ["REPORT"], "w") as report:
        for net, name, gap in filled:
            report.write(f"{net.getName()} {name} "
                         + " ".join(f"{v / dbu:.3f}" for v in gap) + "\n")
    for net, name, gap in filled:
        patch(block, net, layers[name], gap)
    if filled:
        design.writeDb(os.environ["ODB"])
    print(f"notches: {nets} routed nets read, {len(filled)} gaps filled")
    for net, name, gap in filled:
        print(f"notches: {net.getName()} on {name} at "
              + " ".join(f"{v / dbu:.3f}" for v in gap) + " um")


main()
