#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/dft/bist
mkdir -p "$build"
cd "$root"

sources=(
  rtl/qrd_pkg.sv
  sim/asap7_cells.sv
  sim/fakeregfile_model.sv
  sim/fakeregfile_64x64.sv
  sim/fakeregfile_128x64.sv
  rtl/qrd_sync.sv
  rtl/qrd_reset_sync.sv
  rtl/qrd_clock_mux.sv
  rtl/qrd_clock_reset.sv
  rtl/qrd_clock_gate.sv
  rtl/qrd_mbist_collar.sv
  rtl/qrd_sram_64x64.sv
  rtl/qrd_sram_128x64.sv
  rtl/qrd_mbist.sv
  rtl/qrd_tap.sv
  tests/bist/qrd_bist_tb.sv
)

# builds
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  --top-module qrd_bist_tb -Mdir "$build/verilator" -o qrd_bist_tb "${sources[@]}" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; echo "FAIL: verilator build"; exit 1; }
iverilog -g2012 -s qrd_bist_tb -o "$build/qrd_bist_tb.vvp" "${sources[@]}" \
  > "$build/iverilog.log" 2>&1 || { cat "$build/iverilog.log"; echo "FAIL: iverilog build"; exit 1; }

# name, expected outcome, plusargs
cases=(
  "clean|pass|+test=clean"
  "sa0_matrix|pass|+test=fault +fault_macro=u_matrix[5] +fault_kind=sa0 +fault_addr=37 +fault_bit=12 +expect_macro=5 +expect_addr=37"
  "sa1_param|pass|+test=fault +fault_macro=u_param[1] +fault_kind=sa1 +fault_addr=100 +fault_bit=63 +expect_macro=10 +expect_addr=100"
  "cfin_pivot|pass|+test=fault +fault_macro=u_pivot +fault_kind=cfin +fault_addr=20 +fault_bit=3 +fault_aggr_addr=50 +expect_macro=8 +expect_addr=20"
  "cfin_fall_matrix|pass|+test=fault +fault_macro=u_matrix[0] +fault_kind=cfin +fault_edge=fall +fault_addr=3 +fault_bit=62 +fault_aggr_addr=2 +fault_aggr_bit=1 +expect_macro=0 +expect_addr=3"
  "cfid_param|pass|+test=fault +fault_macro=u_param[0] +fault_kind=cfid +fault_addr=90 +fault_bit=7 +fault_aggr_addr=10 +fault_aggr_bit=40 +fault_value=1 +fault_edge=fall +expect_macro=9 +expect_addr=90"
  "cfid_same_word|pass|+test=fault +fault_macro=u_matrix[7] +fault_kind=cfid +fault_addr=63 +fault_bit=0 +fault_aggr_addr=63 +fault_aggr_bit=1 +fault_value=0 +expect_macro=7 +expect_addr=63"
  "same_cycle|pass|+test=fault +fault_macro=u_param +fault_kind=sa1 +fault_addr=5 +fault_bit=0 +expect_macro=9 +expect_addr=5 +expect_flags=600"
  "resets|pass|+test=resets +fault_macro=u_matrix[2] +fault_kind=cfin +fault_edge=fall +fault_addr=44 +fault_bit=9 +fault_aggr_addr=13 +fault_aggr_bit=30 +expect_macro=2 +expect_addr=44"
  "wrong_address|fail|+test=fault +fault_macro=u_matrix[5] +fault_kind=sa0 +fault_addr=37 +fault_bit=12 +expect_macro=5 +expect_addr=36"
  "fault_in_clean|fail|+test=clean +fault_macro=u_pivot +fault_kind=sa1 +fault_addr=0 +fault_bit=0"
)

failures=0
seed=1
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected plusargs <<< "$entry"
  for simulator in verilator icarus; do
    log=$build/$name.$simulator.log
    if [ "$simulator" = verilator ]; then
      # shellcheck disable=SC2086
      "$build/verilator/qrd_bist_tb" +verilator+seed+$seed +verilator+rand+reset+2 $plusargs > "$log" 2>&1
    else
      # shellcheck disable=SC2086
      vvp -n "$build/qrd_bist_tb.vvp" $plusargs > "$log" 2>&1
    fi
    status=$?
    seed=$((seed + 1))
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|VVP ERROR\|%Error' "$log"; then
      outcome=pass
    else
      outcome=fail
    fi
    figure=$(grep -o 'FIGURE bist_cycles [0-9]*' "$log" | head -1)
    if [ "$outcome" = "$expected" ]; then
      printf '%-18s %-9s %s as expected %s\n' "$name" "$simulator" "$outcome" "$figure"
    else
      printf '%-18s %-9s %s, expected %s (see %s)\n' "$name" "$simulator" "$outcome" "$expected" "$log"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures of $(( ${#cases[@]} * 2 )) runs"
  exit 1
fi
echo "PASS: $(( ${#cases[@]} * 2 )) runs"
