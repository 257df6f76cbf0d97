#!/usr/bin/env python3
# usage: sim/cell_models.py NETLIST OUTDIR, which prints the model files to compile with NETLIST

import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
hand_models = [os.path.join(root, "sim", name) for name in
               ("asap7_cells.sv", "fakeregfile_model.sv", "fakeregfile_64x64.sv", "fakeregfile_128x64.sv")]
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "endmodule",
            "function", "task", "if", "else", "case", "begin", "end", "supply0", "supply1", "tri", "defparam"}


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def module_names(path):
    with open(path) as source:
        return set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))


def kit_liberty(outdir):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    sources = [path for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_*VT_TT_*.lib*")))
               if "FAKE" not in path and "SRAM" not in path]
    if not sources:
        fail(f"no TT Liberty in {kit}")
    copies = []
    os.makedirs(os.path.join(outdir, "lib"), exist_ok=True)
    for path in sources:
        copy = os.path.join(outdir, "lib", os.path.basename(path).removesuffix(".gz"))
        if not os.path.exists(copy):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rb") as packed, open(copy + ".part", "wb") as plain:
                shutil.copyfileobj(packed, plain)
            os.replace(copy + ".part", copy)
        copies.append(copy)
    return copies


def write_kit_cells(outdir, hand_cells):
    target = os.path.join(outdir, "kit_cells.v")
    script = "".join(f"read_liberty -ignore_miss_func -overwrite {lib}; " for lib in kit_liberty(outdir))

    # the hand-written models replace the kit's, since the clock gate has no function there
    script += "delete " + " ".join(sorted(hand_cells)) + "; "
    script += f"write_verilog -noattr {target}.part"
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(outdir, "kit_cells.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"yosys read_liberty, see {outdir}/kit_cells.log")
    os.replace(target + ".part", target)
    return target


def instances(netlist):
    with open(netlist) as source:
        text = source.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    connected = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;",
                             text, re.M | re.S):
        master = match.group(1)
        if master in keywords:
            continue
        connected[master] = connected.get(master, False) or bool(match.group(3).strip())
    return defined, connected


def main():
    if len(sys.argv) != 3:
        fail("usage: cell_models.py NETLIST OUTDIR")
    netlist, outdir = sys.argv[1], sys.argv[2]
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    if shutil.which("yosys") is None:
        fail("yosys not found")
    os.makedirs(outdir, exist_ok=True)

    hand_cells = set()
    for path in hand_models:
        hand_cells |= module_names(path)
    kit_cells = write_kit_cells(outdir, {name for name in hand_cells if name.endswith(("_L", "_R", "_SL"))})
    known = hand_cells | module_names(kit_cells)

    defined, connected = instances(netlist)
    missing = {master: used for master, used in connected.items() if master not in known and master not in defined}
    unmodelled = sorted(master for master, used in missing.items() if used)
    if unmodelled:
        fail("no simulation model for " + ", ".join(unmodelled))

    physical = os.path.join(outdir, "physical_cells.v")
    with open(physical, "w") as stubs:
        for master in sorted(missing):
            stubs.write(f"module {master};\nendmodule\n\n")

    print("\n".join(hand_models + [kit_cells, physical]))


if __name__ == "__main__":
    main()
