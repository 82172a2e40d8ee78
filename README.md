# LEDUC-MRX

LEDUC-MRX is the MPA receive deframer of one port of a 200 GbE iWARP NIC. It takes the in-order TCP
payload of up to 1,024 connections as a 256-bit stream, removes the MPA markers, finds every FPDU,
checks its CRC32c and writes each ULPDU, left-justified and with a descriptor, into a crossing FIFO
that the DDP layer reads on its own clock. It is one flat ASAP7 block at 1.0 GHz with 13 SRAM macros,
built with OpenROAD-flow-scripts and our own Tcl hooks. The specification is in
[doc/specification.rst](doc/specification.rst) and what the ports and registers do in
[doc/interface.rst](doc/interface.rst).

![LEDUC-MRX after detailed routing, supply nets hidden (release-10, release 1.4)](runs/release10_final.png)

**Status: signed off (SIGNOFF PASS), release 1.4**, commit 3604740. Release 1.4 is release-10, one
`make signoff` from a clean checkout with an empty build folder at the 14 threads that the Makefile pins
(2 h 34 min, exit status 0). No step ran by hand. Its sign-off run (signoff-19) reads **SIGNOFF PASS**
with 28 checks passing, the release bars (`signoff run --release`, signoff-20) read SIGNOFF PASS with
29 checks and the record check passing on all 21 figures, and every own check passes on the same
database (checks-14). signoff/pending is empty.

Release 1.4 holds the area reworks of area-1 and the repairs of the faults that verification of the
interface found at dc02b75: context operations that overtook waiting segments, a stale register
reply after a core reset, closed chunks held back by later input (a chunk now also closes when its
segment pauses), and ABORT_CHUNKS and FAB_RESET_LOSS around a fabric reset. Each repair has a test
that fails on dc02b75 (runs/README.rst, issue-28). Against release 1.3 it adds one RTL change: after
a core reset the register file takes no request for 40 clk_core cycles, so that a request
acknowledged just before the reset is never served again (review case B2). The commits on main
after 3604740 change documents, records and own checks only.

## Targets against measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| power at TT on the workload | at most 98.4 mW (20% below release 1.1's 123.0 mW) | 87.2 mW: macros 35.5, registers 22.8, combinational 17.5, clock network 11.4 (leakage 1.9); an estimate on the kit's SRAM views | signoff-19 on release-10 (3604740) |
| sustained ingress rate, FPDUs of 32 bytes and up | 32.0 bytes a cycle | 32.000 | signoff-19 (bench, `test=workload`), 3604740 |
| FPDU rate, FPDUs of 8 to 31 bytes | 1.0 a cycle | 1.003, markers off, as the specification's Rate section measures it | signoff-19 (bench, `test=workload`), 3604740 |
| every FPDU size 8 to 300 bytes at the stated rate | all | all | signoff-19 (bench, `test=sweep`), 3604740 |
| ingress register to FIFO write | at most 12 cycles | 11 by design; the port-level bound of the interface specification (section Latency, with its parser-backlog and shared-row terms) met with least slack 1.008 ns over every row and chunk end | signoff-19 (bench, `test=latency`), 3604740 |
| size | first estimate about 48,000 instances | 103,820 cells at synthesis with `CACHE_ENTRIES` = 4 (release 1.2: 117,697); where they go in the specification (section Size) | signoff-19 on release-10 (3604740) |
| cell area | at most 15,035 um2, the area-recovery target (10% below release 1.2's 16,706) | 14,952 um2 (-10.5%), met with 83 um2 to spare | signoff-19 on release-10 (3604740) |
| outline | 1.4:1 at 48%; die at most 49,550 um2, width over height 1.386 to 1.414 | core 248.18 x 177.12 um (1.4012:1), 50.4% placed; die 252.534 x 181.619 um = 45,865 um2, 1.3905 | signoff-19 and checks-14 on release-10 (3604740) |
| SLVT share | at most 32% of cells | 13.4% after routing (14,781 of 110,154) | checks-14 on release-10 (3604740) |
| setup and hold after routing, every mode and corner | slack >= 0 | met in func, shift and capture at SS, TT and FF: worst setup +1.49 ps (SS, func and capture, `parser.out_beat[311]` to `aligner.s8_count[3]`), worst hold +3.71 ps (FF, `fifo_write.notice_sync_cells.g_bit[1]` first to second stage) | signoff-19 on release-10 (3604740) |
| slew and capacitance after routing | 320 ps; each cell's own capacitance limit | slew at most 318.6 ps (SS); capacitance at most 18.50 fF against 23.04 fF (FF) | signoff-19 on release-10 (3604740) |
| clock slew | 60 ps at TT | at most 39.6 ps in every mode | signoff-19 on release-10 (3604740) |
| synchroniser stage to stage | at most 60 ps | 56.80 ps, worst of 29 pairs after routing | checks-14 on release-10 (3604740), routed SPEF |
| Gray pointer data path | at most 0.7 ns | 337.4 ps, worst of 16 bits after routing | checks-14 on release-10 (3604740), routed SPEF |
| skew, insertion delay per domain and mode, gated sinks and SRAM clock pins counted | 80 ps, 350 ps | skew at most 40.7 ps; insertion at most 345.5 ps (clk_core in func and capture; 339.5 ps in shift) | checks-14 on release-10 (3604740), `make clock-tree` |
| static IR drop | 3% per rail | VDD 1.67% (11.67 mV) at `clkbuf_leaf_141_aligner.clk`, VSS 1.09% (7.61 mV) at the clock buffer of the second FIFO macro's read gate, ideal supplies on the 23 M7 pin shapes of each rail | signoff-19 on release-10 (3604740) |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | signoff-19, 3604740 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff-19, 3604740 |
| controllers: two pulses per capture, no glitch | exactly two | two, no glitch, both domains, alone and in the final netlist with SDF at SS and FF | checks-14 on release-10 (3604740) |
| macro clock gates in shift, capture and function | an edge at a macro pin exactly when its enable is high; no macro enable in shift | met at 18 macro clock pins, 6 capture patterns of 977 shifts and 1,000 ns of function | checks-14 on release-10 (3604740), `make gates` |
| no control output unknown after reset | none | none in 18,188 samples (four-state Icarus) | checks-14 on release-10 (3604740) |
| scan shift through every chain | every chain | 16 chains, 1,954 shifts, pattern out as shifted in | checks-14 on release-10 (3604740), `make scan-shift` |
| timing models against flat timing | not optimistic | every arc of the twelve models at least 2.0 ps pessimistic (2,190 to 2,264 arcs a model) | checks-14 on release-10 (3604740), `make views-check` |

## Releases

| release | commit, run | verdict | power at TT, die, cell area, `make signoff` |
|---|---|---|---|
| 1.4 | 3604740, release-10 | signed off (signoff-19, signoff-20, checks-14) | 87.2 mW, 45,865 um2, 14,952 um2, 2 h 34 min |
| 1.3 | 929802a, release-9 | signed off (signoff-17, signoff-18, checks-13) | 87.6 mW, 45,826 um2, 15,041 um2, 2 h 53 min |
| 1.2 | 0f2f4a9, release-7 | signed off (signoff-15, signoff-16, checks-12) | 89.4 mW, 49,229 um2, 16,706 um2, 2 h 28 min |
| 1.1 | 4e6bef3, release-6 | signed off (signoff-13, signoff-14, checks-11) | 123.0 mW, 49,123 um2, 16,688 um2, 2 h 38 min |
| 1.0 | 555bbc2, release-1 | not signed off: slew 338.6 ps against 320 ps at one pin (signoff-6), clk_core's insertion 350.6 ps against 350 ps (checks-6) | 123.0 mW, 49,123 um2, 5 h 25 min |

Releases 1.4, 1.3, 1.2 and 1.1 are each one `make signoff` in a clean checkout of their commit, which is
also how they are rebuilt. Release 1.0 came from such a run as well and was released from the best
routed database there was. What each release changed, and the runs before it, are in
[runs/README.rst](runs/README.rst), section Releases.

## RTL freeze

The RTL was frozen at commit d901ccf. It changed since for a reason from a report, a review or a
failing test, each commit giving its cause: at b0d57b4 (45 parser flip-flops that equal the lane's
own), for release 1.3's area recovery (area-1, review case A4), for the faults that verification of
the interface found at dc02b75 (issue-28, review cases B1 to B13), and at 96bb1d4 for review case B2.
The causes and the checks that followed are in [runs/README.rst](runs/README.rst), section RTL
freeze.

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
| `make metastability`, `make register-served` | the bench's exact FAB_RESET_LOSS test, and its tests of a register request cut by a core reset, on a copy of the RTL whose synchronisers capture a changed bit a cycle late at random |
| `make check-targets`, `check-crossings`, `clock-tree`, `views-check` | SLVT share and outline, Gray pointer paths and synchroniser stages, skew and insertion per domain and mode, every model arc against flat timing |
| `make layout-picture`, `make pin-table` | the routed database at 1,000 pixels (runs/release10_final.png is its 128-colour copy); every pin's position into doc/pins.csv |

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
- **clk_core's insertion margin.** 345.5 ps of 350 in func and capture on release-10 (release-9:
  348.6).
