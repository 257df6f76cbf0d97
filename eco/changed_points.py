import json
import re
import sys

# registers whose next state differs, from the points that the equivalence
# run of the base against the new RTL's netlist left unproved. Any other
# unproved point stops the patch, since the patch changes registers only
folder = sys.argv[1]
report = json.load(open(f"{folder}/report.json"))
status = report["checks"].get("equiv", {}).get("status")
if status != "fail":
    sys.exit(f"changed points: the equivalence run ended '{status}', where differing registers were expected")

registers = []
for line in open(f"{folder}/equiv/points.txt"):
    line = line.strip()
    if not line:
        continue
    match = re.fullmatch(r"differs registers (\S+)", line)
    if match:
        registers.append(match.group(1))
    elif re.fullmatch(r"only in the final netlist: scan_lockup_\w+", line):
        continue
    else:
        sys.exit(f"changed points: unexpected point '{line}'")
if not registers:
    sys.exit("changed points: no register differs")
print("\n".join(sorted(registers)))
