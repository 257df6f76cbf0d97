import odb


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def hold_as_special(block, free_names):
    """Turn every routed signal net not in free_names into a special net whose
    shapes are special wires, so that the router treats them as fixed."""
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in free_names:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            if shape.isVia():
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    return held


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
    point = None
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
            point = decoder.getPoint()
            last = encoder.addPoint(*point)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            point = (x, y)
            last = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            last = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            last = encoder.addVia(target_block.findVia(decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            # the binding cannot return the offsets, so they come from the shape
            shape = odb.dbShape()
            source.getShape(decoder.getJunctionId(), shape)
            last = encoder.addRect(shape.xMin() - point[0], shape.yMin() - point[1],
                                   shape.xMax() - point[0], shape.yMax() - point[1])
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


def shapes(net):
    """The layer and box of every shape of a net's wire, sorted."""
    wire = net.getWire()
    found = []
    for shape in wire_shapes(wire) if wire is not None else []:
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            found.append((via.getName(),) + tuple(shape.getViaXY()))
        else:
            found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)
