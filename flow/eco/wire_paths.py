# ============================================================================
# wire_paths.py : routed wires as plain paths, and back
# ============================================================================

import sys

import odb

DECODER = odb.dbWireDecoder


def wire_paths(wire):
    """A wire's paths, each a list of steps: path, point, via and rect."""
    paths = []
    decoder = DECODER()
    decoder.begin(wire)
    while (opcode := decoder.next()) != DECODER.END_DECODE:
        if opcode == DECODER.PATH:
            paths.append([("path", decoder.getLayer().getName())])
        elif opcode == DECODER.POINT:
            paths[-1].append(("point", *decoder.getPoint()))
        elif opcode == DECODER.POINT_EXT:
            paths[-1].append(("point", *decoder.getPoint_ext()))
        elif opcode == DECODER.TECH_VIA:
            paths[-1].append(("via", decoder.getTechVia().getName()))
        elif opcode == DECODER.RECT:
            # A patch's offsets are the four data words from its opcode on.
            index = decoder.getJunctionId()
            paths[-1].append(("rect", *(wire.getData(index + offset) for offset in range(4))))
        elif opcode not in (DECODER.ITERM, DECODER.BTERM):
            sys.exit(f"wire_paths: the wire of {wire.getNet().getName()} holds opcode {opcode}")
    return paths


def encode(net, paths, kind="ROUTED"):
    tech = net.getBlock().getDb().getTech()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for path in paths:
        for step in path:
            if step[0] == "path":
                encoder.newPath(tech.findLayer(step[1]), kind)
            elif step[0] == "point":
                encoder.addPoint(*step[1:])
            elif step[0] == "via":
                encoder.addTechVia(tech.findVia(step[1]))
            elif step[0] == "rect":
                encoder.addRect(*step[1:])
    encoder.end()


def wire_boxes(wire):
    """Metal and cut rectangles of a wire, as (layer, x1, y1, x2, y2)."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = item.point.getX(), item.point.getY()
                for box in shape.getTechVia().getBoxes():
                    boxes.append((box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # The path iterator leaves out patches, which hang on the last point
    decoder = DECODER()
    decoder.begin(wire)
    x = y = 0
    while (opcode := decoder.next()) != DECODER.END_DECODE:
        if opcode == DECODER.POINT:
            x, y = decoder.getPoint()
        elif opcode == DECODER.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode == DECODER.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            boxes.append((decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2))
    return boxes
