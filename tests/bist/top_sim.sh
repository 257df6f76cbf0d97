#!/usr/bin/env bash
# usage: tests/bist/top_sim.sh [netlist], which simulates the rtl of design.json when no netlist is given
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-}
pin="taskset -c 0-3"

fail() {
  echo "FAIL: $*"
  exit 1
}

for tool in verilator yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# the rtl's assertions judge state before reset, so only netlists start from random values
start="+verilator+rand+reset+0"
if [ -z "$netlist" ]; then
  build=$root/build/sims/bist_rtl
  rm -rf "$build"
  mkdir -p "$build"
  models=(sim/asap7_cells.sv sim/fakeregfile_model.sv sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv)
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  [ -f "$netlist" ] || fail "no netlist $netlist"
  build=$root/build/sims/bist
  start="+verilator+rand+reset+2"
  rm -rf "$build"
  mkdir -p "$build"
  list=$($pin python3 sim/cell_models.py "$netlist" "$build/cells") || fail "cell models"
  mapfile -t models <<< "$list"
  design=("$netlist")
fi

sources=("${models[@]}" "${design[@]}" tests/bist/qrd_bist_top_tb.sv)
built=$(date +%s)
timeout 3600 $pin verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  --top-module qrd_bist_top_tb -Mdir "$build/verilator" -o qrd_bist_top_tb "${sources[@]}" \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; fail "verilator build"; }
echo "verilator build took $(( $(date +%s) - built )) s"

# name, expected outcome, plusargs
cases=(
  "clean|pass|"
  "sa0_matrix|pass|+fault_macro=u_matrix[3] +fault_kind=sa0 +fault_addr=29 +fault_bit=41 +expect_macro=3 +expect_addr=29"
  "sa1_pivot|pass|+fault_macro=u_pivot +fault_kind=sa1 +fault_addr=0 +fault_bit=0 +expect_macro=8 +expect_addr=0"
  "cfin_param|pass|+fault_macro=u_param[1] +fault_kind=cfin +fault_addr=77 +fault_bit=18 +fault_aggr_addr=120 +expect_macro=10 +expect_addr=77"
  "cfid_matrix|pass|+fault_macro=u_matrix[6] +fault_kind=cfid +fault_edge=fall +fault_value=1 +fault_addr=50 +fault_bit=5 +fault_aggr_addr=12 +fault_aggr_bit=60 +expect_macro=6 +expect_addr=50"
  "wrong_macro|fail|+fault_macro=u_matrix[3] +fault_kind=sa0 +fault_addr=29 +fault_bit=41 +expect_macro=4 +expect_addr=29"
)

failures=0
longest=0
seed=1
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected plusargs <<< "$entry"
  log=$build/$name.log
  # shellcheck disable=SC2086
  timeout 600 $pin "$build/verilator/qrd_bist_top_tb" +verilator+seed+$seed $start $plusargs > "$log" 2>&1
  status=$?
  seed=$((seed + 1))
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    outcome=pass
  else
    outcome=fail
  fi
  [ $status -eq 124 ] && outcome=time-out
  report=$(grep -m1 '^status' "$log")
  cycles=$(grep -m1 -o 'FIGURE bist_cycles [0-9]*' "$log" | grep -o '[0-9]*$')
  if [ "$outcome" = "$expected" ]; then
    printf '%-12s %s as expected, %s core cycles: %s\n' "$name" "$outcome" "${cycles:--}" "$report"
    [ "$expected" = pass ] && [ "${cycles:-0}" -gt $longest ] && longest=$cycles
  else
    printf '%-12s %s, expected %s (see %s)\n' "$name" "$outcome" "$expected" "$log"
    grep '^FAIL' "$log" | head -5
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  fail "$failures of ${#cases[@]} runs"
fi
echo "FIGURE bist_cycles $longest"
echo "PASS: ${#cases[@]} runs on ${netlist:-the rtl}, bist within $longest core cycles"
