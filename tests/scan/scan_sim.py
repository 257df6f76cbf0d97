#!/usr/bin/env python3
# usage: tests/scan/scan_sim.py NETLIST [CHAINS_JSON], where CHAINS_JSON defaults to reports/scan_chains.json beside NETLIST

import json
import os
import random
import re
import shutil
import string
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
build = os.path.join(root, "build", "sims", "scan")
pin = ["taskset", "-c", "0-3"]
chains = 12
flush_pattern = (0, 0, 1, 1)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run(command, log, limit):
    with open(log, "w") as output:
        try:
            result = subprocess.run(pin + command, stdout=output, stderr=subprocess.STDOUT, timeout=limit, cwd=root)
        except subprocess.TimeoutExpired:
            fail(f"time-out after {limit} s: {command[0]}, see {log}")
    return result.returncode


def expected_chains(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    expected = {}
    try:
        for chain in report["chains"]:
            kinds = [cell["kind"] for cell in chain["cells"]]
            flops = kinds.count("flop")
            falling = kinds.count("falling")
            expected[chain["index"]] = {"stages": float(chain["stages"]), "flops": flops, "falling": falling,
                                        "parity": (flops + falling) % 2}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"unexpected format in {path}: {error!r}")
    return expected


def bit(word, chain):
    digit = word[len(word) - 1 - chain // 4]
    return (int(digit, 16) >> (chain % 4)) & 1 if digit in string.hexdigits else None


def follows(outputs, inputs, delay, parity, first, last):
    for cycle in range(first, last):
        if outputs[cycle] is None or outputs[cycle] != inputs[cycle - delay] ^ parity:
            return False
    return True


def delays(inputs, rises, stream, longest):
    return [(delay, parity) for delay in range(longest + 1) for parity in (0, 1)
            if follows(rises, inputs, delay, parity, delay, stream)]


def measure(inputs, rises, falls, stream, longest):
    matches = delays(inputs, rises, stream, longest)
    if len(matches) != 1:
        return None
    delay, parity = matches[0]
    total = len(inputs)
    at_rise = all(falls[cycle] == rises[cycle + 1] for cycle in range(delay, total - 1))
    at_fall = all(falls[cycle] == rises[cycle] for cycle in range(delay, total - 1))
    if at_rise == at_fall:
        return None
    mismatches = sum(rises[cycle] != inputs[cycle - delay] ^ parity for cycle in range(stream + delay, total))
    return {"delay": delay, "half": int(at_fall), "parity": parity, "flush": mismatches}


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: tests/scan/scan_sim.py NETLIST [CHAINS_JSON]")
    netlist = os.path.abspath(sys.argv[1])
    report = sys.argv[2] if len(sys.argv) == 3 else os.path.join(os.path.dirname(netlist), "reports", "scan_chains.json")
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    for tool in ("verilator", "yosys", "taskset"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    expected = expected_chains(report)

    # scan cells of the netlist bound every chain's length
    with open(netlist) as source:
        scan_cells = len(re.findall(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", source.read(), re.M))
    if scan_cells == 0:
        fail(f"no scan flops in {netlist}")

    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    models = subprocess.run(pin + [sys.executable, "sim/cell_models.py", netlist, os.path.join(build, "cells")],
                            stdout=subprocess.PIPE, text=True, cwd=root)
    if models.returncode != 0:
        fail("cell models")

    # random stream twice as long as any chain could be, then the 0011 flush
    stream = 2 * scan_cells + 200
    flush = scan_cells + 64
    generator = random.Random(1)
    inputs = [generator.getrandbits(chains) for _ in range(stream)]
    inputs += [(1 << chains) - 1 if flush_pattern[cycle % 4] else 0 for cycle in range(flush)]
    stimulus = os.path.join(build, "stimulus.hex")
    with open(stimulus, "w") as output:
        output.writelines(f"{value:03x}\n" for value in inputs)

    started = time.time()
    sources = models.stdout.split() + [netlist, "tests/scan/qrd_scan_tb.sv"]
    status = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                  "--top-module", "qrd_scan_tb", "-Mdir", os.path.join(build, "verilator"), "-o", "qrd_scan_tb"]
                 + sources, os.path.join(build, "verilator.log"), 3600)
    if status != 0:
        fail(f"verilator build, see {build}/verilator.log")
    built = time.time()

    samples = os.path.join(build, "samples.txt")
    status = run([os.path.join(build, "verilator", "qrd_scan_tb"), f"+stimulus={stimulus}", f"+samples={samples}",
                  "+verilator+rand+reset+2", "+verilator+seed+7"], os.path.join(build, "sim.log"), 1800)
    if status != 0:
        fail(f"simulation exit status {status}, see {build}/sim.log")
    with open(samples) as source:
        lines = [line.split() for line in source if line.strip()]
    if len(lines) != len(inputs) or any(len(line) != 2 for line in lines):
        fail(f"{len(lines)} samples for {len(inputs)} shift cycles, see {samples}")
    print(f"verilator build {built - started:.0f} s, {len(inputs)} shift cycles in {time.time() - built:.0f} s")

    # every chain against its own input stream
    failures = []
    measured = {}
    print(f"{'chain':>5} {'length':>7} {'parity':>6}  {'expected':>8} {'parity':>6}  {'stream':<6} {'flush':<6} result")
    for chain in range(chains):
        chain_inputs = [(value >> chain) & 1 for value in inputs]
        rises = [bit(line[0], chain) for line in lines]
        falls = [bit(line[1], chain) for line in lines]
        result = measure(chain_inputs, rises, falls, stream, scan_cells)
        want = expected.get(chain)
        want_text = f"{want['stages']:>8g} {('even', 'odd')[want['parity']]:>6}" if want else f"{'-':>8} {'-':>6}"
        if result is None:
            failures.append(f"chain {chain} does not reproduce its scan_in")
            for source in range(chains):
                for delay, parity in delays([(value >> source) & 1 for value in inputs], rises, stream, scan_cells):
                    failures.append(f"chain {chain} shows scan_in[{source}] after {delay} stages")
            print(f"{chain:>5} {'-':>7} {'-':>6}  {want_text}  {'FAIL':<6} {'-':<6} FAIL")
            continue
        stages = result["delay"] + 0.5 * result["half"]
        measured[chain] = stages
        problems = []
        if result["flush"]:
            problems.append(f"{result['flush']} flush bits wrong")
        if want is None:
            problems.append("not in the chain report")
        elif (stages, result["parity"]) != (want["stages"], want["parity"]) or \
                want["stages"] != want["flops"] + 0.5 * want["falling"]:
            problems.append("differs from the chain report")
        failures += [f"chain {chain}: {problem}" for problem in problems]
        print(f"{chain:>5} {stages:>7g} {('even', 'odd')[result['parity']]:>6}  {want_text}  {'ok':<6} "
              f"{'ok' if not result['flush'] else 'FAIL':<6} {'FAIL' if problems else 'ok'}")

    # a chain stage is a scan flop, and the half stage is the falling-edge flop
    flops = sum(int(stages + 0.5) for stages in measured.values())
    if measured:
        print(f"{len(measured)} chains, {flops} scan flops shifted of {scan_cells} in the netlist, "
              f"lengths {min(measured.values()):g} to {max(measured.values()):g} stages")
    if len(expected) != chains:
        failures.append(f"chain report lists {len(expected)} chains")
    if len(measured) == chains and flops != scan_cells:
        failures.append(f"{scan_cells - flops} scan flops are on no chain")

    for failure in failures:
        print(failure)
    if failures:
        fail(f"scan shift of {netlist}")
    print(f"PASS: scan shift through {chains} chains of {netlist}")


if __name__ == "__main__":
    main()
