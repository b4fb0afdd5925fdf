import odb

# OPCODES OF THE ODB WIRE ENCODING
PATH, SHORT, JUNCTION, RULE = 0, 1, 2, 3
X, Y, COLINEAR, VIA, TECH_VIA = 4, 5, 6, 7, 8
ITERM, BTERM, OPERAND, PROPERTY = 9, 10, 11, 12
VWIRE, RECT, NOP, COLOR, VIA_COLOR = 13, 14, 15, 16, 17
OPCODE_MASK = 0x1F
EXTENSION = 0x80            # on points
EXIT_TOP = 0x80             # on vias
BLOCK_RULE = 0x80           # on rules
WIRE_TYPES = {0x00: "NONE", 0x20: "COVER", 0x40: "FIXED", 0x60: "ROUTED", 0x80: "NOSHIELD"}


class WireError(Exception):
    pass


def raw_wire(wire):
    count = wire.length()
    return [wire.getOpcode(i) for i in range(count)], [wire.getData(i) for i in range(count)]


def path_layer(block, ops, data, index):
    """Layer of the path at index, from its start or from the last via before it."""
    tech = block.getDataBase().getTech()
    while index >= 0:
        op = ops[index] & OPCODE_MASK
        if op in (PATH, SHORT, VWIRE):
            return tech_layer(tech, data[index])
        if op in (VIA, TECH_VIA):
            via = odb.dbVia_getVia(block, data[index]) if op == VIA else odb.dbTechVia_getTechVia(tech, data[index])
            return via.getTopLayer() if ops[index] & EXIT_TOP else via.getBottomLayer()
        if op == JUNCTION:
            index = data[index]
            continue
        index -= 1
    raise WireError("wire path without a layer")


def tech_layer(tech, layer_id):
    for layer in tech.getLayers():
        if layer.getId() == layer_id:
            return layer
    raise WireError(f"no layer with id {layer_id}")


def wire_shapes(wire):
    """Shapes of a wire in the order of odb's wire shape iterator.

    Each entry is ("segment", layer, rect), ("rect", layer, rect) or
    ("via", via, (x, y)). Segment rectangles come from odb itself, so widths and
    end extensions follow the installed database.
    """
    block = wire.getBlock()
    ops, data = raw_wire(wire)
    shape = odb.dbShape()
    shapes = []
    points = 0
    previous = (0, 0)
    previous_extension = False
    index = 0
    while index < len(ops):
        op = ops[index] & OPCODE_MASK
        if op in (PATH, SHORT, VWIRE):
            points = 0
            index += 1 if op == PATH else 2
        elif op == JUNCTION:
            point = wire.getCoord(data[index])
            previous = (point.x(), point.y())
            previous_extension = False
            points = 0
            index += 1
        elif op == X:
            start = index
            x = data[index]
            if points == 0:
                index += 1
                y = data[index]
            else:
                y = previous[1]
            extension = bool(ops[index] & EXTENSION)
            index += 2 if extension else 1
            points += 1
            if points > 1:
                wire.getShape(start, shape)
                shapes.append(("segment", shape.getTechLayer(), shape.getBox()))
            previous = (x, y)
            previous_extension = extension
        elif op == Y:
            points += 1
            extension = bool(ops[index] & EXTENSION)
            wire.getShape(index, shape)
            shapes.append(("segment", shape.getTechLayer(), shape.getBox()))
            previous = (previous[0], data[index])
            previous_extension = extension
            index += 2 if extension else 1
        elif op == COLINEAR:
            points += 1
            if ops[index] & EXTENSION:
                previous_extension = True
            elif previous_extension:
                previous_extension = False
            elif points > 1:
                wire.getShape(index, shape)
                shapes.append(("segment", shape.getTechLayer(), shape.getBox()))
            index += 1
        elif op in (VIA, TECH_VIA):
            wire.getShape(index, shape)
            via = shape.getVia() if op == VIA else shape.getTechVia()
            shapes.append(("via", via, previous))
            previous_extension = False
            index += 1
        elif op == RECT:
            left, bottom, right, top = data[index:index + 4]
            layer = path_layer(block, ops, data, index)
            x, y = previous
            shapes.append(("rect", layer, odb.Rect(x + left, y + bottom, x + right, y + top)))
            index += 4
        else:
            index += 1
    return shapes


