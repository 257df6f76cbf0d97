#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_report  # noqa: E402
from check_report import check, finish, note  # noqa: E402

# file in rtl/, original text, mutated text, description
MUTANTS = [
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];", "assign reserved_set = 1'b0;",
     "reserved OR stuck at 0"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];", "assign reserved_set = 1'b1;",
     "reserved OR stuck at 1"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];", "assign reserved_set = |op_code[11:5];",
     "OR input op_code[4] dropped"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];",
     "assign reserved_set = |{op_code[11:6], op_code[4]};", "OR input op_code[5] dropped"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];",
     "assign reserved_set = |{op_code[11:7], op_code[5:4]};", "OR input op_code[6] dropped"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];",
     "assign reserved_set = |{op_code[11:8], op_code[6:4]};", "OR input op_code[7] dropped"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];",
     "assign reserved_set = |{op_code[11:9], op_code[7:4]};", "OR input op_code[8] dropped"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];",
     "assign reserved_set = |{op_code[11:10], op_code[8:4]};", "OR input op_code[9] dropped"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];",
     "assign reserved_set = |{op_code[11], op_code[9:4]};", "OR input op_code[10] dropped"),
    ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];", "assign reserved_set = |op_code[10:4];",
     "OR input op_code[11] dropped"),
    ("qrd_op_queue.sv", "op_code[12] & ~reserved_set", "op_code[12]",
     "AND on op_code[12] removed"),
    ("qrd_op_queue.sv", "op_code[12] & ~reserved_set", "op_code[12] | ~reserved_set",
     "AND on op_code[12] made an OR"),
    ("qrd_op_queue.sv", "op_code[12] & ~reserved_set", "op_code[12] & reserved_set",
     "inversion of the OR dropped at the AND"),
    ("qrd_tap.sv", "32'h2000_D001", "32'h0000_D001",
     "IDCODE bit 29 cleared"),
    ("qrd_tap.sv", "32'h2000_D001", "32'h3000_D001",
     "IDCODE bit 28 set"),
]

# a rewrite that changes no behaviour, so it must survive and fail the check
EQUIVALENT = ("qrd_op_queue.sv", "assign reserved_set = |op_code[11:4];",
              "assign reserved_set = op_code[11:4] != 8'h00;", "OR written as a compare with zero (equivalent)")

# reserved_ops is the short run; errors is the design.json run that holds the same cases
RUNS = ["+test=reserved_ops", "+test=errors"]
RUN_TIMEOUT = 60

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "3", "--output-split-cfuncs", "1000",
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
]

parser = argparse.ArgumentParser(description="hand mutants of the release 1.2 logic against the bench")
parser.add_argument("--equivalent", action="store_true",
                    help="add a mutant that changes no behaviour, which must make the check fail")
parser.add_argument("--jobs", type=int, default=3, help="builds at a time, one CPU each")
arguments = parser.parse_args()

mutants = MUTANTS + ([EQUIVALENT] if arguments.equivalent else [])
work = os.path.join(ROOT, "build", "mutants", "new_logic")
began = time.time()

with open(os.path.join(ROOT, "design.json")) as handle:
    design = json.load(handle)
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
check(shutil.which("verilator") is not None, "verilator found")
check("+test=errors" in bench["plusargs"], "design.json runs +test=errors")
check(all(os.path.isfile(os.path.join(ROOT, path)) for path in design["files"] + bench["files"]),
      "every source that design.json names exists")
check(all(os.path.isfile(os.path.join(ROOT, "rtl", path)) for path, _, _, _ in mutants),
      "every mutated file exists in rtl/")
if check_report.failures:
    finish()

# every original text must stand exactly once, so that the change lands where the table says
applicable = True
for number, (path, original, mutated, description) in enumerate(mutants, 1):
    with open(os.path.join(ROOT, "rtl", path)) as handle:
        count = handle.read().count(original)
    if count != 1 or mutated == original:
        check(False, f"mutant {number} ({description}): '{original}' found {count} times in rtl/{path}")
        applicable = False
if not applicable:
    finish()


def judge(log):
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]

    # verilator's own closing report starts with "- "
    bench_lines = [line for line in lines if not line.startswith("- ")]
    failure = next((line for line in bench_lines if "BENCH FAIL" in line or "%Error" in line), None)
    last = bench_lines[-1] if bench_lines else "no output"
    return last == "BENCH PASS" and failure is None, failure or last


def build_and_run(folder, change, build_jobs):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    if change:
        path, original, mutated = change
        target = os.path.join(folder, "rtl", path)
        with open(target) as handle:
            text = handle.read()
        with open(target, "w") as handle:
            handle.write(text.replace(original, mutated))

    sources = [os.path.join(folder, path) if path.startswith("rtl/") else os.path.join(ROOT, path)
               for path in design["files"]]
    sources += [os.path.join(ROOT, path) for path in bench["files"]]
    objects = os.path.join(folder, "obj")
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(build_jobs), "--Mdir", objects,
               "--top-module", bench["top"], "-o", "bench", "-I" + os.path.join(folder, "rtl"), *sources]
    with open(os.path.join(folder, "build.log"), "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    if not built:
        return None

    results = []
    for plusargs in RUNS:
        name = plusargs.lstrip("+").replace(" +", ",")
        log_path = os.path.join(folder, name + ".log")
        command = [os.path.join(objects, "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
        with open(log_path, "w") as log:
            try:
                code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=RUN_TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                results.append((name, False, f"timeout after {RUN_TIMEOUT} s"))
                continue
        passed, line = judge(log_path)
        if code != 0 and passed:
            passed, line = False, f"exit status {code} after BENCH PASS"
        results.append((name, passed, line))

    # the objects take about 180 MB a build, and the logs are what is kept
    shutil.rmtree(objects, ignore_errors=True)
    return results


def outcome(results):
    parts = []
    for name, passed, line in results:
        message = line.strip().removeprefix("BENCH FAIL: ")
        parts.append(f"{name.removeprefix('test=')} {'passed' if passed else 'failed'} ({message})")
    return ", ".join(parts)


shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)

# the unmutated copy first
results = build_and_run(os.path.join(work, "unmutated"), None, arguments.jobs)
if results is None:
    check(False, f"unmutated copy builds (see {os.path.join(work, 'unmutated', 'build.log')})")
    finish()
check(all(passed for _, passed, _ in results), "unmutated copy: " + outcome(results))
if not all(passed for _, passed, _ in results):
    finish()

# mutants, each built on one CPU
caught = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    futures = [pool.submit(build_and_run, os.path.join(work, f"mutant_{number:02d}"), (path, original, mutated), 1)
               for number, (path, original, mutated, _) in enumerate(mutants, 1)]
    for number, (future, (_, _, _, description)) in enumerate(zip(futures, mutants), 1):
        results = future.result()
        if results is None:
            check(False, f"mutant {number} ({description}) builds (see mutant_{number:02d}/build.log)")
            continue
        failed_runs = sum(not passed for _, passed, _ in results)
        verdict = "caught" if failed_runs == len(results) else "survived" if failed_runs == 0 else "partly caught"
        caught += verdict == "caught"
        check(verdict == "caught", f"mutant {number} ({description}) {verdict}: {outcome(results)}")

note(f"{caught} of {len(mutants)} mutants caught by both runs, {time.time() - began:.0f} s, logs in {work}")
finish()
