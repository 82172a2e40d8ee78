# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed placement (run place-5)](runs/place5_placed.png)

**Status: not signed off.** The RTL passes its testbench, with coverage and mutants in CI. The flow
reaches detailed placement, and the clock-tree stage and global routing have been tried on an earlier
placement. Placed timing on clk_core still misses its bound, so detailed routing, the GDS and the full
sign-off run have not been made. signoff/pending lists every open target with its figure.

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | bench-3 (`test=workload`), d901ccf |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | bench-3 (`test=workload`), d901ccf |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | bench-3 (`test=sweep`), d901ccf |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf |
| size | about 48,000 instances | 112,819 cells at synthesis, 121,537 placed with `CACHE_ENTRIES` = 4 (122,714 and 131,646 with 8) | place-5 (d901ccf), place-4 (460b394) |
| outline | 1.4:1 at 48% | core 254.9 x 182.0 um, 1.401:1, 49.3% after placement | place-5 (d901ccf) |
| SLVT share | at most 32% of cells | 12.8% after placement (14,780 of 115,678) | place-5 (d901ccf) |
| clk_core at 1.0 GHz, SS | slack >= 0; -50 ps after placement | -241 ps after placement (TNS -56 ns), no clock tree | place-5 (d901ccf) |
| clk_fab at 1.1 GHz, SS | slack >= 0; -45 ps after placement | +78 ps after placement, no clock tree | place-5 (d901ccf) |
| synchroniser stage to stage | at most 60 ps | 61.05 ps, every pair (placement parasitics, ideal clocks) | place-5 (d901ccf) |
| Gray pointer data path | at most 0.7 ns | 152 ps worst bit (placement parasitics) | place-5 (d901ccf) |
| skew, insertion delay per domain and mode | 80 ps, 350 ps | skew at most 62 ps; core insertion 343 ps in func and capture, 356 ps in shift (placement parasitics) | cts-2 (place-5's database, d901ccf) |
| static IR drop | 3% per rail | not run (no routed database) | - |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | commit 34e607d |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | commit 34e607d |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains (controller synthesised to cells) | `make occ`, 5227932 |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | `make xprop`, 5227932 |
| scan shift through every chain | every chain | 16 chains, 14,228 flops, pattern out as shifted in | `make scan-shift`, place-5 (d901ccf) |

## What is closed and what is open

Closed: the specification and interface description (doc/), the review table, the Murphi models of the
cache messages and the pipeline (`make model`), the RTL of every unit, and a testbench whose twelve runs
pass on the RTL, with coverage and mutants over their bars in CI. The flow runs through detailed
placement with our macro, pin, channel, grid, scan-swap and stitching hooks, and our floorplan and scan
check and the early sign-off run pass on the placed database. The logic checks that need no routing
(size, equivalence, structure, crossings, placement, macros) passed on the placed database of commit
460b394 (run logic-2). The clock-tree, global-route, final and hand-off-view hooks, the clock-tree report,
the scan shift simulation, the four-state simulation, the SLVT and outline check and the crossing-path
check are written, and each is seen to fail on a bad input.

Open (each in signoff/pending with its figure):

- Placed timing. clk_core misses by 241 ps after placement, against the 5% bound of -50 ps. The worst paths
  are the length parser's header loop (the 32:1 select of the length, the add and the beat-end compare)
  and the aligner's S8 layout. Timing repair after the clock tree does not converge at this size
  (run cts-1), so the fix has to come from the RTL.
- Size. About 2.3 times the planned 48,000 instances at every `CACHE_ENTRIES` in range; `CACHE_ENTRIES` is
  4, the nearest. The datapath sets the size; it is reported, not padded or cut.
- Synchronisers. Every pair is 1.05 ps over the 60 ps stage-to-stage bound with the plan's SLVT DFFHQNx1.
- Clock trees. The core tree's insertion is 356 ps in shift mode (350 allowed); skew is within 80 ps.
- Not built yet: detailed routing, GDS, hand-off views and the full sign-off run. Hold in shift and capture
  is not repaired by the flow, which reads only the functional constraints.
- `ddp_tready` reaches only the hold select of the DDP output and skid registers, as AXI4-Stream needs on
  the edge that takes a beat; everything else sees it through a register.
- Three of the thirty mutants survive (a FIFO write queue's backlog on macro 4, the victim register's
  pending flag, the aligner's context-write decode), and one of the twenty in control (the discarded-chunk
  count at a fabric reset, which the interface bounds only loosely). runs/README.rst gives why no test at
  the ports reaches each.
- RTL freeze is not declared.

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off; only its
verdict SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, and `rumur` (Debian package)
for the Murphi models.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/leduc_mrx.toml --only lock,design,bench,coverage,mutants`: the testbench's twelve runs on the RTL, coverage and the mutant draw |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow into `build/flow`, a database per stage |
| `make views` | GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF and constraints into `build/views` |
| `make signoff` | everything from a clean build folder to the views, then `signoff run` and every own check below |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | our check of the placed design against the floorplan and scan targets (`make check-floorplan-bad` shows it failing on a bad input) |
| `make ci` | what CI runs (`.ci/run`): bench, place, early, floorplan check |
| `make model` | the Murphi models (outside CI) |
| `make occ`, `make xprop`, `make scan-shift` | netlist simulation of both clock controllers, four-state simulation after each reset, scan shift through every chain |
| `make check-targets`, `make check-crossings`, `make clock-tree` | SLVT share and outline, Gray pointer paths and synchroniser stages, skew and insertion per domain and mode |

Each own check has a `-bad` target that runs it on a broken input from tests/cases and expects it to fail.

`build/` holds every output and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | our model of the `fakeregfile_128x64` macro (the kit's has other ports) |
| tb/ | the top-level testbench and the reference model |
| tests/ | the controllers' netlist simulation, the scan shift and four-state simulations, and inputs the project writes (tests/cases) |
| model/ | the Murphi models of the cache messages and the pipeline |
| constraints/ | one SDC per mode (func, shift, capture) |
| flow/ | the flow settings and our hooks (scan swap, macros, pins, channels, power grid, scan stitch, clock trunks, repair, routing layers, final views) |
| scripts/ | the floorplan and scan check, the target checks, the crossing-path check and the clock-tree report |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | the table of runs and a record of each run that decided something |
