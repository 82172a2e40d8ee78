# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (release-3 after eco-5)](runs/eco5_final.png)

**Status: signed off (SIGNOFF PASS), not yet released.** The latest database is release-3 after eco-5: `make signoff` run as one
command from a clean checkout of commit f5542bb with an empty build folder (release-3, 2 h 28 min), then
the ECO's route step of commit 8cb6c0f on its routed database (eco-5), which moved one register that the
tree builder had left on a branch net of clk_core's tree to the nearest leaf. Its sign-off run
(signoff-9, configuration of 3450e0a) reads **SIGNOFF PASS** (27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable), and every own check passes on the
same database (checks-8). signoff/pending is empty.

Setup and hold meet in func, shift and capture at SS, TT and FF (signoff-9): worst setup +0.143 ps at
SS, the 60 ps stage-to-stage bound of a synchroniser; worst hold +1.50 ps at FF. These margins are thin.

Release 1.0 (tag `v1.0`) stays the database of release-1, which is not signed off; the database above
is not released yet (see Release 1.0 and Open).

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | signoff-9 (bench, `test=workload`), 3450e0a |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | signoff-9 (bench, `test=workload`), 3450e0a |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | signoff-9 (bench, `test=sweep`), 3450e0a |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf; `test=latency` passes in signoff-9 |
| size | first estimate about 48,000 instances | 117,018 cells at synthesis with `CACHE_ENTRIES` = 4, 124,565 placed in the final database (fillers and taps aside); where the cells go is in the specification (section Size) | release-3 (f5542bb), signoff-9 |
| outline | 1.4:1 at 48%; die at most 49,550 um2, width over height 1.386 to 1.414 | core 257.04 x 183.60 um (1.4000:1), 50.5% in the final database; die 49,123 um2, 1.3908 | signoff-9 on release-3 + eco-5 (f5542bb, 8cb6c0f); checks-8 on release-3 + eco-5 |
| SLVT share | at most 32% of cells | 14.1% after routing (17,547 of 124,565) | checks-8 on release-3 + eco-5 |
| clk_core at 1.0 GHz, SS, after placement | -50 ps | met, repaired to a 25 ps margin | release-3 (f5542bb) |
| setup and hold after routing, every mode and corner | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +0.143 ps (SS, every mode, a synchroniser's stage-to-stage bound), worst hold +1.50 ps (FF, every mode) | signoff-9 on release-3 + eco-5 (f5542bb, 8cb6c0f) |
| slew and capacitance after routing | 320 ps; each cell's own capacitance limit | met: slew at most 314 ps at SS; capacitance at most 19.4 fF against 23.04 fF | signoff-9 on release-3 + eco-5 (f5542bb, 8cb6c0f) |
| clock slew | 60 ps at TT | met in every mode: at most 47.4 ps (signoff's clocks check, 27 of 27 items) | signoff-9 on release-3 + eco-5 (f5542bb, 8cb6c0f) |
| synchroniser stage to stage | at most 60 ps | 59.86 ps worst of 29 pairs after routing | checks-8 on release-3 + eco-5, routed SPEF |
| Gray pointer data path | at most 0.7 ns | 208.6 ps worst of 16 bits after routing | checks-8 on release-3 + eco-5, routed SPEF |
| skew, insertion delay per domain and mode | 80 ps, 350 ps | skew at most 47.9 ps; insertion at most 339.8 ps (clk_core's tree in shift; func and capture 334.5 ps) | checks-8 on release-3 + eco-5, `make clock-tree` |
| static IR drop | 3% per rail | VDD 1.40% (9.77 mV), VSS 1.42% (9.94 mV) (static, ideal supplies on the 24 M7 pin shapes of each rail) | signoff-9 on release-3 + eco-5 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | signoff-9, 3450e0a |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-9, 3450e0a |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains, alone and in the final netlist with SDF at SS and FF | checks-8 on release-3 + eco-5 |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | checks-8 on release-3 + eco-5 |
| scan shift through every chain | every chain | 16 chains, 1,994 shifts, pattern out as shifted in | checks-8 on release-3 + eco-5, `make scan-shift` |

## RTL freeze

The RTL was frozen at commit d901ccf and changed once since, at b0d57b4: the length parser stores bits
4:2 of each lane's next header lane and appends the lane's own two low bits, which never differ, since
an FPDU is a multiple of four bytes. The reason is rtl-3's report: one register of the parser only ever
loaded a constant, synthesis replaced it by that constant, and the sign-off rtl check, wrong on such a
register (`make rtl-constant-case`), then failed 253 parser registers. The change removes 45 flip-flops
and passes the bench, coverage and mutants (bench-6) and the rtl check (rtl-5, signoff-6). Later RTL
changes need a reason from a report, a review or a failing test. The flow synthesises the RTL with
unpacked arrays kept as registers, for the `rtl` check.

## Release 1.0

Tag `v1.0`. The block's RTL, flow, constraints, views and notes as they stand at commit 555bbc2, with the
figures of release-1 (one `make signoff` from a clean checkout, 5 h 25 min) in this README, runs/README.rst
and doc/integration.rst. It is released **not signed off**, from the best routed database there is,
with two misses: the slew of one pin (338.6 ps against 320 ps at SS, signoff-6) and clk_core's insertion
(350.6 ps against 350 ps, checks-6). Everything else in the sign-off and in our own checks passes on that
database. After the tag, eco-4 tried a slew class in `make eco-route` for the first miss and failed
in detailed routing (see Open).

## What is closed and what is open

Closed: the specification and interface description (doc/), the review table, the Murphi models of the
cache messages and the pipeline (`make model`), the RTL of every unit, and a testbench whose twelve runs
pass on the RTL, with coverage and mutants over their bars in CI. `make signoff` runs from an empty build
folder to the final database, GDS, the hand-off views, the sign-off command and every own check in 5 h 25
min (release-1). The flow repairs setup to a 25 ps margin at placement, after the tree and at global
route, since that is what routing took back in route-2 (drift-1), and it repairs hold in shift and
capture after the tree, each mode with its own constraints. The shift and capture constraints bound the
controllers' scan-leg enables and the scan ports as crossings, each with its reason. The ECO stage then
swaps cell flavors on the routed database, one OpenSTA session a mode and corner, which needs no new
wire: for setup (release-1: four swaps took func at SS from -7.20 to +0.01 ps), hold, slew and
capacitance. A capacitance miss that no swap mends has its net split by a buffer and routed again
(`make eco-route`), which costs a detailed route over the whole die (eco-route-1: 42 min, 46 GB at 14
threads).

Our own checks each fail on their bad input: clock trees (skew and insertion per domain and mode), scan
shift through all 16 chains, four-state simulation after each reset, SLVT share and outline, Gray pointer
paths and synchroniser stages, both controllers' netlist simulation alone and as they stand in the final
netlist with its SDF at SS and FF, the controllers' protocol assertion, floorplan and scan, the hand-off
views read back, and the parser's co-simulation against its netlist. runs/README.rst gives every figure
with its run.

Open:

- Release 1.0 (tag `v1.0`) is release-1, not signed off; its two misses (one pin's slew at SS, clk_core's
  insertion 350.6 ps) are cured in release-3 at their causes (runs/README.rst, release-2 and release-3).
  The database of release-3 after eco-5 is not yet released: `signoff run --release`, the integration
  notes' figures (they still give release-1's) and a tag are the next step.
- The flow's own cure of the clock-slew pin is at the tree stage, on branch `cts-branch-sinks`
  (6f9fe3a): on release-3's placement its tree stage moved the one register, but a full run with it
  has not been made, so it is not on main. On main, eco-route moves such a register after routing
  (eco-5).
- eco-5 ran the ECO's apply and route steps by hand on a copy of release-3's build folder, with the
  swap list that release-3's find step had written, so the signed database is release-3's `make
  signoff` plus those steps, not one `make signoff` (runs/README.rst, eco-5). A clean `make signoff`
  at main would run the same steps in the same order.
- Thin margins: worst setup +0.143 ps (a synchroniser's stage-to-stage bound), worst hold +1.50 ps.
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
- The Liberty models of the hand-off views leave out the OCV derates (doc/integration.rst).
- CI: `make ci NUM_CORES=8` took 15 min 07 s on this machine at 17572a2 (ci-1), under the aim of 20;
  CI's own timing of the stop before was 30 min.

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
