# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (run route-3)](runs/route3_final.png)

**Status: not signed off.** The last full sign-off run (signoff-5, commit a308f8b) reads SIGNOFF OPEN on
one routed database: route-3, built from an empty build folder by the flow of commit 63864da, then the
ECO stage's four flavor swaps (eco-2) and one net split by a buffer and routed again (eco-route-1).
Every check passes but rtl, which stands in signoff/pending as a `tool:` row: the check fails 253
registers of the length parser because of one register that synthesis replaces by the constant it
always loads. A 45-line case shows the command wrong (`make rtl-constant-case`), and our co-simulation
of the parser's RTL against its netlist stands in (`make rtl-parser-cosim`, 6 million cycles, no
mismatch).

Setup and hold meet in func, shift and capture at SS, TT and FF (worst setup +1.08 ps; worst hold
+0.09 ps, in shift at FF), and no pin is over its slew or capacitance limit. Those margins are thin.

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | bench-5 (`test=workload`), f949b11 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | bench-5 (`test=workload`), f949b11 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | bench-5 (`test=sweep`), f949b11 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf |
| size | first estimate about 48,000 instances | 116,874 cells at synthesis and 130,300 instances in the final database, fillers aside, with `CACHE_ENTRIES` = 4; where the cells go is in the specification (section Size) | route-3 (63864da) |
| outline | 1.4:1 at 48%; die at most 49,550 um2, width over height 1.386 to 1.414 | core 257.15 x 183.60 um (1.4006:1), 50.5% in the final database; die 261.50 x 188.02 um (LEF), 49,168 um2, 1.391 | route-3 (63864da), `make check-targets` |
| SLVT share | at most 32% of cells | 13.7% after routing (17,000 of 124,406) | checks-5 on route-3 after the ECO |
| clk_core at 1.0 GHz, SS, after placement | -50 ps | +4.17 ps worst of every endpoint, repaired to a 25 ps margin | route-3 (63864da) |
| clk_fab at 1.1 GHz, SS, after placement | -45 ps | minimum period 823.6 ps against 909 ps | route-3 (63864da) |
| setup and hold after routing, every mode and corner | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +1.08 ps (func and capture, SS), worst hold +0.09 ps (shift, FF, `scan_in[4]` into its chain's first flop) | signoff-5 on route-3 after the ECO (a308f8b) |
| slew and capacitance after routing | 320 ps; each cell's own capacitance limit | slew at most 319.9 ps; capacitance at most 20.13 fF against 23.04 fF (the split net no longer the worst) | signoff-5 on route-3 after the ECO (a308f8b) |
| synchroniser stage to stage | at most 60 ps | 58.55 ps worst of 29 pairs after routing | checks-5 on route-3 after the ECO, routed SPEF |
| Gray pointer data path | at most 0.7 ns | 313.5 ps worst of 16 bits (the test-mode hold repair put delay cells at the synchronisers' inputs) after routing | checks-5 on route-3 after the ECO, routed SPEF |
| skew, insertion delay per domain and mode | 80 ps, 350 ps | skew at most 57.3 ps; insertion at most 349.7 ps (clk_core in func and capture), routed SPEF; every domain in func, shift and capture | checks-5 on route-3 after the ECO, `make clock-tree` |
| static IR drop | 3% per rail | VDD 1.40% (9.81 mV), VSS 1.42% (9.92 mV) (static, ideal supplies on the 24 M7 pin shapes of each rail) | signoff-5 on route-3 after the ECO (a308f8b) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | bench-5, f949b11 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | mutants-4, ca289f3 |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains (controller synthesised to cells) | `make occ`, 5227932 |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | `make xprop`, 5227932 |
| scan shift through every chain | every chain | 16 chains, 14,227 scan flops, pattern out as shifted in | checks-5 on route-3 after the ECO, `make scan-shift` |

## RTL freeze

The RTL is frozen as it stands in rtl/, unchanged since commit d901ccf. At placement (place-6) it gives
15,835 um2 of standard cells, the 5,846 taps' 170 um2 included, and 7,022 um2 of macros (eight
`fakeram_256x64` and five `fakeregfile_128x64`), on a core of 46,393 um2. Later RTL changes need a reason
from a report, a review or a failing test. Since route-3 the flow synthesises it with unpacked arrays kept
as registers, for the `rtl` check; the RTL itself is unchanged.

## What is closed and what is open

Closed: the specification and interface description (doc/), the review table, the Murphi models of the
cache messages and the pipeline (`make model`), the RTL of every unit, and a testbench whose twelve runs
pass on the RTL, with coverage and mutants over their bars in CI. The flow runs from an empty build folder
to the final database and GDS in under four hours (route-3). It repairs setup to a 25 ps margin at
placement, after the tree and at global route, since that is what routing took back in route-2 (drift-1),
and it repairs hold in shift and capture after the tree, each mode with its own constraints. The shift
and capture constraints bound the controllers' scan-leg enables and the scan ports as crossings, each
with its reason. The ECO stage (`make eco`, run by `make final`) then swaps cell flavors on the routed
database, one OpenSTA session a mode and corner, which needs no new wire: on route-3 four swaps met the
shift hold miss (-7.01 to +2.08 ps at SS) and the seven slew misses (eco-2). A capacitance miss that no
swap mends has its net split by a buffer and routed again (`make eco-route`), which costs a detailed
route over the whole die (eco-route-1: 42 min, 46 GB at 14 threads).

On that database signoff-5 passes every check but rtl (above). Our own checks all pass on it and each
fails on its bad input: clock trees (skew and insertion per domain and mode), scan shift through all 16
chains, four-state simulation after each reset, SLVT share and outline, Gray pointer paths and
synchroniser stages, both controllers' netlist simulation alone and as they stand in the final netlist
with its SDF at SS and FF, the controllers' protocol assertion, floorplan and scan, the hand-off views
read back, and the parser's co-simulation against its netlist. runs/README.rst gives every figure with
its run.

Open:

- The `rtl` check, above. The simplest cure is in the RTL (store bits 4:2 of the parser's next lane and
  append the lane's own two low bits), which waits for the next RTL release since route-3 closes on the
  frozen RTL.
- Size. The first estimate was about 48,000 instances; the frozen RTL gives 116,874 cells at synthesis and
  130,300 instances routed with `CACHE_ENTRIES` = 4. The datapath sets the size (specification, section
  Size); it is reported, not padded or cut.
- `ddp_tready` reaches only the hold select of the DDP output and skid registers, as AXI4-Stream needs on
  the edge that takes a beat; everything else sees it through a register.
- Two of the thirty mutants survive (the victim register's pending flag, the aligner's context-write
  decode), and one of the twenty in control (the discarded-chunk count at a fabric reset).
  runs/README.rst (mutants-4) gives why no test at the ports can see each, and what was run to show it.
- `make signoff` has not been run as one command from a clean checkout. route-3, eco-2, eco-route-1 and
  signoff-5 ran the same steps one by one, so release 1.0 is not made.
- The Liberty models of the hand-off views leave out the OCV derates (doc/integration.rst).

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off; only its
verdict SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, and `rumur` (Debian package)
for the Murphi models.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/leduc_mrx.toml --only lock,design,bench,coverage,mutants`: the testbench's twelve runs on the RTL, coverage and the mutant draw |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow into `build/flow`, a database per stage; `make cts` also repairs hold in shift and capture, each mode in a session of its own (flow/modes_hold.tcl) |
| `make eco` | the ECO on the routed database by flavor swaps (flow/eco_vt.tcl), also run by `make final` |
| `make eco-route` | a net over its capacitance limit at FF split by a buffer and routed again (flow/eco_route.tcl), the last step of `make eco` |
| `make views` | GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF and constraints into `build/views` (`make views-only` from a database that exists); `make views-check` reads every view back |
| `make signoff` | everything from a clean build folder to the views, then `signoff run` and every own check below |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | our check of the placed design against the floorplan and scan targets (`make check-floorplan-bad` shows it failing on a bad input) |
| `make ci` | what CI runs (`.ci/run`): the bench with its mutants beside synthesis and global placement, then early sign-off and the floorplan check on the globally placed database |
| `make model` | the Murphi models (outside CI) |
| `make occ`, `make occ-final`, `make xprop`, `make scan-shift` | netlist simulation of both clock controllers (synthesised alone, and as they stand in the final netlist with its SDF at SS and FF), four-state simulation after each reset, scan shift through every chain |
| `make check-targets`, `make check-crossings`, `make clock-tree` | SLVT share and outline, Gray pointer paths and synchroniser stages, skew and insertion per domain and mode |

Each own check has a `-bad` target that runs it on a broken input from tests/cases and expects it to fail; `make occ-protocol-bad` sees the controllers' protocol assertion fire when scan_clk is high across a `scan_en` edge. `make rtl-parser-case` runs the `rtl` check on the length parser alone, `make rtl-constant-case` shows the check wrong on a 45-line case, and `make rtl-parser-cosim` (with `-bad`) co-simulates the parser's RTL against its netlist in the check's place.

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
| flow/ | the flow settings and our hooks (scan swap, macros, pins, channels, power grid, scan stitch, clock trunks, repair, routing layers, the ECO by flavor swaps, final views) |
| scripts/ | the floorplan and scan check, the target checks, the crossing-path check and the clock-tree report |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | the table of runs and a record of each run that decided something |
