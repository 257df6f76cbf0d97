import csv
import os
import re
import sys

import openroad

from check_report import check, finish, note

CHAINS = 12
MAX_SPREAD = 8
MAX_HOP = 80.0
FALLING_STAGE = 0.5
RESET_FLOPS = ("u_clk_reset.u_core_reset.", "u_clk_reset.u_tck_reset.")
TEST_CLOCK_MUX = "u_clk_reset.u_tck_mux."
LOCKUP_MASTER = re.compile(r"^DLLx1_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
CLOCK_GATE = re.compile(r"^ICGx")


def plain(name):
    return name.replace("\\", "")


def master_name(inst):
    return inst.getMaster().getName()


def is_scan_cell(inst):
    return inst.getMaster().findMTerm("SI") is not None


def is_falling(inst):
    return master_name(inst).startswith("SDFL")


def is_sequential(inst):
    master = inst.getMaster()
    return (not master.isBlock() and master.findMTerm("CLK") is not None
            and not CLOCK_GATE.match(master.getName()))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def is_repeater(inst):
    name = master_name(inst)
    return bool(BUFFER.match(name) or INVERTER.match(name))


# inverters met on the way to each sink, for the chain tables
inverted_on_way = {}


def scan_sinks(net):
    sinks = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                sinks.append(("port", bterm))
                inverted_on_way[bterm.getName()] = inverted
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and is_scan_cell(inst):
                sinks.append(("stage", inst))
                inverted_on_way[inst.getName()] = inverted
            elif pin == "D" and LATCH.match(master_name(inst)):
                sinks.append(("lockup", inst))
                inverted_on_way[inst.getName()] = inverted
            elif is_repeater(inst):
                pending.append((output_net(inst), inverted ^ bool(INVERTER.match(master_name(inst)))))
    return sinks


sources = {}


def source_of(net):
    key = net.getId() if net is not None else None
    if key not in sources:
        sources[key] = trace_source(net)
    return sources[key]


def trace_source(net):
    inverted = False
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName()), inverted
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None, inverted
        inst = driver.getInst()
        if is_repeater(inst) and not plain(inst.getName()).startswith(TEST_CLOCK_MUX):
            inverted ^= bool(INVERTER.match(master_name(inst)))
            net = input_net(inst)
            continue
        return ("cell", inst, driver.getMTerm().getName()), inverted
    return None, inverted


database_path = sys.argv[1] if len(sys.argv) > 1 else ""
tables = dict(zip(sys.argv[2::2], sys.argv[3::2]))
if len(sys.argv) > 2 and len(sys.argv) % 2 or set(tables) - {"--chains", "--segments"}:
    check(False, f"options {' '.join(sys.argv[2:])} are --chains FILE and --segments FILE")
    finish()
if not os.path.isfile(database_path):
    check(False, f"database {database_path or '(none given)'} exists")
    finish()
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database_path)
block = design.getBlock()
if block is None:
    check(False, f"database {database_path} holds a block")
    finish()
dbu = block.getDbUnitsPerMicron()

# clock branches as the clock tree stage traces them
design.evalTclString("source flow/clock_branch.tcl")
heads = dict(line.split("\t") for line in design.evalTclString(
    'join [lmap row [clock_branches] {join [lrange $row 0 1] "\\t"}] "\\n"').splitlines())


def clock_branch(inst):
    head = heads.get(f"{inst.getName()}/CLK", "")
    return head if head and (not head.startswith("port ") or head == "port clk") else None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def port_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# notch from the die polygon: the bounding-box corner that the L leaves out
