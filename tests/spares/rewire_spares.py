import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))

import spare_naming  # noqa: E402

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")

source, target, listing = sys.argv[1:4]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# the input pin of a combinational cell nearest a spare, on a plain signal net
def nearest_input(spare, taken):
    x, y = centre(spare)
    best = None
    for inst in block.getInsts():
        master = inst.getMaster()
        if (spare_naming.parse(inst.getName()) or master.isBlock() or master.isSequential()
                or master.getType() in PHYSICAL_TYPES or inst.getName() in taken):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if (iterm.isInputSignal() and net is not None and net.getSigType() == "SIGNAL"
                    and not net.isDoNotTouch() and len(net.getBTerms()) == 0):
                distance = abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y)
                if best is None or distance < best[0]:
                    best = (distance, iterm)
                break
    return best[1]


# a NAND put in front of a functional input: its first input moves off the tie
# net onto that input's net, and its output drives the input
nand = block.findInst(spare_naming.cell_name(0, "nand2"))
load = nearest_input(nand, set())
nand.setDoNotTouch(False)
first = [iterm for iterm in nand.getITerms() if iterm.isInputSignal()][0]
tie_net = first.getNet()
tie_net.setDoNotTouch(False)
first.disconnect()
first.connect(load.getNet())
output = [iterm for iterm in nand.getITerms() if iterm.isOutputSignal()][0]
patched = odb.dbNet_create(block, "spare_trial_nand_out")
output.connect(patched)
load.disconnect()
load.connect(patched)
nand.setDoNotTouch(True)
tie_net.setDoNotTouch(True)

# a tie net that holds a functional input low
tie = block.findInst(spare_naming.cell_name(1, spare_naming.TIE_KIND))
held = nearest_input(tie, {load.getInst().getName()})
tie_net = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0].getNet()
tie_net.setDoNotTouch(False)
held.disconnect()
held.connect(tie_net)
tie_net.setDoNotTouch(True)

odb.write_db(database, target)
with open(listing, "w") as used:
    used.write("cell\tisland\tkind\tfunction\n")
    used.write(f"{nand.getName()}\t{spare_naming.island_tag(0)}\tnand2\tin front of "
               f"{load.getInst().getName()}/{load.getMTerm().getName()}\n")
    used.write(f"{tie.getName()}\t{spare_naming.island_tag(1)}\t{spare_naming.TIE_KIND}\tholds "
               f"{held.getInst().getName()}/{held.getMTerm().getName()} low\n")
print(f"{nand.getName()} in front of {load.getInst().getName()}/{load.getMTerm().getName()}, "
      f"{tie.getName()} holding {held.getInst().getName()}/{held.getMTerm().getName()}; "
      f"written to {target} and {listing}")
