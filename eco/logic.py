import glob
import re

# functions of the kit's cells, as bit-parallel Python expressions over
# PATTERNS input patterns; a net's value is one integer, a bit a pattern
PATTERN_BITS = 18
PATTERNS = 1 << PATTERN_BITS
ALL = (1 << PATTERNS) - 1


def cell_functions(liberty_files):
    functions = {}
    cell = None
    for path in liberty_files:
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell:
                functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def register_name(instance_name):
    return re.sub(r"\$.*$", "", instance_name.replace("\\", ""))


class Netlist:
    """Combinational logic between registers and ports. Register outputs and
    ports are the inputs; each gets an exhaustive pattern while there are no
    more than PATTERN_BITS of them, so that equal values are a proof."""

    def __init__(self, functions):
        self.functions = functions
        self.drivers = {}
        self.inputs = {}
        self.values = {}

    def add_driver(self, net, instance, master, pin, pins):
        self.drivers[net] = (instance, master, pin, pins)

    def input_value(self, key):
        if key not in self.inputs:
            index = len(self.inputs)
            if index >= PATTERN_BITS:
                raise OverflowError(f"more than {PATTERN_BITS} inputs in the cone")
            period = 1 << index
            if period < 8:
                byte = sum(1 << bit for bit in range(8) if (bit >> index) & 1)
                unit = bytes([byte])
            else:
                unit = bytes(period // 8) + b"\xff" * (period // 8)
            value = int.from_bytes(unit * (PATTERNS // 8 // len(unit)), "little")
            self.inputs[key] = value
        return self.inputs[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.drivers:
            result = self.input_value("port " + net)
        else:
            instance, master, pin, pins = self.drivers[net]
            function = self.functions.get(master, {}).get(pin)
            if function is None or "IQ" in function:
                result = self.input_value("register " + register_name(instance) + " " + pin)
            else:
                names = set(re.findall(r"\w+", function))
                scope = {name: self.value(pins[name]) for name in names if name in pins}
                result = eval(python_expression(function), {}, scope) & ALL
        self.values[net] = result
        return result

    def forget(self):
        self.values = {}


def from_block(block, functions):
    netlist = Netlist(functions)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        pins = {}
        outputs = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = net.getName()
            if iterm.isOutputSignal():
                outputs.append(iterm.getMTerm().getName())
        for pin in outputs:
            netlist.add_driver(pins[pin], inst.getName(), master, pin, pins)
    return netlist


def from_verilog(path, functions):
    """A flat gate-level netlist as Yosys writes it."""
    netlist = Netlist(functions)
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    registers = {}
    for cell, name, body in instance.findall(text):
        if cell in ("module", "input", "output", "wire", "assign") or cell not in functions:
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        for pin, function in functions[cell].items():
            if pin in pins:
                netlist.add_driver(pins[pin], name.lstrip("\\"), cell, pin, pins)
        if any("IQ" in function for function in functions[cell].values()):
            registers[register_name(name)] = pins
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        if source.lstrip("\\") in netlist.drivers:
            netlist.drivers[target.lstrip("\\")] = netlist.drivers[source.lstrip("\\")]
    netlist.registers = registers
    return netlist
