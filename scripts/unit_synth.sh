#!/bin/bash
# Synthesise one RTL module alone at the flow's synthesis settings (flow/config.mk:
# read_slang, synth -noabc, no adder map, ABC for delay at 1,000 ps on the SS
# libraries of LVT, RVT and SLVT, the flow's don't-use list), and print its
# mapped cells, registers and cell area from Yosys's stat. Used by area-1
# (runs/README.rst) to measure a rework of one unit against the unit as it was.
#
#   scripts/unit_synth.sh MODULE BUILD_FOLDER [RTL_FOLDER]
#
# RTL_FOLDER (default rtl/) holds the sources; the module's parameters keep
# their defaults, so give a wrapper module for an instance with other ones.
set -euo pipefail
if [ $# -lt 2 ]; then echo "usage: $0 MODULE BUILD_FOLDER [RTL_FOLDER]" >&2; exit 2; fi
module=$1
build=$(mkdir -p "$2" && cd "$2" && pwd)
project=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${3:-$project/rtl}" && pwd)
: "${FLOW_HOME:?FLOW_HOME is not set}"
echo "create_clock -name clk_core -period 1000 [get_ports -quiet clock]" > "$build/unit.sdc"
verilog=$(ls "$rtl"/*.sv | sort | tr '\n' ' ')
make -s -j1 -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$project/flow/config.mk" \
  WORK_HOME="$build" DESIGN_NAME="$module" DESIGN_NICKNAME="$module" \
  VERILOG_FILES="$verilog" SDC_FILE="$build/unit.sdc" NUM_CORES=1 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*" \
  "$build/results/asap7/$module/base/1_2_yosys.v" > "$build/synth.log" 2>&1 \
  || { tail -20 "$build/synth.log" >&2; echo "unit_synth: synthesis of $module failed" >&2; exit 1; }
stat="$build/reports/asap7/$module/base/synth_stat.txt"
[ -s "$stat" ] || { echo "unit_synth: no $stat" >&2; exit 1; }
python3 - "$stat" "$module" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cells = re.search(r"^\s*(\d+)\s+[\d.E+-]+\s+cells\s*$", text, re.M) or re.search(r"Number of cells:\s+(\d+)", text)
area = re.search(r"Chip area for (?:top )?module.*?:\s+([\d.]+)", text)
regs = sum(int(n) for n, name in re.findall(r"^\s*(\d+)\s+[\d.E+-]+\s+(\S*DFF\S*|\S*SDF\S*)\s*$", text, re.M))
if not cells or not area:
    sys.exit("unit_synth: cells or area not found in " + sys.argv[1])
print(f"unit_synth: {sys.argv[2]} cells {cells.group(1)} registers {regs} area_um2 {float(area.group(1)):.1f}")
PY

# worst register-to-register path at SS, wires and placement left out, to compare logic depth
netlist="$build/results/asap7/$module/base/1_2_yosys.v"
libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib* | tr '\n' ' ')
cat > "$build/timing.tcl" <<TCL
foreach lib {$libs $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib} { read_liberty \$lib }
read_verilog $netlist
link_design $module
create_clock -name clk -period 1000 [get_ports -quiet {clk read_clk write_clk}]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -format summary -digits 1
exit
TCL
sta -no_init -exit "$build/timing.tcl" > "$build/timing.log" 2>&1
awk '/^Startpoint/ {getline; getline; if (NF >= 3) {printf "unit_timing: worst register path %.1f ps of 1000, %s -> %s\n", 1000 - $NF, $1, $(NF - 2); found = 1}}
  END {if (!found) {print "unit_synth: no register path in timing.log" > "/dev/stderr"; exit 1}}' "$build/timing.log"
