====
Runs
====

Every run that decided something, failed ones too. Times are in ps at the slow corner unless a column
says otherwise; "-" means the stage was not reached or the figure was not read. All flow runs use
``CACHE_ENTRIES`` = 8 unless the row says otherwise, and NUM_CORES = 8. synth-ce4 and place-2 read the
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
