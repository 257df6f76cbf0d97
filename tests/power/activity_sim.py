#!/usr/bin/env python3
# usage: tests/power/activity_sim.py workload|shift NETLIST SAIF

import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
import tomllib

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
chains = 12
shift_cycles = 2000


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run(command, log, limit):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit, cwd=root)
        except subprocess.TimeoutExpired:
            fail(f"time-out after {limit} s: {command[0]}, see {log}")
    return result.returncode


def build(sources, top, folder):
    status = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                  "--top-module", top, "-Mdir", folder, "-o", top] + sources,
                 os.path.join(folder + ".log"), 3600)
    if status != 0:
        fail(f"verilator build, see {folder}.log")
    return os.path.join(folder, top)


def workload_run(design):
    with open(os.path.join(root, "signoff", "qrd.toml"), "rb") as source:
        power = tomllib.load(source).get("power", {})

    # the run that sign-off's power check takes: [power] workload by name,
    # else the run named *workload*, else the first
    runs = {",".join(argument.lstrip("+") for argument in plusargs.split()): plusargs
            for plusargs in design["bench"]["plusargs"]}
    wanted = power.get("workload")
    if wanted is None:
        wanted = next((name for name in runs if "workload" in name), next(iter(runs)))
    if wanted not in runs:
        fail(f"[power] workload {wanted!r} is not the name of a bench run")

    # a window would need the dump to start and stop inside the run
    for key in ("from_ns", "to_ns"):
        if key in power:
            fail(f"[power] {key} is set, and this simulation counts the whole run")
    return runs[wanted].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]


def ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if start is None:
        fail(f"no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M)
    if not found:
        fail(f"no ports of {top} in {netlist}")
    return [(direction, width.strip(), name) for direction, width, name in found]


def record(design, inputs, folder):
    # The workload bench runs on the RTL, and every change at the design's
    # inputs is written with its time, to be replayed on the netlist. Verilator
    # 5.046 stops with an internal error (V3Localize) when it traces this bench.
    packed = "{" + ", ".join(f"bench.dut.{name}" for name in inputs) + "}"
    recorder = os.path.join(folder, "activity_record.sv")
    with open(recorder, "w") as output:
        output.write(f"""`timescale 1ps/1ps

module activity_record;

  {design['bench']['top']} bench ();

  int file;
  string path;
  wire [$bits({packed}) - 1:0] inputs = {packed};

  initial begin
    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "+stimulus is needed");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    $fwrite(file, "%0d %b\\n", $time, inputs);
  end

  always @(inputs)
    $fwrite(file, "%0d %b\\n", $time, inputs);

  final begin
    $fwrite(file, "%0d %b\\n", $time, inputs);
    $fclose(file);
  end

endmodule
""")
    sources = design["files"] + design["bench"]["files"] + [recorder]
    return build(sources, "activity_record", os.path.join(folder, "record"))


def replay(top, port_list, inputs, folder):
    declarations = "".join(f"  {'logic' if direction == 'input' else 'wire'} {width + ' ' if width else ''}{name};\n"
                           for direction, width, name in port_list)
    bench = os.path.join(folder, "activity_replay.sv")
    with open(bench, "w") as output:
        output.write(f"""`timescale 1ps/1ps

module activity_replay;

{declarations}
  {top} dut (.*);

  initial begin
    int file;
    string path;
    longint at;
    logic [$bits({{{', '.join(inputs)}}}) - 1:0] value;

    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "+stimulus is needed");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %b\\n", at, value) == 2) begin
      if (at > $time)
        #(at - $time);
      {{{', '.join(inputs)}}} = value;
    end
    $display("REPLAY DONE %0d ps", $time);
    $finish;
  end

endmodule
""")
    return bench


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("workload", "shift"):
        fail("usage: tests/power/activity_sim.py workload|shift NETLIST SAIF")
    kind, netlist, saif = sys.argv[1], os.path.abspath(sys.argv[2]), os.path.abspath(sys.argv[3])
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    scope = os.environ.get("ACTIVITY_SCOPE", "").split("/")
    if len(scope) != 3 or scope[2] != "dut":
        fail("ACTIVITY_SCOPE must be WRAPPER/BENCH/dut")
    wrapper, instance, _ = scope

    folder = os.path.join(root, "build", "sims", f"activity_{kind}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    models = subprocess.run([sys.executable, "sim/cell_models.py", netlist, os.path.join(folder, "cells")],
                            stdout=subprocess.PIPE, text=True, cwd=root)
    if models.returncode != 0:
        fail("cell models")

    with open(os.path.join(root, "design.json")) as source:
        design = json.load(source)
    started = time.time()
    stimulus = os.path.join(folder, "stimulus.txt")
    if kind == "workload":
        port_list = ports(netlist, design["top"])
        inputs = [name for direction, _, name in port_list if direction == "input"]
        plusargs = workload_run(design)
        recorder = record(design, inputs, folder)
        log = os.path.join(folder, "record.log")
        status = run([recorder] + plusargs + [f"+stimulus={stimulus}"], log, 600)
        with open(log) as source:
            lines = [line.strip() for line in source if line.strip()]
        if status != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
            fail(f"workload run on the RTL did not pass, see {log}")
        print(f"workload on the RTL ({' '.join(plusargs)}):")
        for line in lines:
            if line.startswith("FIGURE") or line.startswith("workload:"):
                print(f"  {line}")
        bench = "activity_replay"
        bench_files = [replay(design["top"], port_list, inputs, folder)]
        plusargs = [f"+stimulus={stimulus}"]
        done = "REPLAY DONE"
    else:
        # random data from a random start state, so every scan flop toggles
        # about every second cycle
        generator = random.Random(1)
        with open(stimulus, "w") as output:
            output.writelines(f"{generator.getrandbits(chains):03x}\n" for _ in range(shift_cycles))
        bench = "qrd_scan_tb"
        bench_files = ["tests/scan/qrd_scan_tb.sv"]
        plusargs = [f"+stimulus={stimulus}", f"+samples={os.path.join(folder, 'samples.txt')}",
                    "+verilator+rand+reset+2", "+verilator+seed+7"]
        done = f"SHIFT DONE {shift_cycles} cycles"

    # the bench is instantiated as it is, so the dump sits in a wrapper
    top = os.path.join(folder, f"{wrapper}.sv")
    with open(top, "w") as output:
        output.write(f"module {wrapper};\n\n  {bench} {instance} ();\n\n  initial begin\n"
                     f"    $dumpfile(\"{saif}.part\");\n    $dumpvars(0, {wrapper}.{instance}.dut);\n"
                     "  end\n\nendmodule\n")

    os.makedirs(os.path.dirname(saif), exist_ok=True)
    simulator = build(["--trace-saif", "--trace-underscore"] + models.stdout.split() + [netlist] + bench_files + [top],
                      wrapper, os.path.join(folder, "netlist"))
    built = time.time()
    log = os.path.join(folder, "netlist.run.log")
    status = run([simulator] + plusargs, log, 600)
    with open(log) as source:
        finished = any(line.startswith(done) for line in source)
    if status != 0 or not finished:
        fail(f"{kind} simulation of the netlist did not complete, see {log}")
    os.replace(saif + ".part", saif)
    print(f"builds and runs {built - started:.0f} s, netlist run {time.time() - built:.0f} s")
    print(f"PASS: {kind} activity of {netlist} in {saif}")


if __name__ == "__main__":
    main()
