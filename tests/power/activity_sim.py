#!/usr/bin/env python3
# usage: tests/power/activity_sim.py workload|shift NETLIST SAIF [--cycles=N]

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

# output ports whose data counts only while their valid is high
transfer_ports = {"R": ("rrow_valid", "rrow_ready", "rrow_"), "parameter": ("rot_valid", "rot_ready", "rot_")}
resets = ("rst_n", "tap_trst_n")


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
    jobs = str(min(4, len(os.sched_getaffinity(0))))
    status = run(["verilator", "--binary", "--timing", "-j", jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style",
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


def sampler(scope, names):
    # every rising clk edge, as the bench samples its ports
    values = ", ".join(f"{scope}{name}" for name in names)
    return f"""  int trace;
  string trace_path;
  longint edges;

  initial begin
    edges = 0;
    if (!$value$plusargs("outputs=%s", trace_path))
      $fatal(1, "+outputs is needed");
    trace = $fopen(trace_path, "w");
    if (trace == 0)
      $fatal(1, "cannot open %s", trace_path);
    forever begin
      @(posedge {scope}clk);
      edges++;
      $fwrite(trace, "%0d %0d{' %b' * len(names)}\\n", edges, $time, {values});
    end
  end

  final
    $fclose(trace);
"""


def sampled(port_list):
    outputs = [name for direction, _, name in port_list if direction == "output"]
    return outputs + [ready for _, ready, _ in transfer_ports.values()] + list(resets)


def record(design, inputs, names, folder):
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

{sampler("bench.dut.", names)}
endmodule
""")
    sources = design["files"] + design["bench"]["files"] + [recorder]
    return build(sources, "activity_record", os.path.join(folder, "record"))


def replay(top, port_list, inputs, names, folder):
    declarations = "".join(f"  {'logic' if direction == 'input' else 'wire'} {width + ' ' if width else ''}{name};\n"
                           for direction, width, name in port_list)
    bench = os.path.join(folder, "activity_replay.sv")
    with open(bench, "w") as output:
        output.write(f"""`timescale 1ps/1ps

module activity_replay;

{declarations}
  {top} dut (.*);

{sampler("", names)}
  initial begin
    int file;
    string path;
    longint at;
    longint cycles;
    logic [$bits({{{', '.join(inputs)}}}) - 1:0] value;

    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "+stimulus is needed");
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %b\\n", at, value) == 2) begin
      if (at > $time)
        #(at - $time);
      if (cycles > 0 && edges >= cycles)
        break;
      {{{', '.join(inputs)}}} = value;
    end
    $display("REPLAY DONE %0d ps, %0d cycles", $time, edges);
    $finish;
  end

endmodule
""")
    return bench


def read_trace(path, names):
    samples = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != len(names) + 2:
                fail(f"{path} line {number}: {len(fields)} fields, {len(names) + 2} expected")
            samples.append((int(fields[0]), int(fields[1]), dict(zip(names, fields[2:]))))
    if not samples:
        fail(f"no samples in {path}")
    return samples


def transfers(names):
    ports = {}
    for port, (valid, ready, prefix) in transfer_ports.items():
        fields = [name for name in names if name.startswith(prefix) and name not in (valid, ready)]
        if valid not in names or ready not in names or not fields:
            fail(f"no {port} port among the sampled ports")
        ports[port] = (valid, ready, fields)
    return ports


def count_transfers(samples, names):
    ports = transfers(names)
    counts = dict.fromkeys(ports, 0)
    for _, _, values in samples:
        for port, (valid, ready, _) in ports.items():
            if values[valid] == "1" and values[ready] == "1":
                counts[port] += 1
    return counts


def compare(expected_path, actual_path, names, cycles):
    # Every output is compared at every edge once both resets have been
    # asserted and released, since the flops power up at random before that.
    # Data of the R and parameter ports is compared only while its valid is high.
    expected = read_trace(expected_path, names)
    actual = read_trace(actual_path, names)
    if cycles:
        expected = expected[:cycles]
    if len(actual) != len(expected):
        fail(f"the netlist was sampled at {len(actual)} clk edges, the RTL at {len(expected)}")
    ports = transfers(names)
    inputs = set(resets) | {ready for _, ready, _ in ports.values()}
    # scan is stitched after placement, so a final netlist's scan_out carries
    # the chains' last stages where the RTL ties it low
    outputs = [name for name in names if name not in inputs and not name.startswith("scan_out")]

    asserted = set()
    compared = 0
    counts = dict.fromkeys(ports, 0)
    mismatches = []
    for (edge, at, want), (actual_edge, actual_at, got) in zip(expected, actual):
        if (edge, at) != (actual_edge, actual_at):
            fail(f"edge {actual_edge} at {actual_at} ps on the netlist, edge {edge} at {at} ps on the RTL")
        if len(asserted) < len(resets) or any(want[name] != "1" for name in resets):
            asserted.update(name for name in resets if want[name] == "0")
            continue

        compared += 1
        ignored = set()
        for port, (valid, ready, fields) in ports.items():
            if want[valid] != "1":
                ignored.update(fields)
            elif want[ready] == "1":
                counts[port] += 1
        for name in outputs:
            if name not in ignored and got[name] != want[name]:
                mismatches.append((edge, at, name, want[name], got[name]))

    if compared == 0:
        fail("no clk edge after both resets to compare")
    last_edge, last_at, _ = expected[-1]
    print(f"outputs compared at {compared} clk edges, to edge {last_edge} at {last_at} ps: "
          + ", ".join(f"{count} {port} transfers" for port, count in counts.items()))
    for edge, at, name, want, got in mismatches[:10]:
        print(f"  edge {edge} at {at} ps: {name} is {int(got, 2):#x} on the netlist, {int(want, 2):#x} on the RTL")
    if mismatches:
        fail(f"{len(mismatches)} output mismatches between the netlist and the RTL, "
             f"first at clk edge {mismatches[0][0]}")


def main():
    arguments = sys.argv[1:]
    cycles = 0
    if arguments and arguments[-1].startswith("--cycles="):
        count = arguments.pop().removeprefix("--cycles=")
        if not count.isdigit() or int(count) == 0:
            fail("--cycles needs a positive count of clk edges")
        cycles = int(count)
    if len(arguments) != 3 or arguments[0] not in ("workload", "shift"):
        fail("usage: tests/power/activity_sim.py workload|shift NETLIST SAIF [--cycles=N]")
    kind, netlist, saif = arguments[0], os.path.abspath(arguments[1]), os.path.abspath(arguments[2])
    if cycles and kind != "workload":
        fail("--cycles applies to the workload only")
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
        names = sampled(port_list)
        expected = os.path.join(folder, "outputs_rtl.txt")
        actual = os.path.join(folder, "outputs_netlist.txt")
        plusargs = workload_run(design)
        recorder = record(design, inputs, names, folder)
        log = os.path.join(folder, "record.log")
        status = run([recorder] + plusargs + [f"+stimulus={stimulus}", f"+outputs={expected}"], log, 600)
        with open(log) as source:
            lines = [line.strip() for line in source if line.strip()]
        if status != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
            fail(f"workload run on the RTL did not pass, see {log}")
        print(f"workload on the RTL ({' '.join(plusargs)}):")
        for line in lines:
            if line.startswith("FIGURE") or line.startswith("workload:"):
                print(f"  {line}")

        # the recorder's samples must count the transfers that the bench checked
        beats = re.search(r"(\d+) R beats, (\d+) parameter beats", " ".join(lines))
        if beats is None:
            fail(f"no count of R and parameter beats in {log}")
        recorded = count_transfers(read_trace(expected, names), names)
        if (recorded["R"], recorded["parameter"]) != tuple(int(count) for count in beats.groups()):
            fail(f"the recorder saw {recorded['R']} R and {recorded['parameter']} parameter transfers, "
                 f"the bench {beats.group(1)} and {beats.group(2)}")

        bench = "activity_replay"
        bench_files = [replay(design["top"], port_list, inputs, names, folder)]
        plusargs = [f"+stimulus={stimulus}", f"+outputs={actual}"] + ([f"+cycles={cycles}"] if cycles else [])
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
    if kind == "workload":
        compare(expected, actual, names, cycles)
    os.replace(saif + ".part", saif)
    print(f"builds and runs {built - started:.0f} s, netlist run {time.time() - built:.0f} s")
    if cycles:
        print(f"note: the activity covers the first {cycles} clk edges only")
    print(f"PASS: {kind} activity of {netlist} in {saif}")


if __name__ == "__main__":
    main()
