#!/usr/bin/env python3
# Power by unit and cell class from signoff's per-instance power and the final netlist
#
# usage: power_units.py INSTANCES_TSV FINAL_NETLIST [--detail FILE]
import argparse
import collections
import re

# Fixed power per macro that signoff adds on top of the Liberty figures (mW)
MACRO_FIXED = {"fakeram_256x64": 1.2, "fakeregfile_128x64": 1.5}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
CLOCK_PORTS = ["clk_core", "clk_fab", "clk_cfg", "scan_clk"]

UNITS = [
    ("aligner.crc", "crc checker"),
    ("aligner", "aligner"),
    ("ingress", "ingress"),
    ("stripper", "marker stripper"),
    ("realigner", "realigner"),
    ("parser", "length parser"),
    ("cache.store", "context store"),
    ("cache", "context cache"),
    ("fifo_write", "fifo write"),
    ("g_fifo", "fifo SRAMs"),
    ("fifo_read", "fifo read"),
    ("ddp_port", "ddp port"),
    ("register_file", "register file"),
    ("cfg_port", "cfg port"),
    ("occ_core", "clock controllers"),
    ("occ_fab", "clock controllers"),
    ("cfg_clock_mux", "clock controllers"),
    ("core_reset_sync", "reset synchronizers"),
    ("fab_reset_sync", "reset synchronizers"),
    ("cfg_reset_sync", "reset synchronizers"),
]
ROWS = [name for _, name in UNITS] + ["top"] + [f"clock tree {port}" for port in CLOCK_PORTS] + ["unattributed"]
ROWS = list(dict.fromkeys(ROWS))
CLASSES = ["clock", "register", "combinational", "sram"]


def unit_of(name):
    # only a dotted name carries its hierarchy; clkbuf_5_7_0_aligner does not
    if "." not in name:
        return None
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return unit
    return "top"


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
    identifier = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "endmodule"):
            continue
        name = name.lstrip("\\")
        cells[name] = {"master": master, "inputs": [], "outputs": []}
        for pin, expression in connection.findall(pins):
            nets = [net.lstrip("\\") for net in identifier.findall(expression)
                    if not re.fullmatch(r"\d+'[bhd]\w+", net)]
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                    cells[name]["outputs"].append(net)
                else:
                    sinks[net].append((name, pin))
                    cells[name]["inputs"].append((pin, net))
    return cells, drivers, sinks


def cell_class(master):
    if master in MACRO_FIXED:
        return "sram"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    return "combinational"


def clock_cells(cells, sinks):
    found = {}
    seen = set()
    for port in CLOCK_PORTS:
        frontier = [port]
        while frontier:
            net = frontier.pop()
            for name, pin in sinks.get(net, []):
                kind = cell_class(cells[name]["master"])
                if kind != "combinational" or name in found:
                    continue
                found[name] = port
                for output in cells[name]["outputs"]:
                    if output not in seen:
                        seen.add(output)
                        frontier.append(output)
    return found


def spread(labels, expand, vote):
    # breadth first from labelled cells, each new cell taking the majority of its labelled neighbours
    frontier = set(labels)
    while frontier:
        candidates = set()
        for name in frontier:
            candidates.update(other for other in expand(name) if other not in labels)
        found = {}
        for name in candidates:
            votes = collections.Counter(labels[other] for other in vote(name) if other in labels)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        labels.update(found)
        frontier = set(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="signoff power/instances.tsv")
    parser.add_argument("netlist", help="final netlist (6_final.v)")
    parser.add_argument("--detail", help="write instance, unit, class and mW per line")
    args = parser.parse_args()

    cells, drivers, sinks = read_netlist(args.netlist)
    clocks = clock_cells(cells, sinks)

    # Named cells first
    labels = {}
    for name in cells:
        unit = unit_of(name)
        if name in clocks and unit in (None, "top"):
            labels[name] = f"clock tree {clocks[name]}"
        elif unit:
            labels[name] = unit
    named = len(labels)

    # Loads first, then drivers. A macro's input logic is left to its drivers, so that the
    # write data and address selects count with the FIFO and cache units, not the SRAMs.
    def loads(name):
        return [sink for net in cells[name]["outputs"] for sink, _ in sinks.get(net, [])
                if sink not in clocks and cells[sink]["master"] not in MACRO_FIXED]

    def sources(name):
        return [drivers[net] for _, net in cells[name]["inputs"] if net in drivers and drivers[net] not in clocks]

    spread(labels, sources, loads)
    by_loads = len(labels) - named
    spread(labels, loads, sources)
    by_sources = len(labels) - named - by_loads

    table = collections.defaultdict(float)
    counts = collections.Counter()
    detail = open(args.detail, "w") if args.detail else None
    missing = 0
    with open(args.instances) as stream:
        next(stream)
        for line in stream:
            name, master, _, _, _, total = line.rstrip("\n").split("\t")
            milliwatts = float(total) * 1e3
            if name not in cells:
                missing += 1
                if milliwatts == 0.0:
                    continue
            kind = "clock" if name in clocks else cell_class(master)
            unit = labels.get(name, "unattributed")
            if kind == "sram":
                milliwatts += MACRO_FIXED[master]
            table[unit, kind] += milliwatts
            counts[unit, kind] += 1
            if detail:
                detail.write(f"{name}\t{unit}\t{kind}\t{milliwatts:.6f}\n")
    if detail:
        detail.close()

    header = f"{'unit':22s}" + "".join(f"{kind:>15s}" for kind in CLASSES) + f"{'total mW':>12s}"
    print(header)
    totals = collections.Counter()
    for unit in ROWS:
        row = [table[unit, kind] for kind in CLASSES]
        if not any(row):
            continue
        for kind, value in zip(CLASSES, row):
            totals[kind] += value
        print(f"{unit:22s}" + "".join(f"{value:15.3f}" for value in row) + f"{sum(row):12.3f}")
    print(f"{'total':22s}" + "".join(f"{totals[kind]:15.3f}" for kind in CLASSES) + f"{sum(totals.values()):12.3f}")
    print()
    print(f"cells named by hierarchy {named}, traced by loads {by_loads}, by sources {by_sources}, "
          f"left {len(cells) - len(labels)}; clock cells {len(clocks)}; "
          f"instances.tsv rows without a netlist cell {missing} (physical only)")
    print("cell counts: " + ", ".join(f"{kind} {sum(counts[unit, kind] for unit in ROWS)}" for kind in CLASSES))


if __name__ == "__main__":
    main()
