#!/usr/bin/env bash
# Netlist simulation of the clock controllers: synthesis to SLVT cells at SS, then Icarus
set -euo pipefail

cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
# OCC_RTL and OCC_TB point at other copies of the controller or the
# testbench, broken ones to see the check fail
occ_rtl=${OCC_RTL:-rtl/leduc_mrx_occ.sv}
occ_tb=${OCC_TB:-tests/occ/occ_tb.sv}
build=${OCC_BUILD:-build/occ}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
model_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf "$build"
mkdir -p "$build/lib" "$build/models"

# SS Liberty, SLVT
libs=()
for group in SEQ_SLVT_SS_nldm_220123 SIMPLE_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120; do
  source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}.lib* | head -n 1)
  zcat -f "$source_lib" > "$build/lib/$group.lib"
  libs+=("$build/lib/$group.lib")
done

# Synthesis
abc_libs=""
for lib in "${libs[@]:1}"; do
  abc_libs+=" -liberty $lib"
done

yosys -q -l "$build/synth.log" -p "
  read_liberty -lib ${libs[*]}
  read_slang --top leduc_mrx_occ rtl/leduc_mrx_synchronizer.sv rtl/leduc_mrx_clock_gate.sv $occ_rtl
  synth -top leduc_mrx_occ -flatten
  dfflibmap -liberty ${libs[0]}
  abc $abc_libs
  opt_clean -purge
  stat
  write_verilog -noattr $build/leduc_mrx_occ.v
"

# The clock path and the synchroniser must keep their instantiated cells
failed=0
for expected in "3 ICGx1_ASAP7_75t_SL" "1 OR2x2_ASAP7_75t_SL" "4 DFFHQNx1_ASAP7_75t_SL u_mode_sync"; do
  read -r count cell instance <<< "$expected"
  found=$(grep -c -E "^ +$cell +[\\]?${instance:-}" "$build/leduc_mrx_occ.v" || true)
  echo "netlist: $found of $count $cell ${instance:-}"
  if [ "$found" -ne "$count" ]; then
    failed=1
  fi
done

# The kit ships RVT models only. SLVT cells share their function, so the
# models are renamed into the build folder. Their paths have no delay, which
# hides a pulse clipped by an enable that changes just after the clock edge,
# so a second copy gives each flop 50 ps to its output and every other arc
# 10 ps, near the SS figures of these cells.
mkdir -p "$build/models_delayed"
for model in "$model_dir"/asap7sc7p5t_*.v; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$build/models/$(basename "$model")"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
      -e '/edge CLK => (Q/s/) = 0;$/) = 0.05;/' \
      -e 's/) = 0;$/) = 0.01;/' \
      "$model" > "$build/models_delayed/$(basename "$model")"
done

for delays in zero delayed; do
  if [ "$delays" = zero ]; then
    models=("$build"/models/*.v)
    specify=""
  else
    models=("$build"/models_delayed/*.v)
    specify="-gspecify"
  fi

  iverilog -g2012 $specify -o "$build/occ_tb_$delays.vvp" -s occ_tb \
    "$occ_tb" "$build/leduc_mrx_occ.v" "${models[@]}" \
    2> >(grep -v -E "sorry: ifnone with an edge-sensitive path|Timing checks are not supported" >&2)

  echo "== cell delays: $delays"
  status=0
  vvp -n "$build/occ_tb_$delays.vvp" > "$build/sim_$delays.log" 2>&1 || status=$?
  grep -v "^ERROR" "$build/sim_$delays.log" || true
  grep "^ERROR" "$build/sim_$delays.log" | head -n 20 || true
  if [ "$status" -ne 0 ] || ! grep -q "^OCC PASS" "$build/sim_$delays.log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: clock controller netlist simulation"
  exit 1
fi
echo "PASS: clock controller netlist simulation"
