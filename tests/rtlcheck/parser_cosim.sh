#!/usr/bin/env bash
# Random co-simulation of the length parser's RTL against its synthesised netlist (Verilator)
set -euo pipefail

cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
netlist=${NETLIST:-build/rtlcheck/case/results/asap7/parser/base/1_2_yosys.v}
build=${COSIM_BUILD:-build/rtlcheck/cosim_parser}
seeds=${SEEDS:-1 2 3 4 5 6}
cycles=${CYCLES:-1000000}
jobs=${JOBS:-3}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# CASE names a sed script that is run over a copy of the netlist, to see the check fail on it
case_file=${CASE:-}

if [ ! -f "$netlist" ]; then
  echo "PARSER COSIM FAIL: no netlist at $netlist (make rtl-parser-case builds it)"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build/lib"
cp "$netlist" "$build/netlist.v"
if [ -n "$case_file" ]; then
  sed -i -f "$case_file" "$build/netlist.v"
  if cmp -s "$netlist" "$build/netlist.v"; then
    echo "PARSER COSIM FAIL: $case_file changes nothing in the netlist"
    exit 1
  fi
  echo "applied $case_file:"
  diff "$netlist" "$build/netlist.v" || true
fi

# Cell models from the kit's Liberty functions. The netlist has no clock gate.
if grep -q -E '\bICG[A-Za-z0-9_]+' "$build/netlist.v"; then
  echo "PARSER COSIM FAIL: the netlist has a clock gate, which has no model here"
  exit 1
fi
libs=()
for group in AO OA SIMPLE INVBUF SEQ; do
  for flavour in LVT RVT SLVT; do
    source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* | head -n 1)
    zcat -f "$source_lib" > "$build/lib/${group}_$flavour.lib"
    libs+=("$build/lib/${group}_$flavour.lib")
  done
done

# The netlist keeps the RTL's module name, so it is flattened and renamed.
yosys -q -l "$build/netlist.log" -p "
  read_liberty -ignore_miss_func ${libs[*]}
  read_verilog $build/netlist.v
  hierarchy -top leduc_mrx_length_parser
  flatten
  opt_clean
  rename leduc_mrx_length_parser leduc_mrx_length_parser_netlist
  write_verilog -noattr $build/netlist_flat.v
"

# Random start values (x-initial unique) for every register without reset, in both models
verilator --binary --timing -O3 --x-initial unique --x-assign unique -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SYMRSVDWORD \
  --top-module parser_cosim --Mdir "$build/obj" -o parser_cosim \
  rtl/leduc_mrx_pkg.sv rtl/leduc_mrx_marker_stripper.sv rtl/leduc_mrx_realigner.sv \
  rtl/leduc_mrx_length_parser.sv "$build/netlist_flat.v" tests/rtlcheck/parser_cosim.sv \
  > "$build/verilator.log" 2>&1 || {
  tail -n 40 "$build/verilator.log"
  echo "PARSER COSIM FAIL: Verilator cannot build the co-simulation"
  exit 1
}

# seeds side by side
start=$(date +%s)
for seed in $seeds; do
  echo "$seed"
done | xargs -P "$jobs" -I{} sh -c \
  "$build/obj/parser_cosim +verilator+seed+{} +verilator+rand+reset+2 +seed={} +cycles=$cycles > $build/seed_{}.log 2>&1 || true"
seconds=$(( $(date +%s) - start ))

status=0
total_cycles=0
total_headers=0
total_mismatches=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  grep -E "^(MISMATCH|COSIM)" "$log" || true
  line=$(grep "^COSIM PASS\|^COSIM FAIL" "$log" || true)
  if [ -z "$line" ]; then
    tail -n 5 "$log"
    echo "seed $seed gave no result"
    status=1
    continue
  fi
  read -r run_cycles run_headers run_mismatches <<< "$(echo "$line" | \
    sed -E 's/.* cycles ([0-9]+) headers ([0-9]+) .* mismatches ([0-9]+)$/\1 \2 \3/')"
  total_cycles=$((total_cycles + run_cycles))
  total_headers=$((total_headers + run_headers))
  total_mismatches=$((total_mismatches + run_mismatches))
  if [ "$run_mismatches" -ne 0 ] || [ "$run_cycles" -ne "$cycles" ]; then
    status=1
  fi
done

count=$(echo $seeds | wc -w)
if [ "$status" -eq 0 ]; then
  verdict=PASS
else
  verdict=FAIL
fi
echo "PARSER COSIM $verdict: $count seeds, $total_cycles cycles, $total_headers headers, $total_mismatches mismatches ($seconds s)"
exit $status
