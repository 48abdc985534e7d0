# Shapes of a routed wire, for the ECO route

import hashlib

import odb


def wire_shapes(net):
    """Every shape of a net's wire, with its layer or via and its box."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, tuple(shape.getViaXY()), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            else:
                shapes.append(("wire", shape.getTechLayer(), None, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def digest(shapes):
    text = "\n".join(f"{kind} {item.getName()} {point} {box}" for kind, item, point, box in shapes)
    return hashlib.sha256(text.encode()).hexdigest()
