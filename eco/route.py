import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires

patched_path, nets_path, scratch_path = sys.argv[1:4]
threads = os.environ.get("THREADS", "1")
layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
free = {line.strip() for line in open(nets_path) if line.strip()}

# scratch session from the DEF: every other routed net becomes a special net
# with its shapes as special wires, so that the router routes the patched
# nets around them and cannot move them
tech = openroad.Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
scratch = openroad.Design(tech)
scratch.readDef(patched_path.replace(".odb", ".def"))
scratch_block = scratch.getBlock()
held = wires.hold_as_special(scratch_block, free)
print(f"route: {held} nets held as special wires, {len(free)} nets to route")
scratch.evalTclString(f"set_thread_count {threads}")
scratch.evalTclString(f"set_routing_layers -signal {layers}")
scratch.evalTclString("global_route")
scratch.evalTclString("detailed_route -verbose 1")
scratch.writeDb(scratch_path)
print(f"route: {len(free)} nets routed in the scratch database")
