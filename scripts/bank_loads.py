#!/usr/bin/env python3
# Load fraction of every register bank over 32 bits in the workload test's window
#
# usage: scripts/bank_loads.py [--build DIR] [--start NS --end NS]
import argparse
import collections
import json
import os
import re
import subprocess
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
KEEP = {"keep": "00000000000000000000000000000001"}

COUNTER = """`timescale 1ns/1ps
module bank_count #(parameter int NUMBER = 0, parameter int WIDTH = 1, parameter real START = 0.0, parameter real FINISH = 0.0) (
  input wire clock,
  input wire load,
  input wire [WIDTH-1:0] value
);
  longint cycles = 0;
  longint loads = 0;
  longint changes = 0;
  logic [WIDTH-1:0] last;

  always @(posedge clock) begin
    if ($realtime >= START && $realtime < FINISH) begin
      cycles++;
      if (load === 1'b1) loads++;
      if (value !== last) changes++;
    end
    last = value;
  end

  final $display("BANK %0d %0d %0d %0d %0d", NUMBER, WIDTH, cycles, loads, changes);
endmodule

module power_top;
  leduc_mrx_tb bench();
  bank_counters counters();
endmodule
"""


def run(command, log):
    with open(log, "w") as stream:
        if subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"FAIL: {command[0]}, see {log}")


def instance_path(module_name):
    # read_slang names each elaborated copy module$leduc_mrx.path
    scope = module_name.split("$", 1)[1] if "$" in module_name else ""
    return scope.split(".", 1)[1] if "." in scope else ""


def hierarchical(path):
    parts = ["power_top", "bench", "dut"] + (path.split(".") if path else [])
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*", part) else "\\" + part + " " for part in parts)


