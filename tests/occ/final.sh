#!/usr/bin/env bash
# Netlist simulation of the clock controllers as the routed block has them, with SDF at SS and FF
set -euo pipefail

cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
results=${RESULTS:-build/flow/results/asap7/leduc_mrx/base}
build=${OCC_BUILD:-build/occ_final}
extract=${OCC_EXTRACT:-build/occ_final_extract}
model_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell

# CASE names a sed script that breaks the extracted netlist, to see the check fail
case_file=${CASE:-}

odb=$results/6_final.odb
for file in "$odb" "$results/6_final_WC.spef" "$results/6_final_BC.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no $file"
    exit 1
  fi
done

# Netlist and SDF, one openroad session a corner. A session loads the whole
# routed block, so its results are kept for as long as the database, its
# parasitics and the two scripts stay the same.
source_stamp="$(realpath "$odb") $(stat -c %Y "$odb" "$results/6_final_WC.spef" "$results/6_final_BC.spef" | tr '\n' ' ')"
source_stamp+=$(cat scripts/occ_extract.tcl scripts/occ_sdf.tcl | md5sum | cut -d ' ' -f 1)
if [ "$(cat "$extract/source" 2> /dev/null)" != "$source_stamp" ]; then
  rm -rf "$extract"
  for pair in SS:WC FF:BC; do
    corner=${pair%:*}
    spef=$results/6_final_${pair#*:}.spef
    mkdir -p "$extract/$corner"
    echo "== extraction at $corner from $odb and $spef"
    if ! ODB=$odb SPEF=$spef CORNER=$corner OUT=$extract/$corner \
      openroad -no_init -threads 2 -exit scripts/occ_extract.tcl > "$extract/$corner/extract.log" 2>&1; then
      grep -E "^(FAIL|\[ERROR)" "$extract/$corner/extract.log" || tail -n 5 "$extract/$corner/extract.log"
      echo "FAIL: extraction at $corner, see $extract/$corner/extract.log"
      exit 1
    fi
    grep "^occ:" "$extract/$corner/extract.log"
    tclsh scripts/occ_sdf.tcl "$extract/$corner/occ_final.v" "$extract/$corner/block_$corner.sdf" \
      "$corner" "$extract/occ_final_$corner.sdf"
    rm "$extract/$corner/block_$corner.sdf"
  done

  if ! cmp -s "$extract/SS/occ_final.v" "$extract/FF/occ_final.v"; then
    echo "FAIL: the two sessions extracted different netlists"
    exit 1
  fi
  cp "$extract/SS/occ_final.v" "$extract/occ_final.v"
  echo "$source_stamp" > "$extract/source"
else
  echo "== extraction of $odb kept from an earlier run"
fi

rm -rf "$build"
mkdir -p "$build/models"

# Netlist under test
cp "$extract/occ_final.v" "$build/occ_final.v"
if [ -n "$case_file" ]; then
  sed -f "$case_file" "$extract/occ_final.v" > "$build/occ_final.v"
  if cmp -s "$extract/occ_final.v" "$build/occ_final.v"; then
    echo "FAIL: $case_file changes nothing"
    exit 1
  fi
fi
grep -c -E "^  [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ " "$build/occ_final.v" | sed 's/^/netlist: cells /'

# The kit ships RVT models only, and the block mixes three flavours of the
# same functions, so each model is copied for L and SL. The models' 10 ps
# precision would round every annotated delay, so they get the testbench's.
for model in "$model_dir"/asap7sc7p5t_*.v; do
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's|^`timescale 1ns/10ps|`timescale 1ns/100fs|' \
        "$model" > "$build/models/${flavour}_$(basename "$model")"
  done
done

# Without delays, then with the SDF of each corner
failed=0
for run in zero SS FF; do
  flags=(-DOCC_FINAL)
  if [ "$run" != zero ]; then
    flags+=(-gspecify -ginterconnect "-DOCC_SDF=\"$extract/occ_final_$run.sdf\"")
  fi

  echo "== cell delays: $run"
  if ! iverilog -g2012 "${flags[@]}" -o "$build/occ_tb_$run.vvp" -s occ_tb \
    tests/occ/occ_tb.sv "$build/occ_final.v" "$build"/models/*.v \
    2> >(grep -v -E "sorry: ifnone with an edge-sensitive path|Timing checks are not supported" >&2); then
    echo "FAIL: the netlist does not build for simulation"
    exit 1
  fi

  status=0
  vvp -n "$build/occ_tb_$run.vvp" > "$build/sim_$run.log" 2>&1 || status=$?
  grep -v -E "^(ERROR|SDF)" "$build/sim_$run.log" || true
  grep -E "^(ERROR|SDF (ERROR|WARNING))" "$build/sim_$run.log" | head -n 20 || true
  if [ "$status" -ne 0 ] || ! grep -q "^OCC PASS" "$build/sim_$run.log" || grep -q "^SDF ERROR" "$build/sim_$run.log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: clock controllers of $odb"
  exit 1
fi
echo "PASS: clock controllers of $odb"
