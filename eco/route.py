import os
import sys

import openroad

patched_path, nets_path, scratch_path, drc_report = sys.argv[1:5]
threads = os.environ.get("THREADS", "1")
layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
free = {line.strip() for line in open(nets_path) if line.strip()}

# scratch session from a run-time copy of the patched DEF in which every
# other routed net's wiring is FIXED: the router reads such a net as fixed,
# so it neither rips up nor reroutes it, while its wires stay ordinary net
# shapes whose corners the router's rule checks see (a special net's shapes
# would hide them, as the release 1.2 rehearsal found)
scratch_def = scratch_path.replace(".odb", "") + ".def"
held = 0
in_nets = False
name = None
with open(patched_path.replace(".odb", ".def")) as source, open(scratch_def, "w") as target:
    for line in source:
        stripped = line.lstrip()
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
        if in_nets and "+ ROUTED" in line:
            if name in free:
                sys.exit(f"route: patched net {name} still has wiring in the patched DEF")
            line = line.replace("+ ROUTED", "+ FIXED")
            held += 1
        elif in_nets and "+ FIXED" in line and name in free:
            sys.exit(f"route: patched net {name} has fixed wiring in the patched DEF")
        target.write(line)
print(f"route: {held} nets held as fixed wiring, {len(free)} nets to route")

tech = openroad.Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
scratch = openroad.Design(tech)
scratch.readDef(scratch_def)
scratch.evalTclString(f"set_thread_count {threads}")
scratch.evalTclString(f"set_routing_layers -signal {layers}")
scratch.evalTclString("global_route")
scratch.evalTclString(f"detailed_route -verbose 1 -output_drc {drc_report}")
scratch.writeDb(scratch_path)
os.remove(scratch_def)
print(f"route: {len(free)} nets routed in the scratch database")
