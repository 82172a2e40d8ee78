#!/usr/bin/env bash
# The bench's exact FAB_RESET_LOSS test with every synchroniser's capture late by a cycle at random
set -euo pipefail

cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
build=${METASTABILITY_BUILD:-build/scripts/metastability}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
tests=${TESTS:-loss_count}
seeds=${SEEDS:-1 2 3}

# RTL_DIR points at another checkout's rtl/, for example a snapshot of a commit
rtl_dir=${RTL_DIR:-rtl}

# CASE names a sed script that is run over a copy of the RTL, to see the test fail on a broken copy
case_file=${CASE:-}

rm -rf "$build"
mkdir -p "$build/rtl"
cp "$rtl_dir"/*.sv "$build/rtl/"
if [ -n "$case_file" ]; then
  sed -i -f "$case_file" "$build"/rtl/*.sv
  changed=$(diff -rq "$rtl_dir" "$build/rtl" | wc -l || true)
  if [ "$changed" -eq 0 ]; then
    echo "FAIL: $case_file changes no RTL file"
    exit 1
  fi
  echo "applied $case_file:"
  diff -r "$rtl_dir" "$build/rtl" || true
fi
cp tests/metastability/leduc_mrx_synchronizer.sv "$build/rtl/"

# Cell models: the Liberty function of the OR gate, and our own clock gate model
zcat -f "$(ls "$lib_dir"/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_2*.lib* | head -n 1)" > "$build/simple.lib"
yosys -q -l "$build/cells.log" -p "
  read_liberty -ignore_miss_func $build/simple.lib
  opt_clean -purge
  write_verilog -noattr $build/cells.v
"
gates=$(grep -h -o -E '\bICG[A-Za-z0-9_]+' "$build"/rtl/*.sv | sort -u || true)
: > "$build/clock_gates.v"
for gate in $gates; do
  sed "s/\bICG_CELL\b/$gate/" tests/scan/clock_gate_model.v >> "$build/clock_gates.v"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module leduc_mrx_tb \
  --Mdir "$build/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$build/rtl/leduc_mrx_pkg.sv" $(ls "$build"/rtl/*.sv | grep -v _pkg.sv) \
  "$build/cells.v" "$build/clock_gates.v" tests/xprop/fakeram_256x64.v sim/fakeregfile_128x64.sv \
  tb/leduc_mrx_ref.sv tb/leduc_mrx_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 20 "%Error" "$build/build.log" || tail -n 20 "$build/build.log"
  echo "FAIL: the bench does not build with the synchroniser model"
  exit 1
}

failed=0
for test in $tests; do
  for seed in $seeds; do
    log="$build/test=$test.seed=$seed.log"
    "$build/obj/bench" +verilator+seed+$seed +test=$test +sync_late +period_ns=1 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
      echo "PASS: $test, seed $seed, synchronisers late at random"
    else
      grep -m 1 "BENCH FAIL" "$log" || tail -n 3 "$log"
      echo "FAIL: $test, seed $seed, synchronisers late at random"
      failed=1
    fi
  done
done
exit $failed
