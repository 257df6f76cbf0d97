import os
import sys

import odb
import openroad

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "scripts"))
sys.path.insert(0, here)
import logic
import spare_naming

base_path, new_netlist_path, points_path, out_path, used_path, nets_path = sys.argv[1:7]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(base_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
functions = logic.cell_functions(os.environ["LIBS_SS"].split())


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def midpoint(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# islands, each with its cells by kind
islands = {}
for inst in block.getInsts():
    parsed = spare_naming.parse(inst.getName())
    if parsed:
        island, kind = parsed
        islands.setdefault(island, {})[kind] = inst
island_centre = {island: midpoint([centre(inst) for inst in cells.values()]) for island, cells in islands.items()}
used = []
touched_nets = set()


def free(island, kind):
    inst = islands[island].get(kind)
    return inst is not None and all(entry[0] is not inst for entry in used)


def take_from(island, kind, function):
    inst = islands[island][kind]
    used.append((inst, island, kind, function))
    inst.setDoNotTouch(False)
    return inst


def take(kind, inputs, destination, function):
    """The free spare of kind in the island that keeps the wire from its
    inputs and on to the destination shortest, the nearer to its inputs
    where islands tie within a micron."""
    best = None
    for island in islands:
        if not free(island, kind):
            continue
        into = sum(distance(island_centre[island], point) for point in inputs)
        key = (round(into + distance(island_centre[island], destination)), into, island)
        if best is None or key < best[0]:
            best = (key, island)
    if best is None:
        sys.exit(f"patch: no free spare of kind {kind}")
    return take_from(best[1], kind, function)


def connect(inst, pin, net):
    """Move a spare's input off its tie net, or a functional pin off its net."""
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        old_dont_touch = old.isDoNotTouch()
        old.setDoNotTouch(False)
        iterm.disconnect()
        old.setDoNotTouch(old_dont_touch)
        touched_nets.add(old.getName())
    iterm.connect(net)
    touched_nets.add(net.getName())


def output(inst, pin, name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"patch: net {name} exists already")
    inst.findITerm(pin).connect(net)
    touched_nets.add(name)
    return net


def net_of(inst, pin):
    return inst.findITerm(pin).getNet()


def single_load(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1:
        sys.exit(f"patch: net {net.getName()} has {len(loads)} loads, one expected")
    return loads[0]


def register(name):
    matches = [inst for inst in block.getInsts() if logic.register_name(inst.getName()) == name]
    if len(matches) != 1:
        sys.exit(f"patch: register {name} found {len(matches)} times")
    return matches[0]


# changed points from the equivalence run of this database against the new
# RTL's netlist; the patch must give exactly these registers new inputs
changed = set()
for line in open(points_path):
    line = line.strip()
    if line and not line.startswith("#"):
        changed.add(line)
patched = set()

# reserved op bits: each port enters a spare buffer, the buffers meet in a
# tree of NOR and NAND gates, and the AND of its output with op_code[12]
# goes in after that port's existing buffer. The reserved inputs have the
# op queue's setup at the far end, so each gate takes the island on the way
# from its inputs to the repeater that feeds the queue
port_buffer = single_load(block.findBTerm("op_code[12]").getNet()).getInst()
opcode_net = net_of(port_buffer, "Y")
next_load = single_load(opcode_net)
destination = centre(next_load.getInst())


def pin_centre(port):
    box = port.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# each pair of neighbouring pins enters the two buffers of the island
# nearest to them, where the pair's NOR gate sits too
level = []
for first in range(4, 12, 2):
    ports = [block.findBTerm(f"op_code[{bit}]") for bit in (first, first + 1)]
    pins = midpoint([pin_centre(port) for port in ports])
    island = min((island for island in islands
                  if all(free(island, kind) for kind in ("buf", "buf_slvt", "nor2"))),
                 key=lambda island: (distance(island_centre[island], pins), island))
    gate = take_from(island, "nor2", f"op_code[{first}] nor op_code[{first + 1}]")
    for port, kind, pin in zip(ports, ("buf", "buf_slvt"), ("A", "B")):
        buffer = take_from(island, kind, f"input buffer of {port.getName()}")
        connect(buffer, "A", port.getNet())
        connect(gate, pin, output(buffer, "Y", f"patch_{port.getName().replace('[', '_').rstrip(']')}"))
    level.append((gate, output(gate, "Y", f"patch_clear_{first}_{first + 1}")))

pairs = []
for index in (0, 2):
    (left, left_net), (right, right_net) = level[index], level[index + 1]
    low, high = 4 + 4 * (index // 2), 7 + 4 * (index // 2)
    gate = take("nand2", [centre(left), centre(right)], destination, f"any of op_code[{high}:{low}]")
    connect(gate, "A", left_net)
    connect(gate, "B", right_net)
    pairs.append((gate, output(gate, "Y", f"patch_set_{low}_{high}")))

clear = take("nor2", [centre(gate) for gate, _ in pairs], destination, "none of op_code[11:4]")
connect(clear, "A", pairs[0][1])
connect(clear, "B", pairs[1][1])
clear_net = output(clear, "Y", "patch_reserved_clear")

# OA21 is (A1 | A2) & B, and A2 stays on the tie; op_code[12] itself has
# slack, so only the reserved side counts
gate = take("oa21", [centre(clear)], destination, "op_code[12] and none of op_code[11:4]")
connect(gate, "A1", opcode_net)
connect(gate, "B", clear_net)
stored_net = output(gate, "Y", "patch_op_code_12")
connect(next_load.getInst(), next_load.getMTerm().getName(), stored_net)

# IDCODE version: bits 28 and 29 of the TAP's data register capture the
# opposite values. The new capture condition is found as the AND of two
# nets of the base whose value, over every input pattern of the cone, equals
# the difference between the base's and the new netlist's next state
new_netlist = logic.from_verilog(new_netlist_path, functions)
old_netlist = logic.from_block(block, functions)
new_netlist.inputs = old_netlist.inputs
idcode_bits = {28: None, 29: None}
for bit in idcode_bits:
    flop = register(f"u_tap.dr_shift[{bit}]")
    old_value = old_netlist.value(net_of(flop, "D").getName())
    new_value = new_netlist.value(new_netlist.registers[f"u_tap.dr_shift[{bit}]"]["D"])
    idcode_bits[bit] = (flop, old_value, new_value)
difference = idcode_bits[28][1] ^ idcode_bits[28][2]
if difference == 0 or difference != idcode_bits[29][1] ^ idcode_bits[29][2]:
    sys.exit("patch: bits 28 and 29 of the TAP's data register do not change under one condition")
if idcode_bits[28][1] & difference != difference or idcode_bits[29][1] & difference:
    sys.exit("patch: the capture values of bits 28 and 29 are not 1 and 0 in the base")

cone = set()
pending = [net_of(idcode_bits[bit][0], "D").getName() for bit in idcode_bits]
while pending:
    net = pending.pop()
    if net in cone or net not in old_netlist.drivers:
        continue
    cone.add(net)
    instance, master, pin, pins = old_netlist.drivers[net]
    if "IQ" not in functions.get(master, {}).get(pin, "IQ"):
        pending.extend(value for name, value in pins.items() if name != pin)
values = {}
for net in sorted(cone):
    try:
        values[net] = old_netlist.value(net)
    except OverflowError:
        continue
flop_centre = midpoint([centre(idcode_bits[bit][0]) for bit in idcode_bits])
candidates = []
names = sorted(values)
for i, first in enumerate(names):
    if values[first] & difference != difference:
        continue
    for second in names[i + 1:]:
        if values[first] & values[second] == difference:
            drivers = [block.findInst(old_netlist.drivers[net][0]) for net in (first, second)]
            candidates.append((sum(distance(centre(inst), flop_centre) for inst in drivers), first, second))
if not candidates:
    sys.exit("patch: no two nets of the TAP give the new capture condition")
_, first, second = min(candidates)
print(f"patch: IDCODE capture condition is {first} and {second}, {len(candidates)} pairs found")
condition = [block.findNet(first), block.findNet(second)]

# bit 29 captures 1: AO21 is (A1 & A2) | B, with B the old next state
flop = idcode_bits[29][0]
gate = take("ao21", [centre(flop)], centre(flop), "IDCODE bit 29 set in capture")
connect(gate, "A1", condition[0])
connect(gate, "A2", condition[1])
connect(gate, "B", net_of(flop, "D"))
connect(flop, "D", output(gate, "Y", "patch_idcode_29"))

# bit 28 captures 0: the NAND of the condition, ANDed by OA21 with the old
# next state
flop = idcode_bits[28][0]
gate = take("nand2", [centre(flop)], centre(flop), "IDCODE capture condition, inverted")
connect(gate, "A", condition[0])
connect(gate, "B", condition[1])
inverted = output(gate, "Y", "patch_idcode_capture_n")
gate = take("oa21", [centre(flop)], centre(flop), "IDCODE bit 28 cleared in capture")
connect(gate, "A1", inverted)
connect(gate, "B", net_of(flop, "D"))
connect(flop, "D", output(gate, "Y", "patch_idcode_28"))

# the registers that the new logic reaches, up to the first register, are
# exactly the changed points
def fanout_registers(net, seen):
    found = set()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isSequential():
            if iterm.getMTerm().getName() == "D":
                found.add(logic.register_name(inst.getName()))
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None and out.getNet().getName() not in seen:
                seen.add(out.getNet().getName())
                found |= fanout_registers(out.getNet(), seen)
    return found


reached = fanout_registers(stored_net, set())
for bit in idcode_bits:
    reached |= fanout_registers(block.findNet(f"patch_idcode_{bit}"), set())
if reached != changed:
    sys.exit(f"patch: the new logic reaches {sorted(reached)}, the changed points are {sorted(changed)}")
print(f"patch: the new logic reaches the {len(changed)} changed points and no other register")

# the patched next state against the new netlist, over every input pattern
# where the cone is small enough; the equivalence run judges the rest
patched_logic = logic.from_block(block, functions)
for name in sorted(changed):
    patched_logic.inputs = {}
    new_netlist.inputs = patched_logic.inputs
    new_netlist.forget()
    try:
        same = patched_logic.value(net_of(register(name), "D").getName()) == \
            new_netlist.value(new_netlist.registers[name]["D"])
    except OverflowError:
        print(f"patch: {name} has over {logic.PATTERN_BITS} inputs in its cone, left to the equivalence run")
        continue
    if not same:
        sys.exit(f"patch: {name} does not take the new netlist's next state")
    print(f"patch: {name} equals the new netlist's next state over all "
          f"{1 << len(patched_logic.inputs)} patterns of its {len(patched_logic.inputs)} inputs")
    patched_logic.forget()

# dont_touch back on the used cells and on the tie nets
for inst, island, kind, function in used:
    inst.setDoNotTouch(True)
for island in {entry[1] for entry in used}:
    block.findNet(spare_naming.tie_net_name(island)).setDoNotTouch(True)

# the touched nets lose their wires and are routed in the next stage
for name in sorted(touched_nets):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

with open(used_path, "w") as table:
    table.write("cell\tisland\tkind\tfunction\n")
    for inst, island, kind, function in used:
        table.write(f"{inst.getName()}\t{spare_naming.island_tag(island)}\t{kind}\t{function}\n")
with open(nets_path, "w") as table:
    table.write("".join(name + "\n" for name in sorted(touched_nets)))
design.writeDb(out_path)
odb.write_def(block, out_path.replace(".odb", ".def"))
print(f"patch: {len(used)} spare cells used, {len(touched_nets)} nets to route")
