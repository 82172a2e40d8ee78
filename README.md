# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (release-7, release 1.2)](runs/release7_final.png)

**Status: signed off (SIGNOFF PASS), release 1.2.** Release 1.2 is release-7, one `make signoff` from a
clean checkout of commit 0f2f4a9 with an empty build folder, at the 14 threads that the Makefile pins
for it (2 h 28 min, peak 45.6 GB). Its sign-off run (signoff-15) reads **SIGNOFF PASS** (28 checks pass;
frozen, antenna, rebuilt, levels, faults and record not applicable), and every own check passes on the
same database (checks-12). No step ran by hand. signoff/pending is empty. The release bars (`signoff run --release`, signoff-16) read SIGNOFF PASS as well (29 checks; the record check passes on all 21 figures).

Release 1.2 recovers power. Every SRAM clock pin now has a clock gate of its own, since the kit's SRAM
views charge a full clock event on every edge whether the macro is enabled or not. On the testbench's
workload the block draws **89.4 mW at TT, against 123.0 mW in release 1.1** (-27.3%, target at most
98.4 mW). The saving is measured with the kit's views, which may overstate what an idle compiled SRAM
costs, and it holds for that workload (the specification's section on power says which traffic it
assumes). No register bank is gated yet. power-1 measured how often each loads, and only seven banks
(1,718 bits) load rarely; gating them would save about 2 to 3 mW and needs the tree changes given
under Open.

