====
Runs
====

Every run that decided something, failed ones too. Times are in ps at the slow corner unless a column
says otherwise; "-" means the stage was not reached or the figure was not read. Flow runs up to commit
d901ccf use ``CACHE_ENTRIES`` = 8 unless the row says otherwise, later ones 4; the runs up to place-5 use NUM_CORES = 8, and grt-1, route-1 and route-2 use 14. synth-ce4 and place-2 read the
RTL while the aligner and FIFO write side were being changed between commits e1d6a50 and 04a76d5, so
their figures are of that tree, not of a commit.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS (core / fab)
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synth-1
     - tree before commit b92d29c
     - synthesis
     - 111,402
     - -
     - -
     - -
     - -
     - -
     - 20,529 um2 with macros
   * - place-1
     - tree before commit b92d29c
     - detailed placement, stopped by our check
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - synth-ce4
     - tree between e1d6a50 and 04a76d5
     - synthesis, ``CACHE_ENTRIES`` = 4
     - 101,559
     - -
     - -
     - -
     - -
     - -
     - 19,321 um2 with macros
   * - place-2
     - tree between e1d6a50 and 04a76d5
     - global placement (resizing stopped)
     - 105,517 (synthesis), 106,591 placed
     - -485 / -100 (before repair)
     - -1,241,456
     - -
     - -
     - -
     - core 246.9 x 176.3 um, 48.6%
   * - place-3
     - commit 9f2645d
     - detailed placement
     - 110,295 (synthesis), 112,860 placed
     - -383 / -177
     - -835,981
     - -3.75 (before the clock tree)
     - -
     - -
     - core 249.9 x 178.5 um, 49.2%
   * - bench-1
     - commit 04a76d5
     - testbench, twelve runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mutants-1
     - commit 04a76d5
     - mutants, 22 of 30
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mutants-2
     - commit 1556615
     - mutants, 26 of 30, control passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial-cts
     - place-3's database (RTL of commit d7451b2)
     - clock tree; repair stopped at 40 min
     - 112,860 placed
     - -487 / -185 before repair; -123 after 40 min of repair
     - -1,280,186 before repair; -375,415 after
     - -60 (FF, func, before repair)
     - -
     - -
     - -
   * - trial-grt
     - place-3's database (RTL of commit d7451b2)
     - global route, no repair
     - -
     - -935 / -191
     - -2,314,089
     - -70.4
     - 0 after 14 extra iterations
     - -
     - -
   * - logic-2
     - commit 460b394 (place-4's database)
     - logic checks before routing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - place-4
     - commit 460b394
     - detailed placement
     - 122,714 (synthesis), 131,646 placed
     - -235 / met
     - -65,995
     - -
     - -
     - -
     - core 48,782 um2, 49.3%
   * - cts-1
     - commit 460b394
     - clock tree; repair_timing stopped after 20 min without a pass
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench-3
     - commit d901ccf
     - testbench, twelve runs, CACHE_ENTRIES = 4
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - place-5
     - commit d901ccf
     - detailed placement, CACHE_ENTRIES = 4
     - 112,819 (synthesis), 121,537 placed
     - -241 / +78
     - -56,029
     - -
     - -
     - -
     - core 46,393 um2, 49.3%
   * - cts-2
     - commit d901ccf (place-5's database)
     - clock tree, no repair
     - -
     - -277 / +47
     - -89,331
     - -54.8 (FF, func)
     - -
     - -
     - -
   * - trial-repair
     - commit d901ccf (place-5's database)
     - setup repair at placement
     - -
     - -10.65 / met
     - -68
     - -
     - -
     - -
     - -
   * - gatesim-1
     - commit d901ccf (place-5's netlists)
     - gate simulation, 47 of 48 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench-5
     - commit f949b11
     - testbench, coverage, mutants 27 of 30, 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - place-6
     - commit f949b11 (RTL of d901ccf)
     - detailed placement, repair
     - 112,819 (synthesis), 121,538 placed
     - -4.15 / +79.3
     - -33
     - -
     - -
     - -
     - core 46,393 um2, 49.3%
   * - cts-3
     - commit f949b11
     - clock tree and repair
     - -
     - met / met
     - 0
     - +3.2 (FF, func)
     - -
     - -
     - -
   * - grt-1
     - commit f949b11
     - global route and repair
     - -
     - -2.8 (worst group)
     - -5.1
     - +2.7 (FF, func)
     - 0
     - -
     - -
   * - route-1
     - commit f949b11 (grt-1's database)
     - detailed route, lost with its machine in iteration 5
     - -
     - -
     - -
     - -
     - 0
     - 4 at iteration 5
     - -
   * - route-2
     - commit c920511 (RTL of d901ccf)
     - final database and GDS
     - 124,546 instances
     - -33.01 / +41.81
     - -1,149.9
     - -3.74 (FF)
     - 0
     - 0
     - 23,096 um2 with macros
   * - signoff-1
     - route-2
     - full sign-off, SIGNOFF FAIL (rtl, slack, electrical)
     - -
     - -33.0 / met (func); -349 shift, -5,524 capture
     - -
     - -0.05 (FF, func); -64 (shift)
     - -
     - -
     - -
   * - eco-1
     - route-2, flow/eco.tcl
     - repair done, detailed route killed by the kernel (out of memory)
     - -
     - +0.23 (repair's estimate) / -
     - -
     - -
     - -
     - -
     - -

synth-1: first synthesis
========================

The first full synthesis gave 111,402 cells (12,052 flip-flops in the generic count) against the plan's
48,000 instances. About 12,100 cells are the context cache with its store controller, 30,500 the aligner
with the CRC checker and 16,800 the FIFO write side with its five write queues. Most of the rest is the
skid buffers and lane tables of the stripper, realigner and parser (4,608 flip-flops in those three).

place-1: stopped at detailed placement
======================================

Our placement check stopped the run on endpoints that the constraints left untimed::

    Error: detail_place.tcl, 42 check_place: the constraints leave endpoints or registers untimed

The list held the scan_out ports and scan-in pins of the swapped flops (chains were not stitched yet)
and the first stage of each reset synchroniser. The constraints and the stitching script were changed
before place-2.

synth-ce4: the size parameter at its lowest
===========================================

With ``CACHE_ENTRIES`` = 4 synthesis gives 101,559 cells against 105,517 at 8, a difference of 4%. The
design is off the planned size at every setting in range: the datapath, not the cache, sets its size.
We keep 8, the planned value, because the bench's workload runs as many active connections as the
planned number of entries; 4 would be the setting nearest 48,000 instances, and is still twice that.

place-2: global placement
=========================

Synthesis gave 105,517 cells, of which 17,975 are SLVT (17.0%, limit 32%) and 12,281 are flip-flops.
The core is 246.9 x 176.3 um (1.400:1) at 48.6% utilisation (14,112 um2 of cells and 7,022 um2 of
macros). The picture below is after global placement, before legalisation:

.. image:: trial_global_place.png

Timing after global placement, before any repair, at the slow corner::

    clk_core period_min = 1485.39 fmax = 673.22
    clk_fab period_min = 1009.37 fmax = 990.72
    Startpoint: parser.skid_valid$_SDFF_PP0_
    Endpoint: parser.lane_table[69]$_DFFE_PP_
    -485.39   slack (VIOLATED)
    Startpoint: g_fifo[0].sram.macro
    Endpoint: ddp_port.ddp_tdata[196]$_SDFFCE_PP0P_
    -100.37   slack (VIOLATED)
    Startpoint: fifo_write.read_pointer_sync.g_bit[0].u_first
    Endpoint: fifo_write.read_pointer_sync.g_bit[0].u_second
    -7.40   slack (VIOLATED)   (the 60 ps stage-to-stage bound)

The worst core path is a chain of twelve buffers that synthesis built on the parser's skid_valid, which
enables over a thousand flip-flops; the fix is in the RTL (a copy of the control flop for each group of
enables), not in the flow. The fabric path is the macro's read data into the DDP output register with
ddp_tready in its enable. The run then stopped at resizing::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'occ_core.u_mode_sync.g_bit\[0\].u_first/D' is dont_touch.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

Our floorplan check on this database passes the outline, utilisation, macro orientation, pin sides,
routing layers, scan flops and chains, and fails keep-outs (589 cells in macro halos or narrow channels),
which global placement does not yet respect; it must be judged after legalisation.

``signoff run --early`` on this database first failed sdc (``driver/func: clk_cfg, clk_core, clk_fab and 3
more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver``). With the clock and reset
pins given their driver in signoff/leduc_mrx.toml (commit f182022) it passes lock, placement, constrained
(26 items), exceptions and sdc (35 items), with 89,792 timed endpoints and 33 exceptions.

bench-1 and mutants-1
=====================

At commit 04a76d5 all twelve bench runs pass under ``signoff run --only lock,design,bench``
(``FIGURE ingress_bytes_per_cycle 32.000``, ``FIGURE fpdus_per_cycle 1.002``). Before it, the write side
allocated at most five granules a cycle, and ULPDUs of 265 and 266 bytes ran at 67 cycles for 64 beats
(about 30.2 bytes a cycle); the workload gave 31.992.

The mutant draw on that commit caught 22 of 30 over all modules (73.3%, bar 85%) and passed the control
draw. The survivors were in the FIFO write queues, the CTX_CMD read-back, the abort-sweep start, the
victim register, the cfg clock mux (test mode only), the aligner's handling of context writes, one bit of
cache entry 7 and the FIFO's reopening after a fabric reset.

After mutants-1 the bench gained four checks: CTX_CMD written with random reserved bits and read back
(the register had kept all 32 bits, against the interface; it now keeps bits 31 and 9:0), STATUS polled
after a fabric reset so that the FIFO must not open while the abort sweep runs, a split length field in
every cache entry read back, and a register read in shift mode, where every domain runs from scan_clk.
mutants-2 (commit 1556615) caught 26 of 30 and passed the control draw::

    PASS  mutants      2 of 2 items passed, 290 s
    note: survivor 0 (all): rtl/leduc_mrx_fifo_write.sv:204: bit 1 of a constant inverted in 'tag[i]'
    note: survivor 17 (all): rtl/leduc_mrx_victim_register.sv:38: cache.victim.pending inverted
    note: survivor 24 (all): rtl/leduc_mrx_aligner.sv:169: 'beat.kind == KIND_CTX_WRITE' stuck at 0
    note: survivor 28 (all): rtl/leduc_mrx_fifo_write.sv:225: 'entries[1] && ...' inverted

place-3: detailed placement
===========================

With the scan_en net kept from buffering into the controllers' synchronisers, the run passed resizing
and detailed placement, and our placement hook reported::

    check_place: 13 macros legal, supplies connected, every endpoint constrained
    Design area 21924 um^2 49% utilization.

Synthesis gave 110,295 cells, of which 20,392 are SLVT (18.5%) and 12,466 flip-flops. Timing after
placement, before the clock tree and timing repair, at the slow corner::

    clk_core period_min = 1383.26 fmax = 722.93
    Startpoint: aligner.s8_valid$_SDFF_PP0_
    Endpoint: aligner.s8_closed[1]$_SDFFCE_PP0P_
    -383.26   slack (VIOLATED)
    Startpoint: g_fifo[0].sram.macro
    Endpoint: ddp_port.ddp_tdata[199]$_SDFFCE_PP0P_
    -176.88   slack (VIOLATED)
    Startpoint: cfg_port.ack_sync.g_bit[0].u_first
    Endpoint: cfg_port.ack_sync.g_bit[0].u_second
    -1.05   slack (VIOLATED)   (the 60 ps stage-to-stage bound)

The 5% bound (-50 ps on clk_core, -45 ps on clk_fab) is missed. Both worst paths start at a flop that
enables hundreds of registers (the aligner's S8 valid; ddp_tready with the held-beat logic in the DDP
output register), so the next step is in the RTL: copies of those control flops per register group,
and ddp_tready registered before it steers the output register. Our floorplan and scan check passes
every item on this database (the picture below), and ``signoff run --early`` passes on it.

.. image:: trial_placed.png

::

    PASS keep_outs              0 cells in macro halos or narrow channels, 4 channel blockages
    PASS scan_chains            16 chains: occ_core.u_mux 14x851, _205465_ 1x117, occ_fab.u_mux 1x371

logic-1: logic checks on the placed database
============================================

Before routing we ran the sign-off checks that need no routed layout on the placed database of place-3's
netlist (``signoff run signoff/leduc_mrx.toml -D stage=3_place --only
size,equiv,structure,crossings,placement,macros,grid``). size, equiv, placement and macros passed;
structure, crossings and grid failed::

    FAIL  structure    5 of 6 items passed
            fail drivers: 16 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    FAIL  grid         6 of 7 items passed
            fail pins: 4478 supply pins are on no net of their kind ...: input337/VDD, ...
    FAIL  crossings    10 of 12 items passed
            fail unlisted/capture: 15 crossings with no [[crossing]] entry: ... (clk_core) to scan_out[9] (scan_clk)
            fail synchroniser/scan_en: scan_en: matches no crossing ...

The drivers come from the scan stitching. Synthesis had put a buffer between each scan_out tie cell and its
pin, and the stitch removed only the tie, so a dead net driven by the buffer kept the port's name and the
written netlist joined it to the port. flow/scan_stitch.tcl now removes the whole tie and buffer cone
(commit d7451b2). The supply pins are those of buffers added after the grid was connected; the final stage
connects them again, so grid must be judged on the final database. In capture mode the chains' last flops
reach scan_out, which is timed on scan_clk. The tester reads those pins only while shifting, so
signoff/leduc_mrx.toml now lists them with scheme ``other`` for capture mode, and the shift-mode scan_en
entry, which matched nothing because shift mode is not searched, is gone. crossings then passed 12 of 12
on the same database.

place-4: the RTL after the first round of path cuts
===================================================

The placed paths of place-3 were wide enables and selects driven by a single flop, priority chains
in the FIFO write queues, and ddp_tready steering the DDP output register. Commit 460b394 duplicates
the control flops (with ``(* keep *)``, since Yosys merges equal registers), decodes insert positions,
selects and shift amounts a stage early, registers ddp_tready behind a two-entry skid buffer and puts a
register behind the FIFO macros' read data. Placement at SS before any timing repair:

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - clk_core WNS
     - -472 ps (current database of place-3's flow)
     - -235 ps
   * - clk_fab WNS
     - -170 ps
     - met
   * - TNS
     - -1,177 ns
     - -66.0 ns
   * - cells at synthesis
     - 110,295
     - 122,714
   * - instances placed
     - 112,860
     - 131,646 (taps and port buffers included)

The worst endpoint groups of place-4 are all in the front end::

    -235.1   39 parser.out_beat[]
    -185.1  145 aligner.crc.s8_aligned[]
    -184.2    1 parser.len_error
    -145.8    1 parser.s5_split_too_long
    -124.2   21 aligner.carry_q[]

The copies and one-hot decodes cost about 11% more cells. The 5% bound (-50 ps) is still missed, by the
length parser's header loop and the aligner's CRC alignment.

cts-1: timing repair after the clock tree does not converge
===========================================================

On place-4's database the tree built in 88 s (13,638 core sinks, 1,127 fabric, 121 cfg). The repair that
follows found 1,489 failing endpoints and made no pass in 20 minutes, so we stopped it::

    [INFO RSZ-0094] Found 1489 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 1489 out of 1489 (100.00%) violating endpoints...

On place-3's database (trial-cts) the same repair ran 2,470 iterations in 40 minutes, from -485 to
-123 ps, and was stopped too. Repair at this size is too slow to close hundreds of picoseconds, so the
placed netlist must come close to the bound from the RTL before the clock tree stage is worth running.

trial-cts and trial-grt: the back end on place-3's database
===========================================================

The clock-tree hooks and global routing were first run on place-3's database. Each clock controller is
moved to the middle of its registers and fed by a buffered trunk from its PLL and scan_clk pins, which
was 40 to 60 ps faster than a controller beside the pin. Skew and insertion per tree and mode
(scripts/clock_tree_report.tcl, slow corner, 5% derate, placement parasitics), in
trial_backend/4_cts_clock_tree_report.txt::

    func     occ_core.u_pulse_gate.u_icg   clk_core   11918   286.2   325.9   347.3   61.2  PASS
    shift    occ_core.u_pulse_gate.u_icg   scan_clk   11918   296.4   336.1   357.5   61.2  FAIL insertion
    func     occ_fab.u_pulse_gate.u_icg    clk_fab      398   199.1   204.9   231.3   32.3  PASS

The core tree in shift misses the 350 ps insertion bound by 7.5 ps, because the scan_clk leg is longer
than the PLL leg. Global routing with the layer adjustments of route_layers.tcl needed 14 extra
iterations to clear its overflow (157 overflowed gcells after 5, 10 after 10) and took 56 minutes at 4
threads. The congestion lies in a band at x = 140 to 180 um, where the aligner's rotators sit:

.. image:: trial_backend/5_grt_congestion.png

Without any repair, setup at global route was 450 ps worse than at the clock tree stage (-935 ps,
parser.out_beat into aligner.carry_q), so the placed figures are optimistic for these paths. Hold before
repair at FF was -60 ps in func; in shift and capture the flow never repairs hold, because it reads only
the functional constraints (trial_backend/hold_before_repair.txt). Detailed routing was not started:
timing was far from met.

The trial also showed that with the shift and capture constraints holding the controllers' clock-gate
enables at 1, OpenSTA carried no clock through those gates, so the budgets' reference and the trees
behind the gates went untimed there. Those case settings were removed; the enables at 0 stay.

bench-2 and bench-3: coverage, mutants and the latency miss
===========================================================

With new phases in four runs (a fabric reset with the FIFO full, a context write dropped by a cfg reset,
markers split across the 512-byte wrap, an eight-granule emission), the bench reached 100% of lines
(1,684) and 99.86% of branches (713 of 714), and caught 28 of 30 mutants with the control draw passed,
on the working tree just before commit 460b394. The survivors are the victim register's pending flag
(its stuck value only rewrites the word the store already holds) and the aligner's context-write decode
(a write beat carries no parts, so nothing reaches the FIFO either way). The bench was also run at
seeds 1 to 40, which found three faults of the bench itself, now fixed.

A review of the bench found the latency bound broken behind a discarded segment. A chunk that ends
part-way through a row waits for a pad chunk, which waited for two idle cycles that the discarded
emissions never gave. The latency run now has nine such cases. On the old aligner it failed::

    BENCH FAIL latency: row 5, whose last chunk was closed by the beat accepted at 1779.300 ns,
    was presented at 1836.350 ns, bound 1797.845 ns (0 rows ahead)

The aligner now counts emissions that write no granule and open or close no chunk as idle; the worst of
the nine cases is 17.39 ns against 18.545 ns. With this fix and ``CACHE_ENTRIES`` = 4 (commit d901ccf)
all twelve runs pass, with 32.000 bytes and 1.001 FPDUs a cycle (bench-3).

place-5: CACHE_ENTRIES = 4 and the second round of path cuts
=============================================================

Commit d901ccf sets ``CACHE_ENTRIES`` to 4 and carries the second round of front-end cuts and the
pad-chunk fix. Synthesis gives 112,819 cells (122,714 at place-4 with 8 entries), and placement 121,537
instances, taps and port buffers included, on a core of 46,393 um2 at 49.3%:

.. image:: place5_placed.png

Placed timing at SS before repair: clk_core -241 ps, TNS -56.0 ns; clk_fab met with 78 ps. The worst
endpoint groups::

    -241.5   38 parser.out_beat[]
    -189.7    3 aligner.s8_open_position[]
    -174.8    1 parser.len_error
    -173.9  133 parser.lane_select[]
    -167.7    3 aligner.s8_granules_a[]
    -167.0   56 aligner.carry_q[]

The length parser's header loop (the 32:1 select of the length bytes, the add and the beat-end compare
that the requirements name as a known risk) and the aligner's S8 layout remain 120 to 190 ps over the
5% bound. TNS fell by 15% from place-4, WNS did not move: the worst paths are the same loop.

On the same database ``signoff run --early`` passes lock, placement, exceptions, constrained (26 items) and
sdc (35 items), with 103,960 timed endpoints and 29 exceptions, under the shift and capture constraints
that no longer hold the controllers' gate enables at 1. Our floorplan and scan check passes every item
(16 chains: 13 of 1,001 flops on the core controller, 2 of 553 on the fabric one, 1 of 117 on the cfg
clock) and fails as it should on tests/cases/floorplan_bad.tcl. scripts/check_targets.tcl gives 12.8% SLVT
(14,780 of 115,678 cells), a core of 254.93 x 181.98 um (1.4009:1) and 49.3% utilisation.
scripts/check_crossing_paths.tcl, with placement parasitics and ideal clocks, gives 84 to 152 ps on the 16
Gray pointer bits (limit 700 ps) and 61.05 ps on every one of the 29 synchroniser pairs (limit 60 ps).

cts-2: the clock trees of place-5
=================================

The clock-tree hooks were run on place-5's database without the timing repair (which cts-1 showed does
not converge), to measure the trees of the current netlist. scripts/clock_tree_report.tcl, slow corner,
5% derate, placement parasitics::

    func     occ_core.u_pulse_gate.u_icg   clk_core   13043   302.4   320.7   342.5   40.2  PASS
    func     occ_fab.u_pulse_gate.u_icg    clk_fab     1132   203.3   213.8   265.2   61.9  PASS
    func     _208968_                      clk_cfg      121   167.4   176.1   180.3   12.8  PASS
    shift    occ_core.u_pulse_gate.u_icg   scan_clk   13043   315.7   334.1   355.9   40.2  FAIL insertion
    shift    occ_fab.u_pulse_gate.u_icg    scan_clk    1132   254.6   265.1   316.5   61.9  PASS

Skew is within 80 ps everywhere. The core tree's insertion in shift is 5.9 ps over 350 ps, because the
scan_clk pin sits on the south edge further from the core controller than the PLL pin; moving that pin
towards the controller is the next change. Before repair, setup is -277 ps on clk_core (parser.out_beat
into the aligner) and +47 ps on clk_fab, and hold at FF is -55 ps.

The scan shift simulation (``make scan-shift``) on place-5's netlist passes: 16 chains of 117 to 1,001
flops, 14,228 flops in all, shifted 2,002 times at 100 MHz, every pattern out as shifted in with each
chain's inversion. On place-3's database it could not build, because of the two drivers on each scan_out
that logic-1 found.

mutants-3: the draw on the current RTL
======================================

On commit 5227932 the draw caught 26 of 30 (the bar) and 19 of 20 in control. A new phase of the
segments run holds a chunk open across a row while its descriptor slot moves through every granule of
the row; it catches the mutant that counted the reserved slot as written (fifo_write.sv:179), and the
draw on commit 34e607d catches 27 of 30 and 19 of 20. For the survivors no input sequence at the ports
was found:

* fifo_write.sv:357 (macro 4's queue) matters only when a list brings that macro three entries while its
  queue holds a backlog. The list before such a list always skips the macro, so the backlog drains
  first. This is an argument, not a proof; a probe saw about 200 three-entry lists over every run and
  15,000 rounds of targeted streams, none with a backlog.
* victim_register.sv:38 (pending never clears) rewrites the word that the store already holds, only in
  the bank's free cycles.
* aligner.sv:171 (a context write not decoded as an operation): a write beat carries no parts, so the
  write side gets nothing either way, and the returned data is read only for context reads.
* aligner.sv:544 in control (take stuck at 1 in the closed-chunk flags) changes only the count of
  discarded chunks in FAB_RESET_LOSS, by 0 to 2, where the interface leaves the count loosely bounded.

trial-repair: timing repair at placement
========================================

cts-1 showed that repair after the tree makes no pass when it works on every failing endpoint. As a
trial, ``repair_timing -setup -repair_tns 0`` was run on place-5's placed database with placement
parasitics and the functional constraints, then the cells were legalised. In 467 s it took clk_core from
-241 to -10.1 ps (TNS -56.0 ns to -40.6 ps), with 453 cells resized (385 of them a Vt swap), 5 buffers
and 11 pin swaps. After legalisation it read -10.65 ps. The first 170 moves reached -50 ps in five
minutes; the last of the 870 moves, a Vt pass over the critical cells, did the rest. The remaining worst
endpoints are the CRC checker's S8 aligned bytes, which come from the parser's output register through
24 levels of the marker shift::

    -36.5 -> -10.1  aligner.crc.s8_aligned[]   (parser.out_beat to the shifted frame)

The same repair then went into the flow, in flow/resize_post.tcl, so that the placed database carries
it (place-6).

A trial of the tree on that database (trial-cts-2, with the worst fifth of failing endpoints repaired)
met setup (+0.008 ps, no failing endpoint) in 711 s of repair, and took hold at FF from -51.8 ps on 1,648
endpoints to one synchroniser pair at -2.1 ps, which no buffer may enter.

gatesim-1: the bench on the placed netlist
==========================================

``signoff run --only gatesim`` on place-5's synthesised and placed netlists passed 47 of the 48 runs.
test=reset_cfg failed on the placed netlist only, from every start (11 min in all)::

    BENCH FAIL kept descriptor with pad, reset marker or upper bits set: f5ffffffffffffff (at 11759.903 ns)

The netlist is right and the bench was wrong. The last step of test=reset_cfg raised scan_mode and
scan_en and expected the register port to answer. With scan flops every register loads its chain
neighbour while scan_en is high, and the fabric clock still runs for a few PLL cycles before its
controller switches to scan_clk, so ddp_tvalid rose with chain data. The synthesised netlist has no scan
flops, which is why it passed. The step now holds every domain in reset with the monitors off through
shift mode, releases them as at power-on and then checks the register port. The fixed bench passes on
the RTL and, rebuilt from signoff's command line, on place-5's placed netlist from seeds 1 to 3 and all
ones.

Without the register access in shift the draw let one more mutant through (26 of 30): the cfg clock
select with scan_clk stuck at 0 (cfg_clock_mux.sv:10). Before shift the step now leaves cfg_ack high
under a held request, raises scan_mode with scan_en low and asserts rst_cfg_n, which must drop cfg_ack
within three scan_clk cycles, since in test mode the cfg domain runs on scan_clk and takes the pin as its
synchronous reset. With that, all twelve runs pass, coverage is 99.78% of lines and 99.74% of branches,
and the draw catches 27 of 30 and 19 of 20 again, with the same survivors as mutants-3 (bench-5).

place-6: repair at placement, clock pins and the synchroniser's second stage
============================================================================

The RTL of commit d901ccf, unchanged, with three changes to the flow (commit f949b11): setup repair
after ``repair_design`` in the placement stage (trial-repair), clk_core and scan_clk moved to the south
edge right below the core's clock controller, and the second stage of every synchroniser sized up to
``DFFHQNx3``. Synthesis gives 112,819 cells as before; placement gives 121,538 instances (13 macros and
5,846 taps included), with 15,835 um2 of cells and 7,022 um2 of macros on a core of 254.93 x 181.98 um
(1.4009:1) at 49.3%, and 13.0% SLVT.

.. image:: place6_placed.png

The repair took clk_core from -231 ps to met in 20 minutes of the 3_4 step (333 cells resized, 270 of
them a Vt swap, 12 buffers). Placed timing at SS after legalisation, with scan flops, clock gates, 5% OCV
and uncertainty, ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - place-5 (before repair)
     - place-6
     - bound
   * - clk_core
     - -241 ps, TNS -56.0 ns
     - -4.15 ps, TNS -33 ps
     - -50 ps
   * - clk_fab
     - +78 ps
     - +79.3 ps
     - -45 ps

The worst endpoints are in the aligner: carry_q[2] -4.15, chunk_seq_q[30] -2.66, crc.base_copy[] and
crc.s8_aligned[] about -2.3 ps. scripts/check_crossing_paths.tcl gives 55.83 ps on all 29 synchroniser
pairs (42.64 ps clock to D and 13.19 ps setup, limit 60) and 81 to 151 ps on the 16 Gray pointer bits (limit 700).
``signoff run --early`` passes lock, placement, constrained, exceptions and sdc; our floorplan and scan
check passes every item and fails on tests/cases/floorplan_bad.tcl; scripts/check_targets.tcl passes.

cts-3: the clock trees and repair on place-6
============================================

The tree hooks as in cts-2, with repair after the tree limited to the worst fifth of the failing
endpoints (``TNS_END_PERCENT`` = 20) and scan_en freed during repair, so that the chains' Q to SI links
get hold repair too. Two synchroniser pairs had their stages on different leaf nets, which trial-cts-2
showed costs a pair its hold; cts_repair.tcl now moves each second stage to its first stage's leaf. The
stage took 19 minutes.

Setup after repair is met on every clock (WNS 0, +0.07 ps on the worst endpoint), with 417 cells
resized and 22 buffers. Hold at FF went from about -52 ps to +3.2 ps in func with 1,733 hold buffers.
scripts/clock_tree_report.tcl on the database, placement parasitics, slow corner with 5% derate::

    mode     root                           clock      sinks   min ps  mean ps   max ps    skew
    func     occ_core.u_pulse_gate.u_icg    clk_core   13043    296.8    314.2    337.9    41.1
    func     occ_fab.u_pulse_gate.u_icg     clk_fab     1132    221.1    231.7    257.9    36.8
    func     _208968_                       clk_cfg      121    172.8    179.6    193.1    20.4
    shift    occ_core.u_pulse_gate.u_icg    scan_clk   13043    302.7    320.0    343.8    41.1
    shift    occ_fab.u_pulse_gate.u_icg     scan_clk    1132    304.1    314.6    340.8    36.8
    shift    _208968_                       scan_clk     121    263.2    270.0    283.5    20.4

With clk_core and scan_clk right below the core controller, each trunk to it is one buffer, and the
core tree's insertion in shift fell from 355.9 ps (cts-2) to 343.8 ps. The fabric tree's scan trunk is
now three buffers over 184 um and reaches 340.8 ps in shift, within the bound but with the least margin.

A logic trial of signoff on this database (``--only size,equiv,structure,crossings,macros,grid -D
stage=4_cts``) passes size, equiv, structure, crossings and macros. grid failed on 3,510 supply pins of
cells that the repair added, since nothing ran global_connect after it; cts_repair.tcl now does, and the
final report stage does so again before the final database is written.

grt-1: global route of place-6
==============================

Global routing of cts-3's database on M2 to M7, with the layer adjustments of the flow (0.5 on M2, 0.3
on M3, 0.2 above) and 14 threads. Pin access took 9 minutes, the route 3, and the stage 42 minutes with
its repairs. The route ends with no overflow after five extra iterations::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        700971   348061      49.65%          0
    M3       1316180   546142      41.49%          0
    M4       1105127   424963      38.45%          0
    M5       1130836   206940      18.30%          0
    M6        892649   193269      21.65%          0
    M7        904286    17267       1.91%          0
    Total: 1,236,485 um of wire on 119,221 nets

.. image:: grt1_congestion.png

The crowded band is the aligner and CRC checker, east of the middle, and the mouths of the FIFO block.
With global-route parasitics, setup before repair was -83.8 ps on clk_core (aligner.crc.base_copy[]),
against +0.07 after the tree: far from the 450 ps gap of trial-grt on place-3, which had no repair at
placement. Repair of the worst fifth of the failing endpoints took it to -0.06 ps on 2 synchroniser
endpoints, and hold to +2.7 ps with 320 more buffers; after the last hold pass WNS reads -2.8 ps and TNS
-5.1 ps. Antenna repair found no violation. This met the conditions for detailed routing.

route-2: the whole flow on a new machine, to GDS
================================================

The machine that held route-1 (detailed routing of grt-1) was replaced while that run was in its fifth
iteration, so nothing of it survives. route-2 is the flow from an empty build folder on the flow of
commit c920511 (RTL of d901ccf), with ``make route NUM_CORES=14`` and ``make final NUM_CORES=14``: 3 h
56 min to the GDS. Synthesis gives 112,819 cells as before. Placed timing (3_5, ideal clocks) is -4.83
ps on clk_core, TNS -21 ps, and about +79 ps on clk_fab (its minimum period 829.8 ps against 909), so
the figures of place-6 repeat within a picosecond; the tree step resized 332 cells, added 16 buffers
and 1,729 hold buffers in 14 minutes.

Global route: no overflow, 1,240,150 um of wire (M2 49.79%, M3 41.67%, M4 38.51%, M5 18.32%, M6 21.53%,
M7 1.97%); after its repair WNS -0.6 ps, TNS -1.9 ps and hold +2.4 ps, with 371 more hold buffers,
in 42 minutes.

Detailed route on M2 to M7, 14 threads, 1 h 41 min and 44.2 GB at its peak::

    iteration          0        1        2        3        4        5
    violations    41,953    7,360    5,894      245        3        0

The final database holds 124,546 instances besides 171,666 fillers: 13 macros, 5,846 taps, 14,304
flops, 6 clock gates, 766 clock buffers and inverters, 4,799 repair buffers, 11,227 other buffers,
7,024 inverters and 80,240 other logic cells; 16,074 um2 of cells and 7,022 um2 of macros on the core
of 46,393 um2 (50.2%). SLVT is 13.9% of the cells (scripts/check_targets.tcl).

.. image:: route2_final.png

The flow's final report, with the one extraction read for both corners, gives at SS::

    clk_core  setup -33.01 ps  (TNS -1,149.9 ps)  hold at FF -3.74 ps
    clk_fab   setup +41.81 ps                     hold at FF +2.81 ps
    clk_cfg   setup met                           hold at FF +2.94 ps

The worst setup path runs from parser.out_beat[301] through 19 cells of the CRC checker's alignment
into aligner.crc.s8_aligned[42]; two AO21x1 on it drive routed loads of about 10 fF with slews of 150
to 164 ps (89 and 93 ps of delay each), where the global route's estimate had met the path. The worst
hold is cache.victim.write_conn[1] into the write enable of the cache SRAM g_bank[3].g_half[1], whose
50 ps hold requirement the fast corner misses by 3.7 ps. Read with each corner's own copy of the
extraction (flow/eco.tcl), the worst hold at FF is -0.05 ps.

Our own checks on the final database, with its slow-corner SPEF: synchroniser stage to stage 56.4 to
59.14 ps on all 29 pairs (register_file.request_sync the worst; limit 60), Gray pointer data paths 92
to 166 ps on all 16 bits (limit 700), scan shift through all 16 chains (14,228 flops), outline 1.4009:1
and utilisation 50.2%.

signoff-1: the full sign-off run on route-2
===========================================

``signoff run signoff/leduc_mrx.toml --record -j 12`` on route-2's final database, GDS and netlists, all
checks in all three modes, at the same time as our own checks (``make -k`` with every own check and its
bad case, ``CHECK_DB`` the final database and ``SPEF`` its slow-corner copy). ``make signoff`` does the
same after rebuilding everything; this run was made step by step on the build of route-2, not through
that target. The pending list then held only the size row, so every failing check below made the verdict
SIGNOFF FAIL (25 passed; failed: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record) after 75 minutes; the items now stand in signoff/pending with these figures.

Each check and the items it passed::

    PASS  lock          2 of 2        PASS  parasitics    3 of 3
    PASS  size          2 of 2        FAIL  electrical    7 of 19
    PASS  design       14 of 14       FAIL  slack        36 of 54
    PASS  placement     4 of 4        PASS  corners      14 of 14
    PASS  structure     6 of 6        PASS  power         6 of 6 (123.05 mW)
    PASS  bench        18 of 18       PASS  drc           3 of 3
    PASS  coverage      3 of 3        PASS  mutants       2 of 2
    PASS  grid          7 of 7        FAIL  rtl           4 of 6
    PASS  equiv         6 of 6        PASS  ir            2 of 2
    PASS  crossings    12 of 12       PASS  exceptions    3 of 3
    PASS  lvs           7 of 7        PASS  constrained  26 of 26
    PASS  macros       11 of 11       PASS  clocks       27 of 27
    PASS  gatesim      24 of 24       PASS  sdc          35 of 35
    PASS  routing       6 of 6        PASS  goals         2 of 2
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record

runs/signoff.csv holds the run's figures, written by ``--record`` (generated; not edited by hand).

Slack, per mode (worst item, endpoints that miss)::

    func     setup SS    -33.0 ps   168 endpoints, parser.out_beat[301] to aligner.crc.s8_aligned[42]
    func     hold  FF     -0.05 ps    1 endpoint, cache.victim.write_conn[1] to a cache SRAM's we_in
    shift    setup SS   -349 ps       2 endpoints, occ_fab.scan_enable (clk_fab) to occ_fab.u_scan_gate ENA (scan_clk)
    shift    hold  SS    -58 ps      24 endpoints, cfg_port.request_level to register_file.request_sync first stage
    shift    hold  FF    -64 ps      78 endpoints, the same path
    shift    output hold FF  -8 ps   32 cfg_rdata ports
    capture  setup SS  -4.39 ns     183 endpoints, scan_in[15] to ddp_port.ddp_tdata[204] SI (15 at TT and FF)
    capture  output setup SS -5.52 ns  15 scan_out ports
    capture  hold  SS    -24 ps       1 endpoint, scan_in[2] to cfg_port.cfg_rdata[20] SI (2 at FF)

The functional misses are those of the flow's own final report (route-2). The shift and capture misses
are paths that the flow never repairs, since it reads only the functional constraints: in shift mode
every domain runs on scan_clk, so crossings between the cfg tree (241 to 256 ps of insertion) and the
core tree (288 to 344 ps) become hold paths; the fabric controller's enables cross from clk_fab into
gates on scan_clk, which the shift constraints time at edges 1 ps apart; and in capture the scan ports
are timed against the capture clocks though scan_en is held at 0 there.

Electrical: 585 pins over 320 ps of slew at SS (worst 401 ps) and one to four outputs over 23.04 fF (worst
24.57 fF), the same in every mode. rtl: 6,448 of 14,083 registers fail, 171 of them because their next
states differ and 6,277 because their cones hold some of the 690 RTL and 485 netlist registers that it
could not pair; ``equiv`` proves the final netlist equal to
the synthesised one, and ``gatesim`` passes all 24 runs on both netlists. The cause is not yet analysed.

Static IR drop (ideal supplies on the 24 M7 pin shapes of each rail): VDD 7.69 mV (1.10%), VSS 9.07 mV
(1.30%).

Our own checks on the final database all pass, and each fails on its bad case: clock-tree report (skew at
most 56.0 ps, insertion at most 343.6 ps in shift, routed SPEF), scan shift (16 chains, 2,002 shifts),
SLVT 13.9%, outline 1.4009:1, utilisation 50.2%, synchroniser stage to stage 59.14 ps worst, Gray data
paths 165.8 ps worst, both controllers' netlist simulation, four-state simulation, floorplan and scan.
The bad case of the crossing-path check first passed here, since ``make`` handed the routed SPEF to it
and the SPEF does not see the cells that the case moves; the target now clears ``SPEF`` for the case,
which then fails as it should (publish_gray[0] at 1,376 ps).

eco-1: ECO on route-2's routed database (failed)
================================================

flow/eco.tcl, run as the hook of the final stage on a copy of route-2's build (4 threads), beside
signoff-1. It extracts the routed wires, reads the extraction for each corner, repairs setup and then
hold, legalises, destroys the wires of every net whose cells changed and routes again incrementally.
Before repair it read clk_core setup -33.01 ps and hold -0.05 ps at FF, as signoff-1 did. Setup repair
resized 134 cells (95 of them a Vt swap) and swapped pins on 5, and reached +0.23 ps by its own estimate;
hold repair with the flow's 10 ps margin found 199 endpoints and inserted 172 buffers, and stopped on a
synchroniser's second stage (fifo_write.read_pointer_sync.g_bit[0], 2.7 ps of hold against the margin),
where no buffer may enter. 447 instances were added or changed; of the 1,128 signal nets on them only
364 had wires to destroy, which is not yet explained.

Detailed routing then ran at about 7 minutes for each tenth of its first iteration, and the kernel
killed it for want of memory at 10% (26.3 GB at its peak, with signoff-1's timing and routing checks
running alongside). Nothing of it reached a database. The stage is committed but off unless ``ECO=1``;
its next run needs the machine to itself, and ``repair_design`` for the slew misses that signoff-1
found.