- **Setup margin.** +1.49 ps at SS on the aligner's S8 count (`parser.out_beat[311]` to
  `aligner.s8_count[3]`). Global route read +25.10 ps after its repair with a 25 ps margin, and
  detailed routing took the rest (release-10).
- **Repeatability of the flow.** Global route gave the same +11.55 ps at 8 and 14 threads on the
  same RTL, but the stages after detailed routing ran once.
- **eco-route's second round.** It has only run in its form that finds nothing.
- **Size.** 103,820 cells at synthesis against the first estimate of about 48,000 instances, reported,
  not padded or cut (specification, section Size).
- **The rtl check on a constant register.** `make rtl-constant-case` still shows the check wrong.
- **`ddp_tready`** reaches only the hold select of the DDP output and skid registers, as AXI4-Stream
  needs (specification, section FIFO read side and DDP port).
- **Surviving mutants.** 19 and 24 (signoff-19), both argued equivalent (runs/README.rst, bench-16);
  no tool proved them.
- **The 40-cycle wait after a core reset** is derived from the register port's timing. The bench's
  `register_served` fails with a wait of 4 cycles or less and passes with 6 or more (wait-1), because
  a register access is acknowledged within a few clk_core cycles of its request and so always at the
  same phase against clk_cfg. A context operation, whose acknowledge can come at any phase, cannot be
  seen to repeat after a core reset, since it then reads or writes zeros only.
- **FAB_RESET_LOSS in a drain** is checked exactly for one-row chunks (`loss_count`, `loss_drain`),
  and only within a range for long ULPDUs cut by the reset (`abort_count`).
- **The latency bound** assumes no cache fill while a chunk waits, and 32-byte beats inside a segment.
- **The timing models' check** shares its definition of flat timing with the widening, and does not
  time the 32 `scan_out` arcs of the func and capture `_min` models flat (integration notes, section
  Hand-off views).
- **CI time.** `make ci NUM_CORES=4` took 13 min 58 s in a clean clone with nothing beside it (ci-7)
  and 18 min 28 s beside a sign-off run (ci-6), under the aim of 20; CI passed in 899 s at the last
  landing (3604740).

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
