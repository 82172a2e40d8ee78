# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (run route-3)](runs/route3_final.png)

**Status: not signed off.** The RTL passes its testbench, with coverage and mutants in CI, and is frozen
(below). The flow builds the routed and streamed database from an empty build folder (route-3, flow of
commit 63864da): no overflow, no routing violation, functional setup and hold met at both corners by
OpenSTA on the routed extraction. The full sign-off run on it (signoff-2) ended SIGNOFF FAIL: 24 checks pass, slack and rtl are open
under their pending rows, and two checks failed on items that had no row. crossings failed on a
crossing entry that the new capture constraints left matching nothing; the entry is removed, and
crossings passes on its own run (crossings-fix). electrical failed on one output at 23.14 fF against
23.04 fF, now in signoff/pending. Setup meets at every mode and corner (worst +1.08 ps at SS), hold
meets in func and capture, and one scan-in pin misses hold in shift by 7.0 ps. signoff/pending
lists every open item with its figure, and runs/README.rst gives the run's checks one by one.

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | bench-5 (`test=workload`), f949b11 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.001 | bench-5 (`test=workload`), f949b11 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | bench-5 (`test=sweep`), f949b11 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; port-level bound met with 1.155 ns to spare, discarded segments included | bench-3 (`test=latency`), d901ccf |
| size | first estimate about 48,000 instances | 116,874 cells at synthesis and 130,300 instances in the final database, fillers aside, with `CACHE_ENTRIES` = 4; where the cells go is in the specification (section Size) | route-3 (63864da) |
| outline | 1.4:1 at 48%; die at most 49,550 um2, width over height 1.386 to 1.414 | core 257.15 x 183.60 um (1.4006:1), 50.5% in the final database; die 261.50 x 188.02 um (LEF), 49,168 um2, 1.391 | route-3 (63864da), `make check-targets` |
| SLVT share | at most 32% of cells | 13.7% after routing (16,999 of 124,405) | route-3 (63864da) |
| clk_core at 1.0 GHz, SS, after placement | -50 ps | +4.17 ps worst of every endpoint, repaired to a 25 ps margin | route-3 (63864da) |
| clk_fab at 1.1 GHz, SS, after placement | -45 ps | minimum period 823.6 ps against 909 ps | route-3 (63864da) |
| setup and hold after routing, every mode and corner | slack >= 0 | setup met in every mode and corner, worst +1.08 ps (func and capture, SS); hold met in func and capture (worst +2.40 ps, FF), and -7.0 ps at SS (-2.2 TT, -2.4 FF) in shift on one endpoint, `scan_in[4]` into the first flop of its chain | signoff-2 on route-3 (63864da) |
| synchroniser stage to stage | at most 60 ps | 58.55 ps worst of 29 pairs after routing | route-3 (63864da), routed SPEF |
| Gray pointer data path | at most 0.7 ns | 310.3 ps worst of 16 bits (the test-mode hold repair put delay cells at the synchronisers' inputs) after routing | route-3 (63864da), routed SPEF |
| skew, insertion delay per domain and mode | 80 ps, 350 ps | skew at most 57.3 ps; insertion at most 349.8 ps (clk_core in func and capture), routed SPEF; every domain in func, shift and capture | route-3 (63864da), `make clock-tree` |
| static IR drop | 3% per rail | VDD 1.40%, VSS 1.42% (static, ideal supplies on the 24 M7 pin shapes of each rail) | signoff-2 on route-3 (63864da) |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | bench-5, f949b11 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | bench-5, f949b11 |
| controllers: two pulses per capture, no glitch | exactly two | two per capture, no glitch, both domains (controller synthesised to cells) | `make occ`, 5227932 |
| no control output unknown after reset | none | none in 18,968 samples (four-state Icarus) | `make xprop`, 5227932 |
| scan shift through every chain | every chain | 16 chains, 14,228 flops, pattern out as shifted in, on place-5 and on the final database | `make scan-shift`, place-5 (d901ccf), route-2 (c920511) |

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
with its reason. On the routed database (route-3, signoff-2) these sign-off checks pass: lock, design,
bench, coverage, mutants, gatesim, size, equiv, structure, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and goals, and crossings on its own
run after the fix above. Our own checks all pass on it and each fails on its bad input: clock trees
(skew at most 57.3 ps, insertion at most 349.8 ps, every domain and mode), scan shift through all 16
chains, four-state simulation after each reset, SLVT share and outline, Gray pointer paths and
synchroniser stages, both controllers' netlist simulation alone and as they stand in the final netlist
with its SDF at SS and FF, the controllers' protocol assertion, floorplan and scan, and the hand-off views
read back (`make views-check`).

Open (each in signoff/pending with its figure, or below):

- Hold in shift (signoff-2): -7.0 ps at SS, -2.2 ps at TT and -2.4 ps at FF on `scan_in[4]` into
  `ddp_port.ddp_tdata[27]`'s SI pin. The test-mode hold repair met it with its 10 ps margin on placement
  parasitics, and routing took that back.
- Slew and capacitance (signoff-2): 7 pins over the specification's 320 ps at SS (worst 335.2 ps, against
  585 pins and 401 ps in signoff-1) and one output at 23.14 fF against 23.04 fF at FF.
