#!/bin/sh
# Simulates the constant entry case's RTL against its synthesised netlist (Icarus)
set -e
netlist=$1
out=$2
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
case_dir=$(dirname "$0")
mkdir -p "$out"

yosys -q -p "
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
  read_liberty -ignore_miss_func $libs/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
  read_verilog $netlist
  hierarchy -top constant_entry
  flatten
  rename constant_entry constant_entry_netlist
  write_verilog -noattr $out/netlist_flat.v
"

iverilog -g2012 -o "$out/sim" "$case_dir/constant_entry_tb.sv" "$case_dir/constant_entry.sv" "$out/netlist_flat.v"
vvp -n "$out/sim"
