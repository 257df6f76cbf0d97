import odb


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def patch_rects(wire):
    """The router's patch rectangles, which the path iterator leaves out, as
    (layer, box) from the last point of their path."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rect_offsets(wire, decoder)
            yield layer, odb.Rect(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)


def rect_offsets(wire, decoder):
    # the binding's getRect cannot return its offsets, so they are read from
    # the wire's data, where a patch rectangle keeps its four offsets from the
    # last point
    at = decoder.getJunctionId()
    return [wire.getData(at + index) for index in range(4)]


def copy_wire(source_net, target_net):
    """Write source_net's routing into target_net of another database of the
    same technology, replacing whatever target_net had."""
    target_block = target_net.getBlock()
    tech = target_block.getDataBase().getTech()
    old = target_net.getWire()
    if old is not None:
        odb.dbWire_destroy(old)
    source = source_net.getWire()
    if source is None:
        return
    wire = odb.dbWire_create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer_of():
        return tech.findLayer(decoder.getLayer().getName())

    def rule_of():
        rule = decoder.getRule()
        return target_block.findNonDefaultRule(rule.getName()) if rule is not None else None

    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer_of(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer_of(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer_of(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            last = encoder.addPoint(*decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            last = encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            last = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            last = encoder.addVia(target_block.findVia(decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            last = encoder.addRect(*rect_offsets(source, decoder))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
            continue
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
            continue
        elif opcode == odb.dbWireDecoder.RULE:
            continue
        else:
            raise RuntimeError(f"wire of {source_net.getName()}: opcode {opcode} not handled")
        junctions[decoder.getJunctionId()] = last
    encoder.end()


def encoding(net):
    """The wire as its sequence of decoded steps, with objects by name."""
    wire = net.getWire()
    steps = []
    if wire is None:
        return steps
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return steps
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            step = (decoder.getLayer().getName(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            step = (decoder.getJunctionValue(), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            step = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            step = tuple(decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            step = (decoder.getTechVia().getName(),)
        elif opcode == odb.dbWireDecoder.VIA:
            step = (decoder.getVia().getName(),)
        elif opcode == odb.dbWireDecoder.RECT:
            step = tuple(rect_offsets(wire, decoder))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            step = (iterm.getInst().getName(), iterm.getMTerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            step = (decoder.getBTerm().getName(),)
        else:
            step = ()
        steps.append((opcode,) + step)


def geometry(net):
    """The wire's shapes as a sorted list: (layer, box) for a segment and
    (via, x, y) for a via, whatever wire type they were written with."""
    wire = net.getWire()
    items = []
    if wire is None:
        return items
    for shape in wire_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            items.append((via.getName(),) + tuple(shape.getViaXY()))
        else:
            items.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, box in patch_rects(wire):
        items.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(items)
