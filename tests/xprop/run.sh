#!/usr/bin/env bash
# Four-state simulation of the RTL through each reset, in Icarus
set -euo pipefail

cd "$(dirname "$0")/../.."

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
build=${XPROP_BUILD:-build/scripts/xprop}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# CASE names a sed script that is run over a copy of the RTL, to see the test fail on a broken copy
case_file=${CASE:-}

# FRONTEND=slang simulates the RTL as the flow's read_slang elaborates it,
# with its processes turned into plain Verilog by Yosys, in place of the RTL
# files themselves
frontend=${FRONTEND:-icarus}

# RTL_DIR points at another checkout's rtl/, for example a snapshot of a commit
rtl_dir=${RTL_DIR:-rtl}

rm -rf "$build"
mkdir -p "$build/lib" "$build/rtl"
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

# Cell models: Liberty functions from Yosys, and our own clock gate model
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
gates=$(grep -h -o -E '\bICG[A-Za-z0-9_]+' "$build"/rtl/*.sv | sort -u || true)
: > "$build/clock_gates.v"
for gate in $gates; do
  sed "s/\bICG_CELL\b/$gate/" tests/scan/clock_gate_model.v >> "$build/clock_gates.v"
done

# Design sources. Read directly, Icarus must parse the RTL as it stands, so
# a construct that only read_slang takes fails the test here.
case "$frontend" in
  icarus)
    design=("$build/rtl/leduc_mrx_pkg.sv" $(ls "$build"/rtl/*.sv | grep -v _pkg.sv))
    ;;
  slang)
    yosys -q -l "$build/elaborate.log" -p "
      read_liberty -lib ${libs[*]} $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
      read_slang --compat=vcs --keep-hierarchy --ignore-assertions --top leduc_mrx \
        $build/rtl/leduc_mrx_pkg.sv $(ls "$build"/rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')
      setattr -unset init
      hierarchy -top leduc_mrx
      proc
      bmuxmap
      demuxmap
      bwmuxmap
      opt_clean
      write_verilog -noattr $build/leduc_mrx_elaborated.v
    " || {
      echo "FAIL: read_slang cannot elaborate the RTL"
      exit 1
    }
    design=("$build/leduc_mrx_elaborated.v")
    ;;
  *)
    echo "FAIL: FRONTEND is icarus or slang, not $frontend"
    exit 1
    ;;
esac

iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb tests/xprop/xprop_tb.sv "${design[@]}" \
  "$build/cells.v" "$build/clock_gates.v" tests/xprop/fakeram_256x64.v sim/fakeregfile_128x64.sv \
  > "$build/iverilog.log" 2>&1 || {
  grep -v "sorry: constant selects" "$build/iverilog.log" | head -n 40
  echo "FAIL: Icarus cannot build the design ($frontend)"
  exit 1
}

status=0
vvp -n "$build/xprop.vvp" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ "$status" -ne 0 ] || ! grep -q "^XPROP PASS" "$build/sim.log"; then
  echo "FAIL: four-state reset simulation ($frontend)"
  exit 1
fi
echo "PASS: four-state reset simulation ($frontend)"
