# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (run route-2)](runs/route2_final.png)

**Status: not signed off.** The RTL passes its testbench, with coverage and mutants in CI, and is frozen
(below). Placed timing meets its 5% bound on both fast clocks. The flow runs to a routed and streamed
database (route-2: no overflow, no routing violation, DRC and LVS clean in sign-off), and the full
sign-off run on it (signoff-1) ends SIGNOFF FAIL: 25 checks pass, and slack (all three modes), electrical (slew
and capacitance) and rtl (the match of the final netlist to the RTL) fail; runs/README.rst gives its
checks one by one. signoff/pending
lists every open item with its figure.

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | bench-5 (`test=workload`), f949b11 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | bench-5 (`test=workload`), f949b11 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | bench-5 (`test=sweep`), f949b11 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf |
| size | about 48,000 instances | 112,819 cells at synthesis, 121,538 instances placed with `CACHE_ENTRIES` = 4 (122,714 and 131,646 with 8); 124,546 in the final database, fillers aside | place-6 (f949b11), place-4 (460b394), route-2 (c920511) |
| outline | 1.4:1 at 48% | core 254.9 x 182.0 um, 1.401:1, 49.3% after placement | place-6 (f949b11) |
| SLVT share | at most 32% of cells | 13.0% after placement (14,999 of 115,679); 13.9% after routing (16,444 of 118,687) | place-6 (f949b11); route-2 (c920511) |
| clk_core at 1.0 GHz, SS, after placement | -50 ps | -4.15 ps (TNS -33 ps) | place-6 (f949b11) |
| clk_fab at 1.1 GHz, SS, after placement | -45 ps | +79.3 ps | place-6 (f949b11) |
| setup and hold after routing, every mode and corner | slack >= 0 | func: setup -33.0 ps at SS (168 endpoints, TNS -1.15 ns), hold -0.05 ps at FF (one SRAM write enable); shift and capture miss by up to 0.35 ns and 5.5 ns on scan and controller crossings (below) | signoff-1 on route-2 (c920511) |
| synchroniser stage to stage | at most 60 ps | 55.83 ps, every pair (placement parasitics, ideal clocks); 59.14 ps worst of 29 pairs after routing | place-6 (f949b11); route-2 (c920511), routed SPEF |
| Gray pointer data path | at most 0.7 ns | 151 ps worst bit (placement parasitics); 165.8 ps worst of 16 bits after routing | place-6 (f949b11); route-2 (c920511), routed SPEF |
| skew, insertion delay per domain and mode | 80 ps, 350 ps | skew at most 41 ps; insertion at most 343.8 ps (core, shift) with placement parasitics; after routing, skew at most 56.0 ps, insertion at most 343.6 ps (core, shift) | cts-3 (f949b11); route-2 (c920511), routed SPEF |
| static IR drop | 3% per rail | VDD 1.10%, VSS 1.30% (static, ideal supplies on the 24 M7 pin shapes of each rail) | signoff-1 on route-2 (c920511) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | bench-5, f949b11 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | bench-5, f949b11 |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains (controller synthesised to cells) | `make occ`, 5227932 |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | `make xprop`, 5227932 |
| scan shift through every chain | every chain | 16 chains, 14,228 flops, pattern out as shifted in, on place-5 and on the final database | `make scan-shift`, place-5 (d901ccf), route-2 (c920511) |

## RTL freeze

The RTL is frozen as it stands in rtl/, unchanged since commit d901ccf. At placement (place-6) it gives
15,835 um2 of standard cells, the 5,846 taps' 170 um2 included, and 7,022 um2 of macros (eight
`fakeram_256x64` and five `fakeregfile_128x64`), on a core of 46,393 um2. Later RTL changes need a reason
from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification and interface description (doc/), the review table, the Murphi models of the
cache messages and the pipeline (`make model`), the RTL of every unit, and a testbench whose twelve runs
pass on the RTL, with coverage and mutants over their bars in CI. The flow runs from synthesis through
placement (with setup repair), the clock trees, global and detailed routing to the final database and
GDS, with our macro, pin, channel, grid, scan-swap and stitching, synchroniser, trunk and repair hooks.
Placed timing meets the 5% bound. On the routed database (route-2, signoff-1) these sign-off checks pass:
lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and goals.
Our own checks all pass on it and each fails on its bad input: clock trees (80 ps skew, 350 ps insertion,
every domain and mode), scan shift through all 16 chains, four-state simulation after each reset, SLVT
share and outline, Gray pointer paths and synchroniser stages, both controllers' netlist simulation,
floorplan and scan.

