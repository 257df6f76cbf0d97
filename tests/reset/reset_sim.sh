#!/usr/bin/env bash
# usage: tests/reset/reset_sim.sh NETLIST
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-}
build=$root/build/sims/reset
pin="taskset -c 0-3"

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -n "$netlist" ] || fail "usage: tests/reset/reset_sim.sh NETLIST"
[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$build"
mkdir -p "$build"

list=$($pin python3 sim/cell_models.py "$netlist" "$build/cells") || fail "cell models"
mapfile -t models <<< "$list"

timeout 1800 $pin iverilog -g2012 -s qrd_reset_tb -o "$build/qrd_reset_tb.vvp" \
  "${models[@]}" "$netlist" tests/reset/qrd_reset_tb.sv > "$build/iverilog.log" 2>&1 \
  || { tail -20 "$build/iverilog.log"; fail "iverilog build"; }

start=$(date +%s)
timeout 1800 $pin vvp -n "$build/qrd_reset_tb.vvp" > "$build/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -v '^VCD\|\$finish called' "$build/sim.log"
echo "simulation took ${seconds} s"

[ $status -eq 124 ] && fail "time-out after 1800 s"
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q 'VVP ERROR' "$build/sim.log" && fail "simulation error, see $build/sim.log"
grep -q 'BENCH FAIL' "$build/sim.log" && fail "unknown control outputs after reset, see $build/sim.log"
grep -q '^BENCH PASS' "$build/sim.log" || fail "no verdict from the testbench"
echo "PASS: no control output unknown after reset in $netlist"
