# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (release-4 after eco-6)](runs/eco6_final.png)

**Status: signed off (SIGNOFF PASS), release 1.1 not yet made.** The latest database is release-4
after eco-6. Release-4 is one `make signoff` from a clean checkout of commit 50a0cfe with an empty build
folder, at the 14 threads that the Makefile now pins for it (2 h 23 min, peak 44.8 GB). Its sign-off run
(signoff-10) failed on hold alone: -0.35 ps at FF at `g_fifo[1].sram.macro/wdata_in[19]` (and -0.21 ps
at `wdata_in[17]`), in every mode, where the ECO's flavor swaps had no cell left to change. eco-route now
gives such a macro pin a buffer of its own (commit 9d4c286), and eco-6 ran that step on a copy of
release-4's build folder. Its sign-off run (signoff-11) reads **SIGNOFF PASS** (28 checks pass; frozen,
antenna, rebuilt, levels, faults and record not applicable), and every own check passes on the same
database (checks-10). The release bars on that database (`signoff run --release`, signoff-12) read
SIGNOFF PASS as well, 29 checks. signoff/pending is empty.

Release 1.1 is the next clean `make signoff` at main that passes, followed by `signoff run --release` on
its database. Release-4 differs from release-3 from global placement on although its synthesis and
floorplan are the same, so that run may not repeat eco-6's database exactly (runs/README.rst, release-4).