Open (each in signoff/pending with its figure):

- Timing after routing (signoff-1 on route-2). func: setup -33.0 ps at SS on 168 endpoints of the CRC
  checker's alignment cone, hold -0.05 ps at FF on one SRAM write enable. shift: setup -0.35 ns on the
  fabric controller's two gate enables (clk_fab into gates clocked by scan_clk, timed at edges 1 ps
  apart), hold -58 to -64 ps on 24 to 78 crossings that one scan clock joins in shift mode, and output hold
  -8 ps on 32 `cfg_rdata` outputs at FF. capture: setup -4.4 ns from `scan_in` into the scan flops' SI pins
  and -5.5 ns from the chains' last flops to `scan_out`, which capture does not use, and hold -24 ps on one
  SI pin. The flow repairs timing against the functional constraints only, and the test-mode constraints carry no exception for these
  test-mode paths yet.
- The ECO stage (flow/eco.tcl) repairs setup and hold on the routed database with extracted parasitics
  and routes the changed nets again. Its first run (eco-1) repaired setup to +0.23 ps by its own
  estimate and added 172 hold buffers, but its detailed routing was killed for want of memory while
  signoff-1 ran beside it, so it is off unless `ECO=1` and has no signed-off result yet; it does not yet
  repair slew.
- Slew and capacitance: 585 pins over the specification's 320 ps slew at SS (worst 401 ps), and one to
  four over 23.04 fF (worst 24.57 fF at FF), in every mode.
- The `rtl` check: 6,448 of 14,083 registers fail, 171 because their next states differ from the RTL
  and 6,277 because their cones hold registers it could not pair (690 of the RTL, 485 of the netlist). The final netlist is proved equal to the
  synthesised one (`equiv`) and passes every bench run from four starts (`gatesim`); the cause, a real
  difference or the pairing of registers that synthesis renamed or merged, is not yet analysed.
- Size. About 2.3 times the planned 48,000 instances at every `CACHE_ENTRIES` in range; `CACHE_ENTRIES` is
  4, the nearest. The datapath sets the size; it is reported, not padded or cut.
- `ddp_tready` reaches only the hold select of the DDP output and skid registers, as AXI4-Stream needs on
  the edge that takes a beat; everything else sees it through a register.
- Three of the thirty mutants survive (a FIFO write queue's backlog on macro 4, the victim register's
  pending flag, the aligner's context-write decode), and one of the twenty in control (the discarded-chunk
  count at a fabric reset, which the interface bounds only loosely). runs/README.rst gives why no test at
  the ports reaches each.

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off; only its
verdict SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, and `rumur` (Debian package)
for the Murphi models.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/leduc_mrx.toml --only lock,design,bench,coverage,mutants`: the testbench's twelve runs on the RTL, coverage and the mutant draw |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow into `build/flow`, a database per stage |
| `make flow-clean_finish final ECO=1` | the final stage again with the ECO on the routed database (flow/eco.tcl), not yet part of `make signoff` |
| `make views` | GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF and constraints into `build/views` |
| `make signoff` | everything from a clean build folder to the views, then `signoff run` and every own check below |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | our check of the placed design against the floorplan and scan targets (`make check-floorplan-bad` shows it failing on a bad input) |
| `make ci` | what CI runs (`.ci/run`): bench, place (with its setup repair), early, floorplan check |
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
| flow/ | the flow settings and our hooks (scan swap, macros, pins, channels, power grid, scan stitch, clock trunks, repair, routing layers, the ECO on the routed database, final views) |
| scripts/ | the floorplan and scan check, the target checks, the crossing-path check and the clock-tree report |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | the table of runs and a record of each run that decided something |
