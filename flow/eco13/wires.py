# Wire pieces of routed nets

import odb

LOWER_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
LOWER_CUTS = ("Via1", "Via2", "Via3")


class WireError(Exception):
    pass


def decode(net):
    """Split a net's wire into pieces: one segment, via or patch each, with absolute coordinates."""
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    pieces = []
    points = {}
    layer = None
    wire_type = "ROUTED"
    rule = None
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            rule = None
            last = None
            if opcode == odb.dbWireDecoder.JUNCTION:
                last = points[decoder.getJunctionValue()]
            elif opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                raise WireError(f"net {net.getName()} has a short or virtual wire, which this stage does not edit")
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            point = (x, y, ext)
            if last is not None and (last[0], last[1]) != (x, y):
                pieces.append({"kind": "segment", "layer": layer.getName(), "start": last, "end": point,
                               "type": wire_type, "rule": rule})
            elif last is not None and ext is not None and last[2] is None:
                last = point
            last = (x, y, ext)
            points[decoder.getJunctionId()] = last
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            if opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                name, bottom, top = via.getName(), via.getBottomLayer(), via.getTopLayer()
                block_via = False
            else:
                via = decoder.getVia()
                name, bottom, top = via.getName(), via.getBottomLayer(), via.getTopLayer()
                block_via = True
            if last is None:
                raise WireError(f"net {net.getName()} has a via without a point")
            pieces.append({"kind": "via", "via": name, "block_via": block_via, "point": (last[0], last[1]),
                           "from": layer.getName(), "bottom": bottom.getName(), "top": top.getName(),
                           "type": wire_type, "rule": rule})
            layer = top if layer.getName() == bottom.getName() else bottom
            last = (last[0], last[1], None)
            points[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's rectangle offsets do not reach Python, so the shape is read from the wire
            shape = odb.dbShape()
            wire.getShape(decoder.getJunctionId(), shape)
            x, y = last[0], last[1]
            offsets = (shape.xMin() - x, shape.yMin() - y, shape.xMax() - x, shape.yMax() - y)
            pieces.append({"kind": "rect", "layer": layer.getName(), "point": (x, y),
                           "offsets": offsets, "type": wire_type})
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getName()
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            pass
        else:
            raise WireError(f"net {net.getName()}: wire opcode {opcode} not handled")
        opcode = decoder.next()
    return pieces


def encode(block, net, pieces):
    """Write pieces as the net's whole wire, one path each."""
    tech = block.getTech()
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    if not pieces:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for piece in pieces:
        if piece["kind"] == "segment":
            layer = tech.findLayer(piece["layer"])
            rule = block.findNonDefaultRule(piece["rule"]) if piece.get("rule") else None
            rule_layer = rule.getLayerRule(layer) if rule else None
            if rule_layer is not None:
                encoder.newPath(layer, piece["type"], rule_layer)
            else:
                encoder.newPath(layer, piece["type"])
            for x, y, ext in (piece["start"], piece["end"]):
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
        elif piece["kind"] == "via":
            encoder.newPath(tech.findLayer(piece["from"]), piece["type"])
            encoder.addPoint(*piece["point"])
            if piece["block_via"]:
                via = block.findVia(piece["via"])
                if via is None:
                    raise WireError(f"via {piece['via']} of net {net.getName()} is not in the block")
                encoder.addVia(via)
            else:
                encoder.addTechVia(tech.findVia(piece["via"]))
        else:
            encoder.newPath(tech.findLayer(piece["layer"]), piece["type"])
            encoder.addPoint(*piece["point"])
            encoder.addRect(*piece["offsets"])
    encoder.end()


def layer_width(tech, name):
    return tech.findLayer(name).getWidth()


def via_boxes(block, piece):
    tech = block.getTech()
    via = block.findVia(piece["via"]) if piece["block_via"] else tech.findVia(piece["via"])
    x, y = piece["point"]
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return boxes


def piece_boxes(block, piece):
    """Rectangles of a piece as (layer, x1, y1, x2, y2)."""
    tech = block.getTech()
    if piece["kind"] == "via":
        return via_boxes(block, piece)
    if piece["kind"] == "rect":
        x, y = piece["point"]
        dx1, dy1, dx2, dy2 = piece["offsets"]
        return [(piece["layer"], x + dx1, y + dy1, x + dx2, y + dy2)]
    width = layer_width(tech, piece["layer"])
    if piece.get("rule"):
        rule = block.findNonDefaultRule(piece["rule"])
        layer_rule = rule.getLayerRule(tech.findLayer(piece["layer"])) if rule else None
        if layer_rule is not None:
            width = layer_rule.getWidth()
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = piece["start"], piece["end"]
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if x1 > x2 or y1 > y2:
        (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
    if y1 == y2:
        return [(piece["layer"], x1 - e1, y1 - half, x2 + e2, y1 + half)]
    if x1 == x2:
        return [(piece["layer"], x1 - half, y1 - e1, x1 + half, y2 + e2)]
    raise WireError(f"diagonal segment on {piece['layer']}")


def piece_layers(piece):
    if piece["kind"] == "via":
        return {piece["bottom"], piece["top"], piece["via"]}
    return {piece["layer"]}


def is_lower(piece, block):
    """True for a piece on Metal1 to Metal4 or Via1 to Via3 alone."""
    if piece["kind"] != "via":
        return piece["layer"] in LOWER_METALS
    return piece["bottom"] in LOWER_METALS and piece["top"] in LOWER_METALS


def iterm_boxes(iterm):
    boxes = []
    for layer, rect in iterm.getGeometries():
        if layer is not None:
            boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return boxes


def bterm_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def touching(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def cut_stubs(block, net, freed, reach=8000):
    """Remove the wire pieces that led only to pins taken off the net.

    freed holds the boxes of the pins that left. Starting at those pins, pieces that touch no remaining
    pin and join the rest of the wire at one place only are taken off, leaf by leaf, on Metal1 to Metal4
    and within reach (in database units) of a freed pin. The rest of the wire stays as it was, open at
    the cut. Returns the pieces removed.
    """
    pieces = decode(net)
    boxes = [piece_boxes(block, piece) for piece in pieces]
    terminals = []
    for iterm in net.getITerms():
        terminals.extend(iterm_boxes(iterm))
    for bterm in net.getBTerms():
        terminals.extend(bterm_boxes(bterm))
    count = len(pieces)
    neighbours = [set() for _ in range(count)]
    for i in range(count):
        for j in range(i + 1, count):
            if any(touching(a, b) for a in boxes[i] for b in boxes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    anchored = [any(touching(a, t) for a in boxes[i] for t in terminals) for i in range(count)]
    at_freed = [any(touching(a, f) for a in boxes[i] for f in freed) for i in range(count)]

    def near(i):
        return any(a[1] - reach <= f[3] and f[1] <= a[3] + reach and a[2] - reach <= f[4] and f[2] <= a[4] + reach
                   for a in boxes[i] for f in freed)

    removed = set()

    def joined_without(i, group):
        group = list(group)
        if len(group) < 2:
            return True
        seen = {group[0]}
        todo = [group[0]]
        while todo:
            j = todo.pop()
            for k in neighbours[j]:
                if k != i and k not in removed and k not in seen:
                    seen.add(k)
                    todo.append(k)
        return all(k in seen for k in group)

    todo = [i for i in range(count) if at_freed[i]]
    for i in todo:
        if anchored[i]:
            raise WireError(f"net {net.getName()}: a piece at a freed pin also touches a pin that stays")
    while todo:
        i = todo.pop()
        if i in removed or anchored[i]:
            continue
        if not at_freed[i] and (not near(i) or not is_lower(pieces[i], block)):
            continue
        live = neighbours[i] - removed
        if not at_freed[i] and not joined_without(i, live):
            continue
        removed.add(i)
        todo.extend(live)
    stubs, restored = via_stubs(block, pieces, boxes, neighbours, removed, freed)
    removed -= restored
    kept = [piece for i, piece in enumerate(pieces) if i not in removed] + stubs
    gone = [piece for i, piece in enumerate(pieces) if i in removed]
    for piece in gone:
        if not is_lower(piece, block):
            raise WireError(f"net {net.getName()}: the piece beside a freed pin lies on {sorted(piece_layers(piece))}")
    encode(block, net, kept)
    return gone


def via_stubs(block, pieces, boxes, neighbours, removed, freed):
    """Short stubs of removed segments beside kept vias whose landing would otherwise stand alone.

    A kept via (beyond the cut's reach, or Via4, whose mask is kept) loses the segment that landed on
    it, and its landing alone breaks the layer's minimum area (run AB: 59 markers on Metal2, 14 on
    Metal3 and 8 on Metal4). The part of that segment next to the via stays, long enough for the
    minimum area.
    """
    tech = block.getTech()
    stubs = []
    restored = set()
    for i, piece in enumerate(pieces):
        if i in removed or piece["kind"] != "via":
            continue
        for layer in (piece["bottom"], piece["top"]):
            if layer not in LOWER_METALS:
                continue
            pads = [box for box in boxes[i] if box[0] == layer]
            covered = any(j not in removed and pieces[j]["kind"] != "via" and pieces[j]["layer"] == layer
                          for j in neighbours[i])
            lost = [j for j in neighbours[i] if j in removed and pieces[j]["kind"] == "segment"
                    and pieces[j]["layer"] == layer and any(touching(a, b) for a in pads for b in boxes[j])]
            if covered or not lost:
                continue
            segment = pieces[lost[0]]
            width = layer_width(tech, layer)
            area = tech.findLayer(layer).getArea()
            need = int(area * block.getDbUnitsPerMicron() ** 2 / width) if area else 2 * width
            length = need + width
            x, y = piece["point"]
            (x1, y1, _), (x2, y2, _) = segment["start"], segment["end"]
            far = (x2, y2) if abs(x1 - x) + abs(y1 - y) <= abs(x2 - x) + abs(y2 - y) else (x1, y1)
            span = abs(far[0] - x) + abs(far[1] - y)
            if span <= length:
                # A whole segment comes back unless it reaches the freed pin
                if not any(touching(a, f) for a in boxes[lost[0]] for f in freed):
                    restored.add(lost[0])
                continue
            step = (length if far[0] > x else -length if far[0] < x else 0,
                    length if far[1] > y else -length if far[1] < y else 0)
            grid = tech.getManufacturingGrid()
            end = (x + step[0] // grid * grid, y + step[1] // grid * grid, None)
            stub = dict(segment, start=(x, y, None), end=end)
            if not any(touching(a, f) for a in piece_boxes(block, stub) for f in freed):
                stubs.append(stub)
    return stubs, restored
