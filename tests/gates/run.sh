#!/usr/bin/env bash
# Macro clock gates in shift, capture and functional mode, on the netlist of a placed or routed database
set -euo pipefail

cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
odb=${ODB:-build/flow/results/asap7/leduc_mrx/base/3_place.odb}
build=${GATES_BUILD:-build/scripts/gates}
patterns=${PATTERNS:-6}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# CASE names a Tcl file that breaks the netlist after the trace, to see the run fail
case_file=${CASE:-}

if [ ! -f "$odb" ]; then
  echo "FAIL: no database $odb"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build/lib"

# Chains, gates and netlist
status=0
ODB=$odb OUT=$build CASE=$case_file openroad -no_init -exit tests/gates/netlist.tcl 2>&1 | tee "$build/netlist.log" \
  || status=$?
if [ "$status" -ne 0 ] || [ ! -s "$build/netlist.v" ] || [ ! -s "$build/chains.txt" ] || [ ! -s "$build/gates.svh" ]; then
  echo "FAIL: no netlist, chain table or gate table from $odb"
  exit 1
fi

# Cell models, with our own model of the clock gates, for which Yosys reads no function
libs=()
for group in AO OA SIMPLE INVBUF SEQ; do
  for flavour in LVT RVT SLVT; do
    source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* | head -n 1)
    zcat -f "$source_lib" > "$build/lib/${group}_$flavour.lib"
    libs+=("$build/lib/${group}_$flavour.lib")
  done
done
yosys -q -l "$build/cells.log" -p "
  read_liberty -ignore_miss_func ${libs[*]}
  opt_clean -purge
  write_verilog -noattr $build/cells.v
"

gates=$(grep -o -E '^ *ICG[A-Za-z0-9_]+' "$build/netlist.v" | sort -u || true)
: > "$build/clock_gates.v"
for gate in $gates; do
  sed "s/\bICG_CELL\b/$gate/" tests/scan/clock_gate_model.v >> "$build/clock_gates.v"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Werror-MULTIDRIVEN \
  --top-module gates_tb -Mdir "$build/obj" --build-jobs 4 -j 4 -I"$build" \
  tests/gates/gates_tb.sv "$build/netlist.v" "$build/cells.v" "$build/clock_gates.v" \
  tests/scan/fakeram_256x64.v sim/fakeregfile_128x64.sv > "$build/verilator.log" 2>&1 || {
  grep -E "^%(Error|Warning)" "$build/verilator.log" | head -n 20
  echo "FAIL: the netlist does not build for simulation"
  exit 1
}

# Flops start from random values, as after power-up
status=0
"$build/obj/Vgates_tb" +chains="$build/chains.txt" +patterns="$patterns" \
  +verilator+rand+reset+2 +verilator+seed+11 > "$build/sim.log" 2>&1 || status=$?
grep -v "^- " "$build/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^GATES PASS" "$build/sim.log"; then
  echo "FAIL: macro clock gate simulation of $odb"
  exit 1
fi
echo "PASS: macro clock gate simulation of $odb"
