#!/usr/bin/env python3
import os
import re
import sys

from check_report import check, finish, note

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff")
CONSTRAINT_TYPES = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")

# ports without arcs for a written reason, beside the supplies and the ports
# held by case analysis. An entry with a condition applies only in the modes
# whose constraints hold that port at that value
NO_ARCS = [
    ("tap_tck", ("test_mode", "1"),
     "the test clock mux feeds the TAP from clk while test_mode is 1"),
]

# inputs with a setup arc and no hold arc, each for a written reason, in the
# modes whose constraints hold the condition's port at that value. Every
# other input with a setup arc must have a hold arc as well
NO_HOLD = [
    ("rst_n", ("test_mode", "0"),
     "asynchronous while test_mode is 0: bounded to one period into its synchronizer, hold cut"),
]


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text.strip().strip('"').strip()


GROUP_OPEN = re.compile(r"^(\w+)\s*\(([^()]*)\)\s*\{$")
COMPLEX = re.compile(r"^(\w+)\s*\(([^(){}]*)\)\s*;?$")
SIMPLE = re.compile(r'^(\w+)\s*:\s*("[^"]*"|[^\s";:{}()]+)\s*;?$')


def read_liberty(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = Group("file", [])
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                return None, f"line {number}: closing brace without a group"
            stack.pop()
            continue
        match = GROUP_OPEN.match(line)
        if match:
            group = Group(match.group(1), [unquote(name) for name in match.group(2).split(",") if name.strip()])
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = COMPLEX.match(line) or SIMPLE.match(line)
        if not match:
            return None, f"line {number} not understood: {line[:60]}"
        stack[-1].attributes.setdefault(match.group(1), []).append(unquote(match.group(2)))
    if len(stack) != 1:
        return None, f"group {stack[-1].kind}({', '.join(stack[-1].names)}) not closed"
    return root, None


def expand(name):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def ranges(names):
    buses = {}
    singles = []
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = sorted(singles)
    for base in sorted(buses):
        bits = sorted(buses[base], reverse=True)
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] - 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.append(base + "[" + ",".join(str(a) if a == b else f"{a}:{b}" for a, b in runs) + "]")
    return " ".join(parts)


def cell_pins(library, cell):
    widths = {}
    for kind in library.children("type"):
        first = int(kind.attributes["bit_from"][0])
        last = int(kind.attributes["bit_to"][0])
        widths[kind.names[0]] = (first, last)
    pins = {}

    def add(name, direction, timings):
        pin = pins.setdefault(name, {"direction": direction, "timings": []})
        pin["timings"].extend(timings)

    for group in cell.children("pin"):
        for name in group.names:
            add(name, group.attributes.get("direction", [""])[0], group.children("timing"))
    for bus in cell.children("bus"):
        first, last = widths[bus.attributes["bus_type"][0]]
        base = bus.names[0]
        direction = bus.attributes.get("direction", [""])[0]
        for name in expand(f"{base}[{first}:{last}]"):
            add(name, direction, bus.children("timing"))
        for group in bus.children("pin"):
            for name in group.names:
                bits = expand(name if "[" in name else f"{base}[{name}]")
                for bit in bits:
                    add(bit, group.attributes.get("direction", [direction])[0], group.children("timing"))
    return pins


def constraint_kinds(pin):
    kinds = set()
    for timing in pin["timings"]:
        match = CONSTRAINT_TYPES.match(timing.attributes.get("timing_type", ["combinational"])[0])
        if match:
            kinds.add(match.group(1))
    return kinds


def with_arcs(pins):
    found = set()
    strays = set()
    for name, pin in pins.items():
        if pin["direction"] == "output" or (pin["direction"] == "input" and constraint_kinds(pin)):
            found.add(name)
        for timing in pin["timings"]:
            for related in " ".join(timing.attributes.get("related_pin", [])).split():
                members = [related] if related in pins else [bit for bit in pins if bit.startswith(related + "[")]
                found.update(members)
                if not members:
                    strays.add(related)
    return found, strays


def held_ports(sdc_paths):
    held = {}
    for path in sdc_paths:
        with open(path) as source:
            for line in source:
                match = re.match(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\[\]]+))\s*\]", line)
                if match and match.group(1) in ("0", "1", "zero", "one"):
                    value = {"zero": "0", "one": "1"}.get(match.group(1), match.group(1))
                    for port in (match.group(2) or match.group(3)).split():
                        held[port] = (value, os.path.basename(path))
    return held


# arguments and the abstract's supplies
if len(sys.argv) < 4:
    check(False, "usage: check_liberty.py CONSTRAINTS_DIR LEF LIB ...")
    finish()
constraints, lef_path, lib_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
if not os.path.isfile(lef_path):
    check(False, f"abstract {lef_path} exists")
    finish()
