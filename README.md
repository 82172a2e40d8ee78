# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed placement (run place-3)](runs/trial_placed.png)

**Status: not signed off.** The RTL passes its testbench; the flow has reached detailed placement. Clock
trees, routing, GDS and the full sign-off run have not been made yet, and the design is twice the planned
size. Open items are listed below; every check that CI runs passed when last run here, so signoff/pending is empty.

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | bench-1 (`test=workload`), 04a76d5 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.002 | bench-1 (`test=workload`), 04a76d5 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | bench-1 (`test=sweep`), 04a76d5 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 2.25 ns to spare | bench-1 (`test=latency`), 04a76d5 |
| size | about 48,000 instances | 110,295 cells at synthesis, 112,860 placed (101,559 at synthesis with `CACHE_ENTRIES` = 4) | place-3 (9f2645d), synth-ce4 |
| outline | 1.4:1 at 48% | 249.9 x 178.5 um, 1.400:1, 49.2% after placement | place-3 (9f2645d) |
| SLVT share | at most 32% of cells | 18.5% at synthesis (20,392 of 110,295) | place-3 (9f2645d) |
| clk_core at 1.0 GHz, SS | slack >= 0 | -383 ps after placement (TNS -836 ns), no clock tree | place-3 (9f2645d) |
| clk_fab at 1.1 GHz, SS | slack >= 0 | -177 ps after placement, no clock tree | place-3 (9f2645d) |
| synchroniser stage to stage | at most 60 ps | 1.05 ps short after placement (worst pair, cfg acknowledge) | place-3 (9f2645d) |
| Gray pointer data path | at most 0.7 ns | bounded in the constraints; not yet measured | - |
| skew, insertion delay per domain and mode | 80 ps, 350 ps | no clock tree yet | - |
| static IR drop | 3% per rail | not run | - |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 and the control draw passed (22 of 30 at first) | mutants-2 (1556615), mutants-1 (04a76d5) |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains (RTL synthesised to cells) | `tests/occ/run.sh`, 2ea8bba |

## What is closed and what is open

Closed: the specification and interface description (doc/), the review table with the thirteen
findings of the plan's review and six cases of a second review, the Murphi models of the cache messages
and the pipeline (`make model`, nine runs, 5 min 23 s), the RTL of every unit, and a testbench whose
twelve runs all pass on the RTL under `signoff run --only lock,design,bench`. The flow runs through
detailed placement with our macro, pin, channel, grid, scan-swap and stitching hooks; our floorplan
and scan check passes on the placed database, and the early sign-off run (`signoff run --early`)
passes on it.

Open:

- Size. The design synthesises to about 110,000 cells, 2.3 times the planned 48,000, at every
  `CACHE_ENTRIES` in range. The datapath's skid buffers, lane tables and the aligner (about 30,000 cells
  with the CRC checker) set the size; it is reported, not padded or cut.
- Timing. After placement clk_core misses by 383 ps (aligner.s8_valid into the S8 registers, a
  high-fanout enable) and clk_fab by 177 ps (macro read data into the DDP output register); the 5% bound
  after placement (-50 ps and -45 ps) is not met. The causes are in the RTL: wide load enables driven by
  one flop, and ddp_tready in the output register's enable.
- `ddp_tready` drives the DDP port's load enables before a flip-flop, against the rule that every input
  lands in a register first.
- Mutants: four of the thirty drawn survive (two in the FIFO write queue's fifth entry, which the queue
  limit may make unreachable, the victim register's pending flag, whose stuck value only repeats
  write-backs, and the aligner's context-write decode); they need better tests or proofs.
- Not yet built: scan chains in the flow beyond the swap and the first stitch, clock trees, routing, GDS,
  the full sign-off run, coverage, and the own scripts for skew, SLVT, the Gray path and the
  four-state simulation.

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off; only its
verdict SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, and `rumur` (Debian package)
for the Murphi models.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/leduc_mrx.toml --only lock,design,bench,mutants`: the testbench's twelve runs on the RTL and the mutant draw |
| `make synth`, `make floorplan`, `make place` | the flow into `build/flow`, a database per stage |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | our check of the placed design against the floorplan and scan targets (`make check-floorplan-bad` shows it failing on a bad input) |
| `make ci` | what CI runs (`.ci/run`): bench, place, early, floorplan check |
| `make model` | the Murphi models (outside CI) |
| `tests/occ/run.sh` | netlist simulation of both on-chip clock controllers |

`build/` holds every output and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | our model of the `fakeregfile_128x64` macro (the kit's has other ports) |
| tb/ | the top-level testbench and the reference model |
| tests/ | the controllers' netlist simulation, and inputs the project writes (tests/cases) |
| model/ | the Murphi models of the cache messages and the pipeline |
| constraints/ | one SDC per mode (func, shift, capture) |
| flow/ | the flow settings and our hooks (scan swap, macros, pins, channels, power grid, scan stitch) |
| scripts/ | the floorplan and scan check |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | the table of runs and a record of each run that decided something |