def wire_length(shapes):
    return sum(abs(rect.dx() - rect.dy()) for kind, _, rect in shapes if kind != "via")


def layer_boxes(shapes):
    """(layer name, rect) of every metal and cut box of the shapes."""
    boxes = []
    for kind, item, where in shapes:
        if kind != "via":
            boxes.append((item.getName(), where))
            continue
        x, y = where
        for box in item.getBoxes():
            boxes.append((box.getTechLayer().getName(),
                          odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def wire_signature(wire):
    """The encoded wire, with block ids replaced by names so that two databases
    can be compared."""
    block = wire.getBlock()
    ops, data = raw_wire(wire)
    words = []
    for op, value in zip(ops, data):
        code = op & OPCODE_MASK
        if code == VIA:
            value = odb.dbVia_getVia(block, value).getName()
        elif code == ITERM:
            term = odb.dbITerm_getITerm(block, value)
            value = f"{term.getInst().getName()}/{term.getMTerm().getName()}"
        elif code == BTERM:
            value = odb.dbBTerm_getBTerm(block, value).getName()
        words.append(f"{op}:{value}")
    return " ".join(words)


def encode_wire(ops, data, source_block, net, skip_path=None):
    """Encode a wire of source_block again on net, which may lie in another
    database. Objects are found by name. The path that starts at index
    skip_path is left out."""
    block = net.getBlock()
    tech = block.getDataBase().getTech()
    source_tech = source_block.getDataBase().getTech()
    layers = {layer.getId(): tech.findLayer(layer.getName()) for layer in source_tech.getLayers()}
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    x = y = 0
    points = 0
    skipping = False
    index = 0
    while index < len(ops):
        op = ops[index] & OPCODE_MASK
        if op in (PATH, JUNCTION):
            skipping = index == skip_path
        if skipping:
            index += 1
            continue
        if op == PATH:
            wire_type = WIRE_TYPES[ops[index] & 0xE0]
            layer = layers[data[index]]
            if index + 1 < len(ops) and ops[index + 1] & OPCODE_MASK == RULE:
                index += 1
                owner = source_block if ops[index] & BLOCK_RULE else source_tech
                encoder.newPath(layer, wire_type, layer_rule(odb.dbTechLayerRule_getTechLayerRule(owner, data[index]),
                                                             block, tech))
            else:
                encoder.newPath(layer, wire_type)
            points = 0
            index += 1
        elif op == JUNCTION:
            if data[index] not in junctions:
                raise WireError(f"net {net.getName()}: junction {data[index]} does not follow a point")
            encoder.newPath(junctions[data[index]], WIRE_TYPES[ops[index] & 0xE0])
            points = 0
            index += 1
        elif op in (X, Y, COLINEAR):
            first = index
            if op == X:
                x = data[index]
                if points == 0:
                    index += 1
                    y = data[index]
            elif op == Y:
                y = data[index]
            last = index
            if op == COLINEAR:
                extension = data[index] if ops[index] & EXTENSION else None
            else:
                extension = data[index + 1] if ops[index] & EXTENSION else None
                if extension is not None:
                    index += 1
            if extension is None:
                junction = encoder.addPoint(x, y)
            else:
                junction = encoder.addPoint(x, y, extension)
            junctions[first] = junctions[last] = junction
            points += 1
            index += 1
        elif op == TECH_VIA:
            via = odb.dbTechVia_getTechVia(source_tech, data[index])
            junctions[index] = encoder.addTechVia(tech.findVia(via.getName()))
            index += 1
        elif op == VIA:
            via = odb.dbVia_getVia(source_block, data[index])
            junctions[index] = encoder.addVia(block.findVia(via.getName()) or odb.dbVia_copy(block, via))
            index += 1
        elif op == RECT:
            encoder.addRect(*data[index:index + 4])
            index += 4
        elif op == ITERM:
            term = odb.dbITerm_getITerm(source_block, data[index])
            encoder.addITerm(block.findInst(term.getInst().getName()).findITerm(term.getMTerm().getName()))
            index += 1
        elif op == BTERM:
            encoder.addBTerm(block.findBTerm(odb.dbBTerm_getBTerm(source_block, data[index]).getName()))
            index += 1
        elif op == COLOR:
            # The encoder clears the color after each technology via by itself.
            if data[index]:
                encoder.setColor(data[index])
            elif index == 0 or ops[index - 1] & OPCODE_MASK != TECH_VIA:
                encoder.clearColor()
            index += 1
        elif op == VIA_COLOR:
            if data[index]:
                encoder.setViaColor(data[index] >> 4 & 3, data[index] >> 2 & 3, data[index] & 3)
            else:
                encoder.clearViaColor()
            index += 1
        elif op in (OPERAND, PROPERTY, NOP):
            index += 1
        else:
            raise WireError(f"net {net.getName()}: wire opcode {op} cannot be encoded again")
    encoder.end()
    return wire


def layer_rule(rule, block, tech):
    rules = rule.getNonDefaultRule()
    if rules is None:
        raise WireError(f"layer rule {rule.getName()} belongs to no non-default rule")
    found = block.findNonDefaultRule(rules.getName()) or tech.findNonDefaultRule(rules.getName())
    if found is None:
        raise WireError(f"no non-default rule {rules.getName()}")
    return found.getLayerRule(tech.findLayer(rule.getLayer().getName()))


def placed_box(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return odb.Rect(min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def cell_boxes(inst):
    """(layer name, rect, net name) of every pin and obstruction box of a placed cell.
    An obstruction has no net."""
    transform = inst.getTransform()
    boxes = []
    for term in inst.getITerms():
        net = term.getNet()
        for pin in term.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is not None:
                    boxes.append((box.getTechLayer().getName(), placed_box(transform, box),
                                  net.getName() if net is not None else None))
    for box in inst.getMaster().getObstructions():
        if box.getTechLayer() is not None:
            boxes.append((box.getTechLayer().getName(), placed_box(transform, box), None))
    return boxes


def wires_over_cells(block, cells, skip=(), margin=0, upper_margin=None):
    """Signal nets, other than those in skip, whose wires overlap a pin box of another
    net or an obstruction of one of the standard cells, grown by margin (by
    upper_margin on the layers above M1, where that is given), as {net: (cell, layer)}."""
    tile = block.getDbUnitsPerMicron()
    grid = {}
    for inst in cells:
        if inst.getMaster().isBlock():
            continue
        for layer, rect, owner in cell_boxes(inst):
            grow = margin if upper_margin is None or layer == "M1" else upper_margin
            rect = odb.Rect(rect.xMin() - grow, rect.yMin() - grow, rect.xMax() + grow, rect.yMax() + grow)
            for i in range(rect.xMin() // tile, rect.xMax() // tile + 1):
                for j in range(rect.yMin() // tile, rect.yMax() // tile + 1):
                    grid.setdefault((layer, i, j), []).append((rect, owner, inst.getName()))
    columns = {(i, j) for _, i, j in grid}
    hits = {}
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name in skip or net.getWire() is None:
            continue
        for layer, rect in layer_boxes(wire_shapes(net.getWire())):
            near = [(i, j) for i in range(rect.xMin() // tile, rect.xMax() // tile + 1)
                    for j in range(rect.yMin() // tile, rect.yMax() // tile + 1) if (i, j) in columns]
            for i, j in near:
                for cell_rect, owner, cell in grid.get((layer, i, j), ()):
                    if owner != name and rect.xMin() < cell_rect.xMax() and cell_rect.xMin() < rect.xMax() \
                            and rect.yMin() < cell_rect.yMax() and cell_rect.yMin() < rect.yMax():
                        hits[name] = (cell, layer)
    return hits


# The wiring rules above M1 reach 0.031 um from a shape (M2's end-of-line keep-out
# and end-to-end spacing), so a held wire this close to a pin or obstruction of a
# cell that was not there before may break one. The router checks no held wire
# against a pin, since it holds both.
UPPER_REACH_UM = 0.05


def placed_anew(block, before):
    """Cells of block that before lacks, or has with another master, place or orientation."""
    cells = []
    for inst in block.getInsts():
        old = before.findInst(inst.getName())
        if old is None or old.getMaster().getName() != inst.getMaster().getName() \
                or old.getLocation() != inst.getLocation() or old.getOrient() != inst.getOrient():
            cells.append(inst)
    return cells
