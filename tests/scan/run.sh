#!/usr/bin/env bash
# Scan shift simulation of the netlist of a placed or routed database
set -euo pipefail

cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
odb=${ODB:-build/flow/results/asap7/leduc_mrx/base/3_place.odb}
build=${SCAN_BUILD:-build/scripts/scan}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# CASE names a Tcl file that breaks the netlist after the chains are traced, to see the run fail
case_file=${CASE:-}

if [ ! -f "$odb" ]; then
  echo "FAIL: no database $odb"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build/lib"

# Chains and netlist
ODB=$odb OUT=$build CASE=$case_file openroad -no_init -exit tests/scan/netlist.tcl 2>&1 | tee "$build/netlist.log"
if [ ! -s "$build/netlist.v" ] || [ ! -s "$build/chains.txt" ]; then
  echo "FAIL: no netlist or chain table from $odb"
  exit 1
fi

# Cell models. Yosys gives every cell its Liberty function, but reads no
# function for the clock gates, so those come from our own model.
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

# Verilator is two-state, so a net with two drivers is an error here rather
# than the unknown value that a four-state simulator would shift out.
verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Werror-MULTIDRIVEN \
  --top-module scan_tb -Mdir "$build/obj" --build-jobs 3 -j 3 \
  tests/scan/scan_tb.sv "$build/netlist.v" "$build/cells.v" "$build/clock_gates.v" \
  tests/scan/fakeram_256x64.v sim/fakeregfile_128x64.sv > "$build/verilator.log" 2>&1 || {
  grep -E "^%(Error|Warning)" "$build/verilator.log" | head -n 20
  echo "FAIL: the netlist does not build for simulation"
  exit 1
}

# Flops start from random values, as after power-up
status=0
"$build/obj/Vscan_tb" +chains="$build/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$build/sim.log" 2>&1 || status=$?
grep -v "^- " "$build/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$build/sim.log"; then
  echo "FAIL: scan shift simulation of $odb"
  exit 1
fi
echo "PASS: scan shift simulation of $odb"