Setup and hold meet in func, shift and capture at SS, TT and FF (signoff-15): worst setup +2.55 ps at
SS (`parser.out_beat[283]` into the aligner's CRC stage), worst hold +3.58 ps at FF (the synchroniser
pair `occ_fab.u_mode_sync.g_bit[1]`). clk_core's insertion is 336.9 ps of 350 (checks-12).

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| power at TT on the workload | at most 98.4 mW (20% below release 1.1's 123.0 mW) | 89.4 mW: macros 34.9, registers 23.1, combinational 19.3, clock network 12.0 (leakage 1.9); an estimate on the kit's SRAM views | signoff-15 on release-7 (0f2f4a9) |
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | signoff-15 (bench, `test=workload`), 0f2f4a9 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | signoff-15 (bench, `test=workload`), 0f2f4a9 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | signoff-15 (bench, `test=sweep`), 0f2f4a9 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf; `test=latency` passes in signoff-15 |
| size | first estimate about 48,000 instances | 117,697 cells at synthesis with `CACHE_ENTRIES` = 4 (release 1.1: 117,018), 125,415 placed in the final database (125,113), fillers and taps aside; where the cells go is in the specification (section Size) and power-1 | signoff-15 on release-7 (0f2f4a9) |
| outline | 1.4:1 at 48%; die at most 49,550 um2, width over height 1.386 to 1.414 | core 257.31 x 183.60 um (1.4015:1), 50.6% in the final database; die 49,229 um2, 1.3908; cell area 16,706 um2 (release 1.1: 16,688) | signoff-15 and checks-12 on release-7 (0f2f4a9) |
| SLVT share | at most 32% of cells | 13.7% after routing (17,233 of 125,415) | checks-12 on release-7 (0f2f4a9) |
| setup and hold after routing, every mode and corner | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +2.55 ps (SS), worst hold +3.58 ps (FF) | signoff-15 on release-7 (0f2f4a9) |
| slew and capacitance after routing | 320 ps; each cell's own capacitance limit | met: slew at most 308.7 ps at SS; capacitance at most 22.24 fF against 23.04 fF (FF) | signoff-15 on release-7 (0f2f4a9) |
| clock slew | 60 ps at TT | met in every mode: at most 49.0 ps | signoff-15 on release-7 (0f2f4a9) |
| synchroniser stage to stage | at most 60 ps | 56.81 ps worst of 29 pairs after routing | checks-12 on release-7 (0f2f4a9), routed SPEF |
| Gray pointer data path | at most 0.7 ns | 315.3 ps worst of 16 bits after routing | checks-12 on release-7 (0f2f4a9), routed SPEF |
| skew, insertion delay per domain and mode, gated sinks and SRAM clock pins counted | 80 ps, 350 ps | skew at most 48.2 ps; insertion at most 342.0 ps (clk_core's tree in shift; func and capture 336.9 ps) | checks-12 on release-7 (0f2f4a9), `make clock-tree` |
| static IR drop | 3% per rail | VDD 1.94% (13.6 mV), VSS 1.18% (8.24 mV) (static, ideal supplies on the 24 M7 pin shapes of each rail) | signoff-15 on release-7 (0f2f4a9) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | signoff-15, 0f2f4a9 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-15, 0f2f4a9 |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains, alone and in the final netlist with SDF at SS and FF | checks-12 on release-7 (0f2f4a9) |
| macro clock gates in shift, capture and function | an edge at a macro pin exactly when its enable is high; no macro enable in shift | 18 macro clock pins, 6 capture patterns of 997 shifts and 1,000 ns of function | checks-12 on release-7 (0f2f4a9), `make gates` |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | checks-12 on release-7 (0f2f4a9) |
| scan shift through every chain | every chain | 16 chains, 1,994 shifts, pattern out as shifted in | checks-12 on release-7 (0f2f4a9), `make scan-shift` |
| timing models against flat timing | not optimistic | every arc of the twelve models at least 2.0 ps pessimistic (2,190 to 2,264 arcs a model) | checks-12 on release-7 (0f2f4a9), `make views-check` |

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

**Release 1.2**, commit 0f2f4a9, is **signed off**. It is release-7, one `make signoff` from a clean
checkout with an empty build folder (2 h 28 min at 14 threads, peak 45.6 GB), with SIGNOFF PASS in
signoff-15 and in the release bars of signoff-16, and every own check passing (checks-12). The figures above, runs/signoff.csv
(signoff-15's record), the layout picture and the integration notes come from that run. Against release
1.1 it puts a clock gate in front of each SRAM clock pin (the specification's sections on clock gating
and power), places each gate beside its pin and hangs it on the register tree at a measured level, gives
each synchroniser pair a clock buffer of its own and upsizes slow leaf-level tree buffers. Power fell
from 123.0 to 89.4 mW (macros 68.65 to 34.94 mW; registers, combinational cells and the clock network
within 0.2 mW of before), cells at synthesis rose from 117,018 to 117,697 and cell area from 16,688 to
16,706 um2, and the die from 49,123 to 49,229 um2, since the outline is derived at 48% from the netlist.
runs/README.rst (release-7) compares every figure. Its tree database repeated trial-4's exactly.

**Release 1.1**, commit 4e6bef3, is **signed off** and rebuilds from its commit with `make signoff`. It is release-6, one `make signoff` from a clean
checkout with an empty build folder (2 h 38 min at 14 threads, peak 44.8 GB), with SIGNOFF PASS in
signoff-13 and in the release bars of signoff-14, and every own check passing (checks-11). Its figures
are in runs/README.rst (release-6, signoff-13, checks-11). Its netlist is not release-3's: the scan ports lead into their chains in name order since
4e6bef3. Two runs came before it. Release-4 (commit 50a0cfe) missed hold at FF by 0.35 ps at an SRAM
data pin (signoff-10), which eco-route now mends (eco-6 showed it on a copy of that database, signoff-11
and signoff-12). Release-5 (commit 143e99b) was stopped at global route once the cause of the
run-to-run differences was found (place-repeat-1).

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
folder to the final database, GDS, the hand-off views, the sign-off command and every own check in 2 h 28
min at 14 threads (release-7), and every stage before detailed routing gives the same database again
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
release-4's, release-6's and release-7's trees left none). A macro pin left short of 2 ps of hold at FF, which no
swap mends, gets a buffer of its own in the same route (eco-6), and the step then looks again on its
own extraction for a second round. In release-6 and release-7 the swaps alone sufficed (four and one
setup swaps at SS), so no route step ran. The tree stage puts each synchroniser pair on a clock buffer
of its own, which took the worst stage-to-stage time from 59.72 to 56.81 ps, and it hangs each SRAM's
clock gate at the tree level whose measured arrival lies nearest the median.

Our own checks each fail on their bad input: clock trees (skew and insertion per domain and mode), scan
shift through all 16 chains, four-state simulation after each reset, SLVT share and outline, Gray pointer
paths and synchroniser stages, both controllers' netlist simulation alone and as they stand in the final
netlist with its SDF at SS and FF, the controllers' protocol assertion, the macro clock gates in shift,
capture and function, floorplan and scan (each macro gate within 10 um of its pin among them), the hand-off
views read back with every model arc against flat timing, and the parser's co-simulation against its
netlist. runs/README.rst gives every figure
with its run.

Open:

- Register banks are not clock gated. power-1 found that every datapath bank wider than 32 bits loads
  in at least 99.9% of the workload's cycles, and seven banks (the ingress queue, the cache's skid,
  victim, tag and CRC-group registers, its entries and the register file's context data, 1,718 bits)
  in at most 9%. Their registers drew about 2.2 mW in release 1.1. A gate with a subtree of its own
  adds a cell and levels to clk_core's tree, and the tree builder with listed nets does not balance
  gated branches, so gating them needs one gate a leaf cluster hung on the tree as the macro gates are.
  That is what limits further recovery in the registers and the tree (35 mW together).
- The power figure holds for the workload only (review case G5). Traffic with more active connections
  than cache entries enables the context macros on every fill and write-back, and the FIFO at its full
  rate keeps its write gates open. The bench is locked for this release, so no second workload was run.
- A read of SRAM data one cycle late would no longer show as unknown in a functional simulation, since
  the gate removes the edge on which the kit's model makes read data unknown (review case G6). Every
  use today was traced to the cycle after its access, but no check stands for it.
- Combinational structures larger than their function needs (write-queue slot multiplexers, CRC lanes,
  select trees; power-1 names them) were not reworked in this release, so area is as in release 1.1.
- clk_core's insertion is 342.0 ps of 350 in shift (checks-12); release-6's tree estimate rose by 8 ps
  to its routed figure, and release-7's fell by 4 ps, so the margin at the tree stage is not a
  guarantee.
- A second clean run at 4e6bef3 (repeat-1, `make route`) gave release-6's routed database again, the
  same sha1 for every stage except global route, whose database differs by 12 bytes with the same cells,
  locations and nets. The cause of those 12 bytes was not found, and the stages after detailed routing
  (fill, ECO, views) were not run twice.
- eco-route's second round (it runs again on its own extraction when a round changed the database) has
  only been run in its form that finds nothing. Release-6 and release-7 needed no route step at all.
- Size. The first estimate was about 48,000 instances; the RTL gives 117,697 cells at synthesis with
  `CACHE_ENTRIES` = 4 (125,415 placed in release-7). The datapath sets the size (specification, section Size); it
  is reported, not padded or cut.
- `make rtl-constant-case` still shows the sign-off rtl check wrong on a register that synthesis
  replaces by the constant it loads (signoff 1.6d, rtl-4). The design no longer has such a register, so
  no pending row stands for it.
- `ddp_tready` reaches only the hold select of the DDP output and skid registers, as AXI4-Stream needs on
  the edge that takes a beat; everything else sees it through a register.
- Two of the thirty mutants survive (the victim register's pending flag, the aligner's context-write
  decode), and one of the twenty in control (the discarded-chunk count at a fabric reset), numbered 19,
  23 and 103 since the macro gates added a line to the draw (18, 22 and 103 before).
  runs/README.rst (mutants-4) gives why no test at the ports can see each, and what was run to show it.
- The models' widening and their check share one definition of the flat figures (flow/flat_arcs.tcl),
  so the check shows that each model covers flat timing as that file defines it. The `_min` models leave
  the 32 clock-to-output arcs of `scan_out` in func and capture as written, since flat timing bounds
  them by a maximum delay only.
- CI: `make ci NUM_CORES=8` took 12 min 24 s on this machine in a clean clone of d46136a with nothing
  beside it (ci-4), under the aim of 20.

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off; only its
verdict SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, ImageMagick (`convert`) for
the layout picture, and `rumur` (Debian package) for the Murphi models.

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
| `make occ`, `make occ-final`, `make xprop`, `make scan-shift`, `make gates` | netlist simulation of both clock controllers (synthesised alone, and as they stand in the final netlist with its SDF at SS and FF), four-state simulation after each reset, scan shift through every chain, and the macro clock gates in shift, capture and function on the netlist |
| `make layout-picture` | the routed database drawn at 1,000 pixels (runs/release7_final.png is its 128-colour copy) |
| `make check-targets`, `make check-crossings`, `make clock-tree` | SLVT share and outline, Gray pointer paths and synchroniser stages, skew and insertion per domain and mode |

Each own check has a `-bad` target that runs it on a broken input from tests/cases and expects it to fail; `make occ-protocol-bad` sees the controllers' protocol assertion fire when scan_clk is high across a `scan_en` edge. `make rtl-parser-case` runs the `rtl` check on the length parser alone, `make rtl-constant-case` shows the check wrong on a 45-line case, and `make rtl-parser-cosim` (with `-bad`) co-simulates the parser's RTL against its netlist in the check's place.

`build/` holds every output and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | our model of the `fakeregfile_128x64` macro (the kit's has other ports) |
| tb/ | the top-level testbench and the reference model |
| tests/ | the controllers' netlist simulation, the scan shift, macro clock gate and four-state simulations, and inputs the project writes (tests/cases) |
| model/ | the Murphi models of the cache messages and the pipeline |
| constraints/ | one SDC per mode (func, shift, capture) |
| flow/ | the flow settings and our hooks (scan swap, macros, pins, channels, power grid, scan stitch, clock trunks, repair, routing layers, the ECO by flavor swaps, final views) |
| scripts/ | the floorplan and scan check, the target checks, the crossing-path check, the clock-tree report, the views check, the synchroniser-pair report, and power by unit and register bank loads (power-1) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | the table of runs and a record of each run that decided something |
