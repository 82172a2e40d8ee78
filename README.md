# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (release-6, release 1.1)](runs/release6_final.png)

**Status: signed off (SIGNOFF PASS), release 1.1.** Release 1.1 is release-6, one `make signoff` from a
clean checkout of commit 4e6bef3 with an empty build folder, at the 14 threads that the Makefile pins
for it (2 h 38 min, peak 44.8 GB). Its sign-off run (signoff-13) reads **SIGNOFF PASS** (28 checks pass;
frozen, antenna, rebuilt, levels, faults and record not applicable), every own check passes on the same
database (checks-11), and the release bars (`signoff run --release`, signoff-14) read SIGNOFF PASS as
well. No step ran by hand. signoff/pending is empty.

The first run for the release (release-4, commit 50a0cfe) missed hold at FF by 0.35 ps at an SRAM data
pin. eco-route now buffers such a pin, and since 4e6bef3 it looks again after its own route. Each run
also gave another database at the same commit, because the scan stitching took the scan_in ports in the
order of their handles' memory addresses. Since 4e6bef3 it takes them by name, and every stage before
detailed routing has been shown to repeat (runs/README.rst, place-repeat-1). A second clean run at
4e6bef3 gave the same routed database (repeat-1).

Setup and hold meet in func, shift and capture at SS, TT and FF (signoff-13): worst setup +0.282 ps at
SS, the 60 ps stage-to-stage bound of the synchroniser pair `register_file.request_sync.g_bit[0]`;
worst hold +2.52 ps at FF, on the same pair. The setup margin is thin (see Open).

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | signoff-13 (bench, `test=workload`), 4e6bef3 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | signoff-13 (bench, `test=workload`), 4e6bef3 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | signoff-13 (bench, `test=sweep`), 4e6bef3 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf; `test=latency` passes in signoff-13 |
| size | first estimate about 48,000 instances | 117,018 cells at synthesis with `CACHE_ENTRIES` = 4, 125,113 placed in the final database (fillers and taps aside); where the cells go is in the specification (section Size) | signoff-13 on release-6 (4e6bef3), checks-11 on release-6 (4e6bef3) |
| outline | 1.4:1 at 48%; die at most 49,550 um2, width over height 1.386 to 1.414 | core 257.04 x 183.60 um (1.4000:1), 50.6% in the final database; die 49,123 um2, 1.3908 | signoff-13 on release-6 (4e6bef3); checks-11 on release-6 (4e6bef3) |
| SLVT share | at most 32% of cells | 14.3% after routing (17,859 of 125,113) | checks-11 on release-6 (4e6bef3) |
| clk_core at 1.0 GHz, SS, after placement | -50 ps | met: +4.2 ps after repair, which aims at a 25 ps margin | release-6 (4e6bef3) |
| setup and hold after routing, every mode and corner | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +0.282 ps (SS, every mode, a synchroniser's stage-to-stage bound), worst hold +2.52 ps (FF, every mode, the same synchroniser) | signoff-13 on release-6 (4e6bef3) |
| slew and capacitance after routing | 320 ps; each cell's own capacitance limit | met: slew at most 306.2 ps at SS; capacitance at most 22.06 fF against 23.04 fF (FF) | signoff-13 on release-6 (4e6bef3) |
| clock slew | 60 ps at TT | met in every mode: at most 39.8 ps (signoff's clocks check, 27 of 27 items) | signoff-13 on release-6 (4e6bef3) |
| synchroniser stage to stage | at most 60 ps | 59.72 ps worst of 29 pairs after routing | checks-11 on release-6 (4e6bef3), routed SPEF |
| Gray pointer data path | at most 0.7 ns | 218.9 ps worst of 16 bits after routing | checks-11 on release-6 (4e6bef3), routed SPEF |
| skew, insertion delay per domain and mode | 80 ps, 350 ps | skew at most 54.1 ps; insertion at most 346.9 ps (clk_core's tree in func and capture; shift 343.9 ps) | checks-11 on release-6 (4e6bef3), `make clock-tree` |
| static IR drop | 3% per rail | VDD 1.40% (9.77 mV), VSS 1.42% (9.94 mV) (static, ideal supplies on the 24 M7 pin shapes of each rail) | signoff-13 on release-6 (4e6bef3) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | signoff-13, 4e6bef3 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-13, 4e6bef3 |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains, alone and in the final netlist with SDF at SS and FF | checks-11 on release-6 (4e6bef3) |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | checks-11 on release-6 (4e6bef3) |
| scan shift through every chain | every chain | 16 chains, 1,994 shifts, pattern out as shifted in | checks-11 on release-6 (4e6bef3), `make scan-shift` |
| timing models against flat timing | not optimistic | every arc of the twelve models at least 2.0 ps pessimistic (2,190 to 2,264 arcs a model) | checks-11 on release-6 (4e6bef3), `make views-check` |

## RTL freeze

The RTL was frozen at commit d901ccf and changed once since, at b0d57b4: the length parser stores bits
4:2 of each lane's next header lane and appends the lane's own two low bits, which never differ, since
an FPDU is a multiple of four bytes. The reason is rtl-3's report: one register of the parser only ever
loaded a constant, synthesis replaced it by that constant, and the sign-off rtl check, wrong on such a
register (`make rtl-constant-case`), then failed 253 parser registers. The change removes 45 flip-flops
and passes the bench, coverage and mutants (bench-6) and the rtl check (rtl-5, signoff-6). Later RTL
changes need a reason from a report, a review or a failing test. The flow synthesises the RTL with
unpacked arrays kept as registers, for the `rtl` check.

## Releases

**Release 1.1**, commit 4e6bef3, is **signed off**. It is release-6, one `make signoff` from a clean
checkout with an empty build folder (2 h 38 min at 14 threads, peak 44.8 GB), with SIGNOFF PASS in
signoff-13 and in the release bars of signoff-14, and every own check passing (checks-11). The figures
above, runs/signoff.csv (signoff-13's record), the layout picture and the integration notes come from
that run. Its netlist is not release-3's: the scan ports lead into their chains in name order since
4e6bef3. Two runs came before it. Release-4 (commit 50a0cfe) missed hold at FF by 0.35 ps at an SRAM
data pin (signoff-10), which eco-route now mends (eco-6 showed it on a copy of that database, signoff-11
and signoff-12). Release-5 (commit 143e99b) was stopped at global route once the cause of the
run-to-run differences was found (place-repeat-1). Later commits on main change only records and
documents.

**Release 1.0**, commit 555bbc2, with the figures of release-1 (one `make signoff` from a clean
checkout, 5 h 25 min), is **not signed off**. It was released from the best routed database there was,
with two misses: the slew of one pin (338.6 ps against 320 ps at SS, signoff-6) and clk_core's
insertion (350.6 ps against 350 ps, checks-6). Everything else in the sign-off and in our own checks
passed on that database. Both misses are cured at their causes in release-3 and later (runs/README.rst,
release-2 and release-3).

## What is closed and what is open

Closed: the specification and interface description (doc/), the review table, the Murphi models of the
cache messages and the pipeline (`make model`), the RTL of every unit, and a testbench whose twelve runs
pass on the RTL, with coverage and mutants over their bars in CI. `make signoff` runs from an empty build
folder to the final database, GDS, the hand-off views, the sign-off command and every own check in 2 h 38
min at 14 threads (release-6), and every stage before detailed routing gives the same database again
from the same input (place-repeat-1); a second clean run gave the same routed database (repeat-1).
The flow repairs setup to a 25 ps margin at placement, after the tree and at global
route, since that is what routing took back in route-2 (drift-1), and it repairs hold in shift and
capture after the tree, each mode with its own constraints. The shift and capture constraints bound the
controllers' scan-leg enables and the scan ports as crossings, each with its reason. The ECO stage then
swaps cell flavors on the routed database, one OpenSTA session a mode and corner, which needs no new
wire: for setup (release-1: four swaps took func at SS from -7.20 to +0.01 ps), hold, slew and
capacitance. A capacitance miss that no swap mends has its net split by a buffer and routed again
(`make eco-route`), which costs a detailed route over the whole die (eco-route-1: 42 min, 46 GB at 14
threads). The same step moves a register that the tree builder left on a branch net of a clock tree to
the nearest leaf of that branch. Its cause is at the tree stage, but a tree-stage version of the move has
had no full run, so the route step's move stands in for it (in eco-5 it moved one register 4.4 um;
release-4's and release-6's trees left none). A macro pin left short of 2 ps of hold at FF, which no
swap mends, gets a buffer of its own in the same route (eco-6), and the step then looks again on its
own extraction for a second round. In release-6 the swaps alone sufficed (four setup swaps at SS), so no
route step ran.

Our own checks each fail on their bad input: clock trees (skew and insertion per domain and mode), scan
shift through all 16 chains, four-state simulation after each reset, SLVT share and outline, Gray pointer
paths and synchroniser stages, both controllers' netlist simulation alone and as they stand in the final
netlist with its SDF at SS and FF, the controllers' protocol assertion, floorplan and scan, the hand-off
views read back with every model arc against flat timing, and the parser's co-simulation against its
netlist. runs/README.rst gives every figure
with its run.

Open:

- Thin setup margin: +0.282 ps at SS on the stage-to-stage bound of the synchroniser pair
  `register_file.request_sync.g_bit[0]` (59.72 ps of 60, signoff-13 and checks-11). Worst hold is +2.52
  ps at FF on the same pair, and clk_core's insertion is 346.9 ps of 350 (checks-11).
- A second clean run at 4e6bef3 (repeat-1, `make route`) gave release-6's routed database again, the
  same sha1 for every stage except global route, whose database differs by 12 bytes with the same cells,
  locations and nets. The cause of those 12 bytes was not found, and the stages after detailed routing
  (fill, ECO, views) were not run twice.
- eco-route's second round (it runs again on its own extraction when a round changed the database) has
  only been run in its form that finds nothing. Release-6 needed no route step at all.
- The synchroniser pairs are abutted SLVT DFFHQNx1 into DFFHQNx3, and what is left is the first stage's
  clock-to-Q. A stronger first stage is slower at this load, and a leaf of lower clock slew would gain at
  most 3.5 ps (runs/sync_pairs.txt, sync-pairs-1, on eco-5's database). That needs a new placement of the
  pairs, so it is not in the flow.
- Size. The first estimate was about 48,000 instances; the RTL gives 117,018 cells at synthesis with
  `CACHE_ENTRIES` = 4 (125,113 placed in release-6). The datapath sets the size (specification, section Size); it
  is reported, not padded or cut.
- `make rtl-constant-case` still shows the sign-off rtl check wrong on a register that synthesis
  replaces by the constant it loads (signoff 1.6d, rtl-4). The design no longer has such a register, so
  no pending row stands for it.
- `ddp_tready` reaches only the hold select of the DDP output and skid registers, as AXI4-Stream needs on
  the edge that takes a beat; everything else sees it through a register.
- Two of the thirty mutants survive (the victim register's pending flag, the aligner's context-write
  decode), and one of the twenty in control (the discarded-chunk count at a fabric reset).
  runs/README.rst (mutants-4) gives why no test at the ports can see each, and what was run to show it.
- The models' widening and their check share one definition of the flat figures (flow/flat_arcs.tcl),
  so the check shows that each model covers flat timing as that file defines it. The `_min` models leave
  the 32 clock-to-output arcs of `scan_out` in func and capture as written, since flat timing bounds
  them by a maximum delay only.
- CI: `make ci NUM_CORES=8` took 15 min 36 s on this machine at 4e6bef3 beside release-6's placement
  (ci-3), under the aim of 20.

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
| `make eco-route` | a net over its capacitance limit at FF split by a buffer, a register that the tree builder left on a branch net moved to the nearest leaf, and an SRAM pin short of 2 ps of hold at FF given a buffer of its own, all routed again (flow/eco_route.tcl); a second round looks again on the new extraction (`ECO_ROUTE_ROUNDS` = 2); the last step of `make eco` |
| `make views` | GDS, LEF abstract, two Liberty models per mode and corner with the OCV (the second with the earliest clock-to-output arrival), netlist, SPEF and constraints into `build/views` (`make views-only` from a database that exists); `make views-check` reads every view back and compares every model arc with flat timing |
| `make signoff` | everything from a clean build folder to the views at 14 threads (`RELEASE_CORES`, whatever `NUM_CORES` says, since detailed routing differs at another count; it peaks at 46 GB, so nothing else should run beside it), then `signoff run --record` and every own check below |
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
| scripts/ | the floorplan and scan check, the target checks, the crossing-path check, the clock-tree report, the views check and the synchroniser-pair report |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | the table of runs and a record of each run that decided something |