lef_pins = {}
pin = None
with open(lef_path) as source:
    for line in source:
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            lef_pins[pin] = ""
        elif pin and len(words) >= 2 and words[0] == "USE":
            lef_pins[pin] = words[1]
        elif pin and words == ["END", pin]:
            pin = None
supplies = {name for name, use in lef_pins.items() if use in ("POWER", "GROUND")}
check(bool(supplies) and len(supplies) < len(lef_pins),
      f"{lef_path}: {len(lef_pins)} pins, supplies {' '.join(sorted(supplies)) or '(none)'}")

# every timing view
for path in lib_paths:
    label = os.path.basename(path)
    match = re.match(r"^(\w+?)_([a-z]+)_([a-z]+)\.lib$", label)
    if not match or match.group(2) not in MODES or match.group(3) not in CORNERS:
        check(False, f"{label} is named TOP_MODE_CORNER.lib with mode {', '.join(MODES)} "
              f"and corner {', '.join(CORNERS)}")
        continue
    top, mode, corner = match.groups()
    if not os.path.isfile(path):
        check(False, f"{label} exists")
        continue
    sdc_paths = [os.path.join(constraints, f"{mode}.sdc"), os.path.join(constraints, "views.sdc")]
    missing = [sdc for sdc in sdc_paths if not os.path.isfile(sdc)]
    if missing:
        check(False, f"{label}: constraints {' '.join(missing)} exist")
        continue

    # library and cell
    root, error = read_liberty(path)
    libraries = root.children("library") if root else []
    cells = libraries[0].children("cell") if len(libraries) == 1 else []
    if error or len(cells) != 1 or cells[0].names != [top] or libraries[0].names != [label[:-4]]:
        check(False, f"{label}: library {label[:-4]} with the single cell {top} "
              f"({error or 'library or cell named otherwise, or not one of each'})")
        continue
    pins = cell_pins(libraries[0], cells[0])
    unlisted = sorted(set(pins) ^ set(lef_pins))
    check(not unlisted, f"{label}: {len(pins)} pins, those of the abstract"
          + (f" (differ: {ranges(unlisted)})" if unlisted else ""))

    # ports without arcs and their reasons
    arcs, strays = with_arcs(pins)
    check(not strays, f"{label}: every related pin is a pin of {top}"
          + (f" (not: {' '.join(sorted(strays))})" if strays else ""))
    held = held_ports(sdc_paths)
    reasons = {name: "supply pin of the abstract" for name in supplies}
    for port, (value, source) in held.items():
        reasons[port] = f"held at {value} by case analysis in {source}"
    for ports, condition, reason in NO_ARCS:
        if condition is None or held.get(condition[0], (None,))[0] == condition[1]:
            for name in expand(ports):
                reasons[name] = reason
    unknown = sorted(name for name in reasons if name not in pins)
    check(not unknown, f"{label}: every port given a reason is a pin"
          + (f" (not: {ranges(unknown)})" if unknown else ""))
    for reason in sorted(set(reasons.values())):
        note(f"{label}: {ranges([name for name in reasons if reasons[name] == reason])}: {reason}")

    bare = [name for name in pins if name not in arcs and name not in reasons]
    check(not bare, f"{label}: {len(arcs & set(pins))} of {len(pins)} pins with arcs, "
          f"{len(set(pins) - arcs)} without, "
          + (f"{len(bare)} of them with no reason: {ranges(bare)}" if bare else "each with a reason"))
    stale = [name for name in pins if name in arcs and name in reasons]
    check(not stale, f"{label}: no port given a reason has arcs"
          + (f" (has: {ranges(stale)})" if stale else ""))

    # inputs timed for setup are timed for hold too, but for a written reason
    hold_reasons = {}
    for ports, condition, reason in NO_HOLD:
        if condition is None or held.get(condition[0], (None,))[0] == condition[1]:
            for name in expand(ports):
                hold_reasons[name] = reason
    setup_only = sorted(name for name, pin in pins.items() if pin["direction"] == "input"
                        and constraint_kinds(pin) == {"setup"})
    for reason in sorted(set(hold_reasons.values())):
        note(f"{label}: {ranges([name for name in hold_reasons if hold_reasons[name] == reason])} "
             f"without a hold arc: {reason}")
    unreasoned = [name for name in setup_only if name not in hold_reasons]
    check(not unreasoned, f"{label}: every input with a setup arc has a hold arc"
          + (f", but for a written reason (without: {ranges(unreasoned)})" if unreasoned else
             f" ({len(setup_only)} without, each with a reason)"))
    held_anyway = sorted(name for name in hold_reasons if "hold" in constraint_kinds(pins.get(name, {"timings": []})))
    check(not held_anyway, f"{label}: no input given a reason to have no hold arc has one"
          + (f" (has: {ranges(held_anyway)})" if held_anyway else ""))

finish()