Setup and hold meet in func, shift and capture at SS, TT and FF (signoff-11): worst setup +0.93 ps at SS,
the 60 ps stage-to-stage bound of a synchroniser; worst hold +0.01 ps at FF, at `g_fifo[1].sram.macro/wdata_in[20]`, a neighbour of the pins that eco-6
buffered. These margins are thin.

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | signoff-11 (bench, `test=workload`), 9d4c286 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | signoff-11 (bench, `test=workload`), 9d4c286 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | signoff-11 (bench, `test=sweep`), 9d4c286 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf; `test=latency` passes in signoff-11 |
| size | first estimate about 48,000 instances | 117,018 cells at synthesis with `CACHE_ENTRIES` = 4, 124,887 placed in the final database (fillers and taps aside); where the cells go is in the specification (section Size) | release-4 (50a0cfe), signoff-11 on release-4 + eco-6 (50a0cfe, 9d4c286) |
| outline | 1.4:1 at 48%; die at most 49,550 um2, width over height 1.386 to 1.414 | core 257.04 x 183.60 um (1.4000:1), 50.6% in the final database; die 49,123 um2, 1.3908 | signoff-11 on release-4 + eco-6 (50a0cfe, 9d4c286); checks-10 on release-4 + eco-6 |
| SLVT share | at most 32% of cells | 14.2% after routing (17,712 of 124,887) | checks-10 on release-4 + eco-6 |
| clk_core at 1.0 GHz, SS, after placement | -50 ps | met, repaired to a 25 ps margin | release-4 (50a0cfe) |
| setup and hold after routing, every mode and corner | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +0.933 ps (SS, every mode, a synchroniser's stage-to-stage bound), worst hold +0.01 ps (FF, every mode, an SRAM data pin) | signoff-11 on release-4 + eco-6 (50a0cfe, 9d4c286) |
| slew and capacitance after routing | 320 ps; each cell's own capacitance limit | met: slew at most 307.2 ps at SS; capacitance at most 21.1 fF against 23.04 fF | signoff-11 on release-4 + eco-6 (50a0cfe, 9d4c286) |
| clock slew | 60 ps at TT | met in every mode: at most 54.0 ps (signoff's clocks check, 27 of 27 items) | signoff-11 on release-4 + eco-6 (50a0cfe, 9d4c286) |
| synchroniser stage to stage | at most 60 ps | 59.07 ps worst of 29 pairs after routing | checks-10 on release-4 + eco-6, routed SPEF |
| Gray pointer data path | at most 0.7 ns | 212.4 ps worst of 16 bits after routing | checks-10 on release-4 + eco-6, routed SPEF |
| skew, insertion delay per domain and mode | 80 ps, 350 ps | skew at most 59.2 ps; insertion at most 348.5 ps (clk_core's tree in func and capture; shift 343.5 ps) | checks-10 on release-4 + eco-6, `make clock-tree` |
| static IR drop | 3% per rail | VDD 1.41% (9.86 mV), VSS 1.42% (9.94 mV) (static, ideal supplies on the 24 M7 pin shapes of each rail) | signoff-11 on release-4 + eco-6 (50a0cfe, 9d4c286) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | signoff-11, 9d4c286 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-11, 9d4c286 |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains, alone and in the final netlist with SDF at SS and FF | checks-10 on release-4 + eco-6 |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | checks-10 on release-4 + eco-6 |
| scan shift through every chain | every chain | 16 chains, 1,994 shifts, pattern out as shifted in | checks-10 on release-4 + eco-6, `make scan-shift` |
| timing models against flat timing | not optimistic | every arc of the twelve models at least 2.0 ps pessimistic (2,190 to 2,264 arcs a model) | checks-10 on release-4 + eco-6, `make views-check` |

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

**Release 1.1** is not made yet. Its first run, release-4 at commit 50a0cfe, missed hold at FF by 0.35
ps (signoff-10); the cause is mended in eco-route (9d4c286) and shown on a copy of its database (eco-6,
signoff-11, and the release bars in signoff-12). The release will be the first clean `make signoff` at main that passes, with `signoff run
--release` on its database, and the integration notes, runs/signoff.csv and the layout picture from that
run.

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
folder to the final database, GDS, the hand-off views, the sign-off command and every own check in 2 h 23
min at 14 threads (release-4). The flow repairs setup to a 25 ps margin at placement, after the tree and at global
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
release-4's tree left none). A macro pin left short of 2 ps of hold at FF, which no swap mends, gets a
buffer of its own in the same route (eco-6).

Our own checks each fail on their bad input: clock trees (skew and insertion per domain and mode), scan
shift through all 16 chains, four-state simulation after each reset, SLVT share and outline, Gray pointer
paths and synchroniser stages, both controllers' netlist simulation alone and as they stand in the final
netlist with its SDF at SS and FF, the controllers' protocol assertion, floorplan and scan, the hand-off
views read back with every model arc against flat timing, and the parser's co-simulation against its
netlist. runs/README.rst gives every figure
with its run.

Open:

- Release 1.1 is not made: its first run (release-4) missed hold at FF by 0.35 ps, and the database
  signed off is release-4 plus eco-6's route step run by hand on a copy of its build folder. The next
  clean `make signoff` at main runs the same steps, but its placement may differ (release-4 differs from
  release-3 from global placement on), so it must pass on its own before `signoff run --release`.
- Thin margins: worst setup +0.933 ps (the stage-to-stage bound of the synchroniser pair
  `register_file.request_sync.g_bit[0]`), worst hold +0.01 ps at FF at `g_fifo[1].sram.macro/wdata_in[20]`
  (signoff-11). eco-6's buffers took the five pins short of 2 ps to +8.2 to +25.6 ps, but the route
  around them left this neighbour at +0.01 ps; eco-route runs once and does not look again after its
  route. clk_core's insertion is 348.5 ps of 350 (checks-10).
- The synchroniser pairs are abutted SLVT DFFHQNx1 into DFFHQNx3, and what is left is the first stage's
  clock-to-Q. A stronger first stage is slower at this load, and a leaf of lower clock slew would gain at
  most 3.5 ps (runs/sync_pairs.txt, sync-pairs-1, on eco-5's database). That needs a new placement of the
  pairs, so it is not in the flow.
- Size. The first estimate was about 48,000 instances; the RTL gives 117,018 cells at synthesis with
  `CACHE_ENTRIES` = 4 (124,565 placed). The datapath sets the size (specification, section Size); it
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
- CI: `make ci NUM_CORES=8` took 14 min 51 s on this machine at 8a7c3f8 beside a sign-off run (ci-2),
  under the aim of 20; CI's own timing of stop 13 was 13 min (777 s).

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
| `make eco-route` | a net over its capacitance limit at FF split by a buffer, and a register that the tree builder left on a branch net moved to the nearest leaf, both routed again (flow/eco_route.tcl); the last step of `make eco` |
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