- The `rtl` check (signoff-2): 253 of 14,800 registers fail, 189 with a different next state (157 of them
  the length parser's lane selects) and 64 behind the 25 RTL registers that synthesis merged or removed.
  The merges are traced one by one (rtl-2). The differences are not explained: the parser alone
  reproduces them (`make rtl-parser-case`), a random co-simulation of 3 million cycles found no mismatch,
  and no proof has finished.
- The ECO stage (flow/eco.tcl: repair_design, setup and hold on the routed database, then the changed
  nets routed again) is still off unless `ECO=1` and has not run on route-3. Its detailed routing walks
  the whole die (eco-1), which costs as much as the first detailed route, and it repairs in one mode per
  session only. Why only 364 of the 1,128 nets on eco-1's changed cells had wires is not explained:
  connecting and disconnecting pins, `insert_buffer`, `replace_cell` and `global_route -start_incremental`
  each left a net's wires in place when tried on route-2's database.
- route-3's test-mode hold repair named nine nets like its delay cells. Yosys cannot read such a netlist,
  so `make final` now renames them (flow/unique_names.tcl, nine nets on route-3; nothing in a new run,
  since the repair names them apart now). signoff-2, the views and the scan shift simulation ran on the
  renamed database; the other own checks ran on it before the rename, with nothing else different.
- Size. The first estimate was about 48,000 instances; the frozen RTL gives 116,874 cells at synthesis and
  130,300 instances routed with `CACHE_ENTRIES` = 4. The datapath sets the size (specification, section
  Size); it is reported, not padded or cut.
- `ddp_tready` reaches only the hold select of the DDP output and skid registers, as AXI4-Stream needs on
  the edge that takes a beat; everything else sees it through a register.
- Three of the thirty mutants survive (a FIFO write queue's backlog on macro 4, the victim register's
  pending flag, the aligner's context-write decode), and one of the twenty in control (the discarded-chunk
  count at a fabric reset, which the interface bounds only loosely). runs/README.rst gives why no test at
  the ports reaches each. The bench assertion and better tests that the release asks for are not written
  yet.
- Release 1.0 is not made: `make signoff` has not been run as one command from a clean checkout, and the
  block is not signed off.

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off; only its
verdict SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, and `rumur` (Debian package)
for the Murphi models.

| command | what it does |
|---|---|
| `make bench` | `signoff run signoff/leduc_mrx.toml --only lock,design,bench,coverage,mutants`: the testbench's twelve runs on the RTL, coverage and the mutant draw |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow into `build/flow`, a database per stage; `make cts` also repairs hold in shift and capture, each mode in a session of its own (flow/modes_hold.tcl) |
| `make flow-clean_finish final ECO=1` | the final stage again with the ECO on the routed database (flow/eco.tcl), not yet part of `make signoff` |
| `make views` | GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF and constraints into `build/views` (`make views-only` from a database that exists); `make views-check` reads every view back |
| `make signoff` | everything from a clean build folder to the views, then `signoff run` and every own check below |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | our check of the placed design against the floorplan and scan targets (`make check-floorplan-bad` shows it failing on a bad input) |
| `make ci` | what CI runs (`.ci/run`): the bench with its mutants beside synthesis and global placement, then early sign-off and the floorplan check on the globally placed database |
| `make model` | the Murphi models (outside CI) |
| `make occ`, `make occ-final`, `make xprop`, `make scan-shift` | netlist simulation of both clock controllers (synthesised alone, and as they stand in the final netlist with its SDF at SS and FF), four-state simulation after each reset, scan shift through every chain |
| `make check-targets`, `make check-crossings`, `make clock-tree` | SLVT share and outline, Gray pointer paths and synchroniser stages, skew and insertion per domain and mode |

Each own check has a `-bad` target that runs it on a broken input from tests/cases and expects it to fail; `make occ-protocol-bad` sees the controllers' protocol assertion fire when scan_clk is high across a `scan_en` edge. `make rtl-parser-case` runs the `rtl` check on the length parser alone (below).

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