def find_banks(design, minimum):
    groups = []
    for module_name, module in design["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        names = {}
        for net, wire in module["netnames"].items():
            hidden = wire.get("hide_name", 0)
            for bit in wire["bits"]:
                if isinstance(bit, int) and (bit not in names or (names[bit][1] and not hidden)):
                    names[bit] = (net, hidden)
        banks = collections.defaultdict(list)
        for cell in module["cells"].values():
            if cell["type"] in FLOPS:
                q = cell["connections"]["Q"]
                bank = re.sub(r"\[\d+\]$", "", names[q[0]][0]) if q[0] in names else "unnamed"
                banks[bank].append(cell)
        for bank, cells in sorted(banks.items()):
            width = sum(len(cell["connections"]["Q"]) for cell in cells)
            if width <= minimum:
                continue
            # One counter for each clock, enable and synchronous reset
            merged = {}
            for cell in cells:
                connections = cell["connections"]
                parameters = cell["parameters"]
                enable = connections.get("EN", ["1"])[0]
                inverted = enable != "1" and int(parameters.get("EN_POLARITY", "1"), 2) == 0
                reset = None
                # $sdffe resets regardless of its enable, $sdffce only with it
                if cell["type"] in ("$sdff", "$sdffe"):
                    reset = (connections["SRST"][0], int(parameters["SRST_POLARITY"], 2))
                key = (connections["CLK"][0], enable, inverted, reset)
                merged.setdefault(key, []).extend(connections["Q"])
            for (clock, enable, inverted, reset), q in merged.items():
                groups.append({"module": module_name, "bank": bank, "width": width, "clock": clock,
                               "enable": enable, "inverted": inverted, "reset": reset, "q": q})
    return groups


def add_probes(design, groups, start, end):
    lines = ["`timescale 1ns/1ps", "module bank_counters;"]
    for number, group in enumerate(groups):
        netnames = design["modules"][group["module"]]["netnames"]
        scope = hierarchical(instance_path(group["module"]))
        probe = f"power_probe_{number}"
        netnames[probe + "_clock"] = {"bits": [group["clock"]], "attributes": KEEP}
        netnames[probe + "_q"] = {"bits": group["q"], "attributes": KEEP}
        terms = []
        if group["enable"] in ("0", "1"):
            terms.append(f"1'b{group['enable']}")
        else:
            netnames[probe + "_enable"] = {"bits": [group["enable"]], "attributes": KEEP}
            terms.append(("!" if group["inverted"] else "") + f"{scope}.{probe}_enable")
        if group["reset"]:
            netnames[probe + "_reset"] = {"bits": [group["reset"][0]], "attributes": KEEP}
            terms.append(f"({scope}.{probe}_reset == 1'b{group['reset'][1]})")
        lines.append(f"  bank_count #(.NUMBER({number}), .WIDTH({len(group['q'])}), .START({start}), .FINISH({end})) count_{number} (")
        lines.append(f"    .clock({scope}.{probe}_clock), .load({' || '.join(terms)}), .value({scope}.{probe}_q));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def summarize(groups, log, start, end):
    window = {}
    banks = collections.OrderedDict()
    for line in open(log):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1].startswith("workload_window_"):
            window[fields[1]] = float(fields[2])
        if len(fields) != 6 or fields[0] != "BANK":
            continue
        number, bits, cycles, loads, changes = (int(field) for field in fields[1:])
        group = groups[number]
        bank = banks.setdefault((group["module"], group["bank"]),
                                {"width": group["width"], "cycles": cycles, "loads": 0, "changes": 0, "bits": 0, "enables": set()})
        bank["enables"].add(group["enable"] not in ("0", "1"))
        bank["loads"] += bits * loads
        bank["changes"] += bits * changes
        bank["bits"] += bits
    if window != {"workload_window_start_ns": start, "workload_window_end_ns": end}:
        sys.exit(f"FAIL: the bench reports the window {window}, the counters used {start} to {end}")

    rows = []
    for (module_name, bank), figures in banks.items():
        total = figures["bits"] * figures["cycles"]
        load = figures["loads"] / total
        change = figures["changes"] / total
        enable = {frozenset([True]): "yes", frozenset([False]): "none"}.get(frozenset(figures["enables"]), "part")
        rows.append((figures["width"] * (1 - load), figures["width"] * (1 - change),
                     instance_path(module_name), bank, figures["width"], enable, figures["cycles"], load, change))
    rows.sort(key=lambda row: (-row[0], -row[1], row[2], row[3]))
    print(f"{'unit':14s} {'bank':22s} {'bits':>5s} {'enable':>6s} {'cycles':>6s} {'loads':>6s} {'changes':>7s} {'bits idle':>9s} {'bits unchanged':>14s}")
    for idle, unchanged, unit, bank, width, enable, cycles, load, change in rows:
        print(f"{unit:14s} {bank:22s} {width:5d} {enable:>6s} {cycles:6d} {load:6.3f} {change:7.3f} {idle:9.1f} {unchanged:14.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/bank_loads")
    parser.add_argument("--start", type=float, default=1699.3, help="window start (ns) the workload test reports")
    parser.add_argument("--end", type=float, default=9712.3, help="window end (ns)")
    parser.add_argument("--minimum", type=int, default=32)
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    build = args.build
    os.makedirs(build, exist_ok=True)
    libs = sorted(os.path.join(kit, name) for name in os.listdir(kit)
                  if re.match(r"asap7sc7p5t_(AO|OA|SIMPLE|INVBUF|SEQ)_(L|R|SL)VT_TT_nldm_\d+\.lib", name))
    macros = [os.path.join(kit, "fakeram_256x64.lib"), os.path.join(kit, "fakeregfile_128x64.lib")]
    rtl = ["rtl/leduc_mrx_pkg.sv"] + sorted(os.path.join("rtl", name) for name in os.listdir("rtl")
                                            if name.endswith(".sv") and name != "leduc_mrx_pkg.sv")

    # Flop enables as Yosys finds them
    run(["yosys", "-q", "-l", f"{build}/elaborate.log", "-p",
         "".join(f"read_liberty -lib {lib}\n" for lib in libs + macros) +
         "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --no-implicit-memories "
         f"--top leduc_mrx {' '.join(rtl)}\n"
         "hierarchy -top leduc_mrx\nproc\nopt\nwreduce\nopt_dff\nopt_clean\n"
         f"write_json {build}/elaborated.json"], f"{build}/elaborate.out")

    # Probes on each bank's clock, enable and value
    design = json.load(open(f"{build}/elaborated.json"))
    groups = find_banks(design, args.minimum)
    open(f"{build}/bank_counters.sv", "w").write(add_probes(design, groups, args.start, args.end))
    open(f"{build}/power_top.sv", "w").write(COUNTER)
    json.dump(design, open(f"{build}/probed.json", "w"))
    run(["yosys", "-q", "-l", f"{build}/netlist.log", "-p",
         f"read_json {build}/probed.json\nbwmuxmap\nopt_clean\nwrite_verilog -noattr {build}/probed.v"],
        f"{build}/netlist.out")

    # Cell models from Liberty, with the clock gate model that Liberty lacks
    run(["yosys", "-q", "-l", f"{build}/cells.log", "-p",
         "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs) +
         f"opt_clean -purge\nwrite_verilog -noattr {build}/cells.v"], f"{build}/cells.out")
    model = open("tests/scan/clock_gate_model.v").read()
    gates = sorted(set(re.findall(r"\bICG\w+", open(f"{build}/probed.v").read())))
    open(f"{build}/clock_gates.v", "w").write("".join(re.sub(r"\bICG_CELL\b", gate, model) for gate in gates))
    cells = open(f"{build}/cells.v").read()
    for gate in gates:
        cells = re.sub(rf"module {gate}\b.*?endmodule\n", "", cells, flags=re.S)
    open(f"{build}/cells.v", "w").write(cells)

    # Bench build and workload test, as signoff builds the bench
    run(["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", f"{build}/obj",
         "--cc", "--main", "--exe", "--build", "-j", "4", "--prefix", "Vpower", "--top-module", "power_top",
         "-o", "power", "--x-initial", "unique", "--x-assign", "unique", "-Itb",
         f"{build}/cells.v", f"{build}/clock_gates.v", "tests/xprop/fakeram_256x64.v", "sim/fakeregfile_128x64.sv",
         f"{build}/probed.v", "tb/leduc_mrx_ref.sv", "tb/leduc_mrx_tb.sv",
         f"{build}/bank_counters.sv", f"{build}/power_top.sv"], f"{build}/build.log")
    run([f"{build}/obj/power", "+verilator+seed+1", "+test=workload", "+period_ns=1"], f"{build}/workload.log")
    if not any(line.startswith("BENCH PASS") for line in open(f"{build}/workload.log")):
        sys.exit(f"FAIL: the workload test did not pass, see {build}/workload.log")

    summarize(groups, f"{build}/workload.log", args.start, args.end)


if __name__ == "__main__":
    main()