points = {(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()}
die = block.getDieArea()
x_low, y_low, x_high, y_high = die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu
missing = [corner for corner in ((x_low, y_low), (x_high, y_low), (x_high, y_high), (x_low, y_high))
           if corner not in points]
inner = [(x, y) for x, y in points if x not in (x_low, x_high) and y not in (y_low, y_high)]
notch = None
if len(missing) == 1 and len(inner) == 1:
    notch = (min(missing[0][0], inner[0][0]), min(missing[0][1], inner[0][1]),
             max(missing[0][0], inner[0][0]), max(missing[0][1], inner[0][1]))
    note(f"notch x {notch[0]:.2f} to {notch[2]:.2f}, y {notch[1]:.2f} to {notch[3]:.2f} um")
check(notch is not None, "notch found from the L-shaped die polygon")


def crosses_notch(a, b):
    if notch is None:
        return False
    enter, leave = 0.0, 1.0
    for start, end, low, high in ((a[0], b[0], notch[0], notch[2]), (a[1], b[1], notch[1], notch[3])):
        delta = end - start
        if abs(delta) < 1e-9:
            if not low < start < high:
                return False
            continue
        t_low, t_high = sorted(((low - start) / delta, (high - start) / delta))
        enter, leave = max(enter, t_low), min(leave, t_high)
    return leave - enter > 1e-9


# trace every chain from its scan_in port
chains = []
for index in range(CHAINS):
    start = block.findBTerm(f"scan_in[{index}]")
    end_name = f"scan_out[{index}]"
    elements = []
    problem = None
    net = start.getNet() if start else None
    if net is None:
        problem = f"scan_in[{index}] missing or unconnected"
    visited = set()
    while problem is None:
        sinks = scan_sinks(net)
        where = plain(elements[-1][1].getName()) if elements else f"scan_in[{index}]"
        if len(sinks) != 1:
            problem = f"{where} reaches {len(sinks)} scan inputs"
            break
        kind, item = sinks[0]
        if kind == "port":
            if item.getName() != end_name:
                problem = f"ends at {item.getName()}"
            break
        if item.getId() in visited:
            problem = f"loops back to {plain(item.getName())}"
            break
        visited.add(item.getId())
        elements.append((kind, item))
        net = output_net(item)
    stages = [item for kind, item in elements if kind == "stage"]
    length = sum(FALLING_STAGE if is_falling(item) else 1 for item in stages)
    chains.append({"index": index, "elements": elements, "stages": stages, "length": length,
                   "problem": problem, "start": start, "end": block.findBTerm(end_name)})

check(len([b for b in block.getBTerms() if b.getName().startswith("scan_in[")]) == CHAINS
      and len([b for b in block.getBTerms() if b.getName().startswith("scan_out[")]) == CHAINS,
      f"{CHAINS} scan_in and {CHAINS} scan_out ports")
for chain in chains:
    lockups = sum(1 for kind, _ in chain["elements"] if kind == "lockup")
    if not chain["stages"] and chain["problem"] is None:
        chain["problem"] = "no scan cell"
    check(chain["problem"] is None,
          f"chain {chain['index']}: {chain['length']:g} stages, {lockups} lockup latch{'' if lockups == 1 else 'es'}"
          + (f", {chain['problem']}" if chain["problem"] else ""))

# every flop on exactly one chain, the reset synchronizers on none
membership = {}
for chain in chains:
    for _, item in chain["elements"]:
        membership[item.getId()] = membership.get(item.getId(), 0) + 1
sequential = [inst for inst in block.getInsts() if is_sequential(inst)]
reset_flops = [inst for inst in sequential if plain(inst.getName()).startswith(RESET_FLOPS)]
others = [inst for inst in sequential if not plain(inst.getName()).startswith(RESET_FLOPS)]
off = [inst for inst in others if membership.get(inst.getId(), 0) == 0]
twice = [inst for inst in others if membership.get(inst.getId(), 0) > 1]
check(not off and not twice,
      f"every sequential cell on exactly one chain ({len(others)} cells, {len(off)} on none, "
      f"{len(twice)} on several{', e.g. ' + plain((off + twice)[0].getName()) if off or twice else ''})")
on_chain = [inst for inst in reset_flops if membership.get(inst.getId(), 0)]
check(len(reset_flops) == 4 and not on_chain,
      f"the {len(reset_flops)} reset synchronizer flops are off the chains ({len(on_chain)} on one)")

# balance, with the falling-edge flop as half a stage
lengths = [chain["length"] for chain in chains]
spread = max(lengths) - min(lengths) if lengths else 0
complete = all(chain["problem"] is None for chain in chains)
check(complete and spread <= MAX_SPREAD,
      f"chain lengths {min(lengths):g} to {max(lengths):g} stages differ by {spread:g} "
      f"(at most {MAX_SPREAD}){'' if complete else ', not every chain traced'}")
falling = [(chain, item) for chain in chains for item in chain["stages"] if is_falling(item)]
misplaced = [plain(item.getName()) for chain, item in falling
             if chain["elements"][-1][1].getId() != item.getId()]
check(falling and not misplaced,
      f"the falling-edge flop ends its chain ({len(falling)} found"
      + "".join(f", {plain(item.getName())} on chain {chain['index']}" for chain, item in falling)
      + (f", not last: {', '.join(misplaced)}" if misplaced else "") + ")")

# hops, cell to cell, Manhattan between centres
hops = []
port_hops = []
for chain in chains:
    cells = [item for _, item in chain["elements"]]
    for a, b in zip(cells, cells[1:]):
        hops.append((distance(centre(a), centre(b)), crosses_notch(centre(a), centre(b)),
                     chain["index"], a, b))
    if cells and chain["start"] and chain["end"]:
        port_hops.append((distance(port_centre(chain["start"]), centre(cells[0])), chain["index"], "in"))
        port_hops.append((distance(centre(cells[-1]), port_centre(chain["end"])), chain["index"], "out"))
long_hops = [hop for hop in hops if hop[0] > MAX_HOP and not hop[1]]
notch_hops = [hop for hop in hops if hop[1]]
inner_longest = max((hop for hop in hops if not hop[1]), key=lambda hop: hop[0], default=None)
check(hops and not long_hops,
      f"every hop at most {MAX_HOP:g} um outside the notch ({len(hops)} hops, "
      f"{len(long_hops)} longer"
      + (f", longest {inner_longest[0]:.1f} um on chain {inner_longest[2]}" if inner_longest else "")
      + ")")
for length, across, index, a, b in sorted(hops, key=lambda hop: -hop[0])[:5]:
    note(f"hop {length:6.1f} um chain {index:2d}{' across the notch' if across else ''}: "
         f"{plain(a.getName())} to {plain(b.getName())}")
note(f"hops across the notch: {len(notch_hops)}"
     + (f", longest {max(hop[0] for hop in notch_hops):.1f} um" if notch_hops else ""))
if port_hops:
    worst = max(port_hops)
    note(f"longest port hop {worst[0]:.1f} um (chain {worst[1]}, scan_{worst[2]})")

# scan enable
scan_cells = [inst for inst in block.getInsts() if is_scan_cell(inst)]
off_enable = []
for inst in scan_cells:
    source, inverted = source_of(inst.findITerm("SE").getNet())
    if source != ("port", "scan_en") or inverted:
        off_enable.append(plain(inst.getName()))
check(scan_cells and not off_enable,
      f"SE of every scan cell on scan_en ({len(scan_cells)} cells, {len(off_enable)} not"
      + (f", e.g. {off_enable[0]}" if off_enable else "") + ")")
gates = [inst for inst in block.getInsts() if CLOCK_GATE.match(master_name(inst))]
gates_off = [plain(inst.getName()) for inst in gates
             if source_of(inst.findITerm("SE").getNet()) != (("port", "scan_en"), False)]
check(not gates_off, f"test enable of every clock gate on scan_en ({len(gates)} gates, "
      f"{len(gates_off)} not)")

# clock branches and lockup latches
branches = {}
untraced = []
for chain in chains:
    for _, item in chain["elements"]:
        branches[item.getId()] = clock_branch(item)
        if branches[item.getId()] is None:
            untraced.append(plain(item.getName()))
check(branches and not untraced,
      f"clock of every chain cell traced to clk, a clock gate or the test clock mux "
      f"({len(untraced)} not{', e.g. ' + untraced[0] if untraced else ''})")
missing_lockups = []
wrong_clock = []
needless = []
crowded = []
lockup_count = 0
branch_changes = 0
for chain in chains:
    launch = None
    between = []
    for kind, item in chain["elements"]:
        if kind == "lockup":
            between.append(item)
            lockup_count += 1
            continue
        if launch is not None:
            changes = branches[launch.getId()] != branches[item.getId()]
            branch_changes += changes
            if changes and not between:
                missing_lockups.append(f"{plain(launch.getName())} to {plain(item.getName())}")
            if not changes and between:
                needless.extend(plain(latch.getName()) for latch in between)
            if len(between) > 1:
                crowded.append(plain(between[0].getName()))
            for latch in between:
                if branches[latch.getId()] != branches[launch.getId()]:
                    wrong_clock.append(plain(latch.getName()))
        elif between:
            needless.extend(plain(latch.getName()) for latch in between)
        launch = item
        between = []
    needless.extend(plain(latch.getName()) for latch in between)
lockups = [item for chain in chains for kind, item in chain["elements"] if kind == "lockup"]
note(f"{len(set(branches.values()) - {None})} clock branches on the chains, "
     f"{branch_changes} branch changes, {lockup_count} lockup latches")
check(not missing_lockups, f"a lockup latch at every change of clock branch ({len(missing_lockups)} "
      f"missing{', e.g. ' + missing_lockups[0] if missing_lockups else ''})")
check(not wrong_clock, f"every lockup latch clocked by its launching stage's branch "
      f"({len(wrong_clock)} not{', e.g. ' + wrong_clock[0] if wrong_clock else ''})")
wrong_master = [plain(latch.getName()) for latch in lockups if not LOCKUP_MASTER.match(master_name(latch))]
check(not wrong_master and not crowded,
      f"every lockup is a single DLLx1 ({len(wrong_master)} other masters, "
      f"{len(crowded)} places with more than one)")
check(not needless, f"no lockup latch where none is needed ({len(needless)} found"
      f"{', e.g. ' + needless[0] if needless else ''})")


# chain and segment tables for test patterns; positions count from scan_in
def inverts(inst):
    iterm = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    return iterm is not None and iterm.getMTerm().getName() == "QN"


def describe(chain):
    segments = []
    position = 0
    for kind, item in chain["elements"]:
        if kind == "lockup":
            if segments:
                segments[-1]["lockup"] = plain(item.getName())
            continue
        position += 1
        if not segments or segments[-1]["branch"] != branches.get(item.getId()) or segments[-1]["lockup"]:
            segments.append({"branch": branches.get(item.getId()), "first": position, "first_cell": item,
                             "lockup": ""})
        segments[-1]["last"] = position
        segments[-1]["last_cell"] = item
    inversions = sum(inverts(item) for _, item in chain["elements"])
    inversions += sum(inverted_on_way.get(item.getName(), False) for _, item in chain["elements"])
    inversions += inverted_on_way.get(f"scan_out[{chain['index']}]", False)
    return segments, inversions


if tables:
    chain_rows = []
    segment_rows = []
    for chain in chains:
        segments, inversions = describe(chain)
        falling_cells = [plain(item.getName()) for item in chain["stages"] if is_falling(item)]
        chain_rows.append([chain["index"], f"scan_in[{chain['index']}]", f"scan_out[{chain['index']}]",
                           f"{chain['length']:g}", len(chain["stages"]),
                           sum(1 for kind, _ in chain["elements"] if kind == "lockup"), len(segments),
                           ("even", "odd")[inversions % 2], " ".join(falling_cells),
                           " ".join(segment["lockup"] for segment in segments if segment["lockup"]),
                           chain["problem"] or ""])
        for number, segment in enumerate(segments):
            segment_rows.append([chain["index"], number, segment["branch"] or "untraced", segment["first"],
                                 segment["last"], segment["last"] - segment["first"] + 1,
                                 plain(segment["first_cell"].getName()), plain(segment["last_cell"].getName()),
                                 segment["lockup"]])
    if "--chains" in tables:
        with open(tables["--chains"], "w", newline="") as output:
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(["chain", "scan_in", "scan_out", "stages", "scan_cells", "lockup_latches", "segments",
                             "inversion", "falling_edge_stage", "lockup_cells", "problem"])
            writer.writerows(chain_rows)
    if "--segments" in tables:
        with open(tables["--segments"], "w", newline="") as output:
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(["chain", "segment", "clock_branch", "first_position", "last_position", "cells",
                             "first_cell", "last_cell", "lockup_after"])
            writer.writerows(segment_rows)
    note(f"chain tables written: {', '.join(tables.values())}")

finish()
