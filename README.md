# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (release-7, release 1.2)](runs/release7_final.png)

**Status: signed off (SIGNOFF PASS), release 1.2**, commit 0f2f4a9. Release 1.2 is release-7, one
`make signoff` from a clean checkout with an empty build folder at the 14 threads that the Makefile pins
(2 h 28 min, peak 45.6 GB). No step ran by hand. Its sign-off run (signoff-15) reads **SIGNOFF PASS**
with 28 checks passing, the release bars (`signoff run --release`, signoff-16) read SIGNOFF PASS with 29
checks, the record check passing on all 21 figures, and every own check passes on the same database (checks-12).
signoff/pending is empty.

**Release 1.3 is in progress on main and not signed off.** Main holds seven reworked units that keep
every port's cycle behaviour, rate and latency (runs/README.rst, area-1; review cases A1 to A9 in
[doc/design_review.rst](doc/design_review.rst)). They pass the locked bench, coverage, mutants and
the rtl check (bench-13) and give 103,743 cells and 12,910 um2 of standard cells at synthesis, 11.0%
below release 1.2's 14,507. The floorplan re-derives a die of 45,788 um2 (1.3904) from them. The one
`make signoff` of release 1.3 (release-8, 0bb59a9) reached detailed routing with no overflow and
+11.55 ps of setup at global route before the session ended, so no sign-off figure stands for it yet.
Everything below is release 1.2's.

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| power at TT on the workload | at most 98.4 mW (20% below release 1.1's 123.0 mW) | 89.4 mW: macros 34.9, registers 23.1, combinational 19.3, clock network 12.0 (leakage 1.9); an estimate on the kit's SRAM views | signoff-15 on release-7 (0f2f4a9) |
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | signoff-15 (bench, `test=workload`), 0f2f4a9 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | signoff-15 (bench, `test=workload`), 0f2f4a9 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | signoff-15 (bench, `test=sweep`), 0f2f4a9 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf; passes in signoff-15 |
| size | first estimate about 48,000 instances | 117,697 cells at synthesis with `CACHE_ENTRIES` = 4 (release 1.1: 117,018), 125,415 placed (125,113), fillers and taps aside; where they go in the specification (section Size) and power-1 | signoff-15 on release-7 (0f2f4a9) |
| outline | 1.4:1 at 48%; die at most 49,550 um2, width over height 1.386 to 1.414 | core 257.31 x 183.60 um (1.4015:1), 50.6% placed; die 49,229 um2, 1.3908; cell area 16,706 um2 (release 1.1: 16,688) | signoff-15 and checks-12 on release-7 (0f2f4a9) |
| SLVT share | at most 32% of cells | 13.7% after routing (17,233 of 125,415) | checks-12 on release-7 (0f2f4a9) |
| setup and hold after routing, every mode and corner | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +2.55 ps (SS, `parser.out_beat[283]` into the aligner's CRC stage), worst hold +3.58 ps (FF, `occ_fab.u_mode_sync.g_bit[1]`) | signoff-15 on release-7 (0f2f4a9) |
| slew and capacitance after routing | 320 ps; each cell's own capacitance limit | slew at most 308.7 ps (SS); capacitance at most 22.24 fF against 23.04 fF (FF) | signoff-15 on release-7 (0f2f4a9) |
| clock slew | 60 ps at TT | at most 49.0 ps in every mode | signoff-15 on release-7 (0f2f4a9) |
| synchroniser stage to stage | at most 60 ps | 56.81 ps, worst of 29 pairs after routing | checks-12 on release-7 (0f2f4a9), routed SPEF |
| Gray pointer data path | at most 0.7 ns | 315.3 ps, worst of 16 bits after routing | checks-12 on release-7 (0f2f4a9), routed SPEF |
| skew, insertion delay per domain and mode, gated sinks and SRAM clock pins counted | 80 ps, 350 ps | skew at most 48.2 ps; insertion at most 342.0 ps (clk_core in shift; func and capture 336.9 ps) | checks-12 on release-7 (0f2f4a9), `make clock-tree` |
| static IR drop | 3% per rail | VDD 1.94% (13.6 mV), VSS 1.18% (8.24 mV), ideal supplies on the 24 M7 pin shapes of each rail | signoff-15 on release-7 (0f2f4a9) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | signoff-15, 0f2f4a9 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-15, 0f2f4a9 |
| controllers: two pulses per capture, no glitch | exactly two | two, no glitch, both domains, alone and in the final netlist with SDF at SS and FF | checks-12 on release-7 (0f2f4a9) |
| macro clock gates in shift, capture and function | an edge at a macro pin exactly when its enable is high; no macro enable in shift | met at 18 macro clock pins, 6 capture patterns of 997 shifts and 1,000 ns of function | checks-12 on release-7 (0f2f4a9), `make gates` |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | checks-12 on release-7 (0f2f4a9) |
| scan shift through every chain | every chain | 16 chains, 1,994 shifts, pattern out as shifted in | checks-12 on release-7 (0f2f4a9), `make scan-shift` |
| timing models against flat timing | not optimistic | every arc of the twelve models at least 2.0 ps pessimistic (2,190 to 2,264 arcs a model) | checks-12 on release-7 (0f2f4a9), `make views-check` |

## Releases

| release | commit, run | verdict | power at TT, die, `make signoff` |
|---|---|---|---|
| 1.2 | 0f2f4a9, release-7 | signed off (signoff-15, signoff-16, checks-12) | 89.4 mW, 49,229 um2, 2 h 28 min |
| 1.1 | 4e6bef3, release-6 | signed off (signoff-13, signoff-14, checks-11) | 123.0 mW, 49,123 um2, 2 h 38 min |
| 1.0 | 555bbc2, release-1 | not signed off: slew 338.6 ps against 320 ps at one pin (signoff-6), clk_core's insertion 350.6 ps against 350 ps (checks-6) | 123.0 mW, 49,123 um2, 5 h 25 min |

Releases 1.2 and 1.1 are each one `make signoff` in a clean checkout of their commit, which is also how
they are rebuilt. Release 1.0 came from such a run as well and was released from the best routed
database there was. Both of its misses are cured at their causes since release-3. What each release
changed, and the runs before it, are in [runs/README.rst](runs/README.rst), section Releases.

## RTL freeze

The RTL was frozen at commit d901ccf and changed at b0d57b4, where the length parser stopped storing
two bits that always equal the lane's own (45 flip-flops fewer), then for release 1.3's area
recovery (area-1 and the review's case A4), each commit giving cells and area before and after. Later RTL changes
need a reason from a report, a review or a failing test. The cause and the checks that followed are in
[runs/README.rst](runs/README.rst), section RTL freeze.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off, whose verdict
SIGNOFF PASS alone counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform,
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, ImageMagick (`convert`) for the layout
picture, and `rumur` (Debian package) for the Murphi models.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/leduc_mrx.toml --only lock,design,bench,coverage,mutants`: the twelve testbench runs on the RTL, coverage and the mutant draw |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow into `build/flow`, a database per stage; `make cts` also repairs hold in shift and capture |
| `make eco`, `make eco-route` | flavor swaps on the routed database, then the route step for what no swap mends (specification, section Timing closure) |
| `make views` | GDS, LEF, two Liberty models per mode and corner, netlist, SPEF and constraints into `build/views` (`make views-only` from an existing database; integration notes, section Hand-off views) |
| `make signoff` | everything from a clean build folder at `RELEASE_CORES` = 14 threads whatever `NUM_CORES` says, since detailed routing differs at another count, then `signoff run --record` and every own check; it peaks at 46 GB, so nothing else should run beside it |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | what CI runs (`.ci/run`): the bench with its mutants beside synthesis and global placement, then early sign-off and the floorplan check on the globally placed database |
| `make model` | the Murphi models of the cache messages and the pipeline (outside CI) |
| `make check-floorplan` | the placed design against the floorplan and scan targets, each macro gate within 10 um of its pin among them |
| `make occ`, `occ-final`, `xprop`, `scan-shift`, `gates` | both clock controllers alone and in the final netlist with its SDF at SS and FF, four-state simulation after each reset, scan shift through every chain, macro clock gates on the netlist |
| `make check-targets`, `check-crossings`, `clock-tree`, `views-check` | SLVT share and outline, Gray pointer paths and synchroniser stages, skew and insertion per domain and mode, every model arc against flat timing |
| `make layout-picture` | the routed database at 1,000 pixels (runs/release7_final.png is its 128-colour copy) |

Every own check has a `-bad` target that runs it on a broken input from tests/cases and expects it to
fail. `make occ-protocol-bad` sees the controllers' protocol assertion fire when scan_clk is high across
a `scan_en` edge. `make rtl-parser-case` runs the `rtl` check on the length parser alone, `make
rtl-constant-case` shows the check wrong on a 45-line case, and `make rtl-parser-cosim` (with `-bad`)
co-simulates the parser's RTL against its netlist in the check's place. `build/` holds every output
and is not committed.

## Open

Unless another section is named, the argument for an item is in [runs/README.rst](runs/README.rst),
section Open items: the argument, under the item's heading.

- **Register banks without clock gates.** Seven rarely loaded banks (1,718 bits) would save about 2 to
  3 mW, and gating them needs one gate a leaf cluster (specification, section Power).
- **The workload behind the power figure.** The figure holds for the workload only (review case G5).
- **Late SRAM reads.** A read one cycle late no longer shows as unknown in simulation, and no check
  stands for it (review case G6).
- **Release 1.3 not yet run to the end.** release-8 stopped in detailed routing. The cell area of
  about 15,072 um2 at global route is near the target of 15,035 um2, and global route repaired only
  to +11.55 ps on review case A1's path (runs/README.rst, release-8).
- **Structures left as they were.** The CRC checker's hole rotators and seed select, the first-granule
  select and the skid registers were studied and kept (runs/README.rst, area-1).
- **The IR drop at a clk_core tree buffer** (1.94% on VDD in release 1.2) has not been studied; it
  needs release 1.3's routed database.
- **clk_core's insertion margin.** 342.0 ps of 350 in shift, and the tree stage's figure is no guarantee.
- **Repeatability of the flow.** A second clean run gave the same routed database, but global route
  differs by 12 bytes for a cause not found, and the stages after detailed routing ran once.
- **eco-route's second round.** It has only run in its form that finds nothing.
- **Size.** 117,697 cells at synthesis against the first estimate of about 48,000 instances, reported,
  not padded or cut (specification, section Size).
- **The rtl check on a constant register.** `make rtl-constant-case` still shows the check wrong.
- **`ddp_tready`** reaches only the hold select of the DDP output and skid registers, as AXI4-Stream
  needs (specification, section FIFO read side and DDP port).
- **Surviving mutants.** Release 1.2: 19, 23 and 103. Main's RTL (bench-13): 5, 19, 24, 99 and
  109, where 5 and 109 are new to the draw and need cases that the locked bench lacks (review case A5).
- **The timing models' check** shares its definition of flat timing with the widening, and does not
  time the 32 `scan_out` arcs of the func and capture `_min` models flat (integration notes, section
  Hand-off views).
- **CI time.** `make ci NUM_CORES=8` took 12 min 24 s in a clean clone (ci-4), under the aim of 20.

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
| scripts/ | the floorplan and scan check, the target checks, the crossing-path check, the clock-tree report, the views check, the synchroniser-pair report, power by unit and register bank loads (power-1), a unit's synthesis alone (area-1) and the pin table |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | the table of runs and a record of each run that decided something |
