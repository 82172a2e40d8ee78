=========================
LEDUC-MRX design review
=========================

The plan was reviewed before any design work by reading the requirements and the plan alone. Each
finding below was shown with a concrete case worked through the plan step by step, and the plan was
fixed before the RTL was written. A second review of the fixed plan found the cases in the second
table, and the specification now carries their fixes. A name such as ``test=segments`` is a run
of the testbench, and the run records say which of them pass.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 35 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 33-byte ULPDU makes a 40-byte FPDU but needs two 320-bit FIFO entries, which holds the
       ingress to 20 bytes a cycle (88 ULPDU lengths from 23 to 160 bytes miss 32).
     - serious
     - FIFO of 8-byte granules, each macro addressed on its own, chunks of a descriptor and data
       granules, rows published by Gray pointer. Worst demand is 5.0 granules a cycle against 5
       written and 5.5 read.
     - ``test=workload``, ``test=sweep``
   * - R2
     - A short segment followed by idle leaves its CRC bytes in the realigner, so the ULPDU never
       completes and its entry stays pinned.
     - serious
     - The realigner flushes at every segment end.
     - ``test=segments``, ``test=latency``
   * - R3
     - A ULPDU split across two segments of one connection with another connection between leaves
       bytes in the aligner's carry with nowhere to keep them.
     - serious
     - Chunks close at every segment end, the next piece opens a chunk placed by its sequence
       number, and a late verdict goes out as a descriptor-only chunk.
     - ``test=segments``
   * - R4
     - A context write to a connection that streams back to back waits for ever for its entry to
       unpin, or is overwritten by a stage's stale save or by a late write-back.
     - serious
     - The write travels down the pipeline as an operation beat, each stage writes its own fields
       from it, and ``cfg_ack`` returns when it leaves. Lookups hit the victim register.
     - ``test=context``, Murphi pipeline model
   * - R5
     - After power-up or a core reset the store holds stale contexts, so the parser frames at a
       wrong offset and misframed ULPDUs reach the DDP port.
     - serious
     - A valid bit per context, a sweep of every row to zero after a core reset with ``in_tready``
       low, and segments of invalid connections or with an unexpected sequence number dropped and
       counted.
     - ``test=errors``, ``test=reset_core``, four-state reset simulation
   * - R6
     - A reset in mid-ULPDU lets the rest of a ULPDU arrive as a whole one, or drops a beat held on
       the DDP port.
     - serious
     - A presented beat is held until taken, a reset marker follows a reset, open ULPDUs are
       aborted, and losses are counted (completed by S5 and S6 below).
     - ``test=reset_core``, ``test=reset_fab``
   * - R7
     - Case analysis held ``scan_en`` constant in every mode, left the SE pins untimed, and did not
       pass the controllers' synchronisers, so both clocks reached each controller's output.
     - serious
     - ``scan_en`` is free in shift and timed against scan_clk at every SE pin, and each
       controller's select and gate are held on its own pins in shift and capture.
     - ``signoff run --early``, timing in all three modes
   * - R8
     - A core-to-fabric false path in capture would match the Gray pointers and reset crossings and
       remove their bounds.
     - moderate
     - Nothing more is removed in capture, since the bounds already carry no setup or hold check.
       The reason is written beside them.
     - signoff's constraint and exception checks in capture
   * - R9
     - The controller's pulse gate stayed open through shift, so PLL pulses passed as soon as the
       mux switched, before the two counted pulses.
     - moderate
     - On the synchronised fall of ``scan_en`` the gate closes, the mux switches, and the gate opens
       for exactly two PLL cycles. The reverse happens on its rise.
     - Netlist simulation of both controllers at every mode change
   * - R10
     - The 12-cycle latency budget was fully used, and a marker or a ULPDU starting within a beat
       added one or two cycles.
     - serious
     - The CRC checker runs beside the aligner, so the pipeline uses 11 stages.
     - ``test=latency``
   * - R11
     - Synchroniser stage to stage fails 60 ps with RVT flops (75 to 85 ps clock to Q at SS) and with
       scan flops (65 to 73 ps).
     - serious
     - A wrapper of two abutted SLVT flops, off the chains, placed by script. A ``DFFHQNx1`` pair
       needs 61 ps with its 18.4 ps setup, so the second stage is sized up to ``DFFHQNx3``
       (13.2 ps setup) at placement.
     - Synchroniser-pair timing script at SS, signoff crossings check
   * - R12
     - RVT controllers at the south pins and a stock tree give about 404 ps of insertion against
       350, and 13 scattered macro clock pins give about 165 ps of skew against 80.
     - serious
     - SLVT controllers at the tree root, clock pins near each domain's sink centre, a planned trunk
       and tree (about 100 and 220 ps), macro clock pins on the register tree.
     - Skew and insertion script per domain and mode
   * - R13
     - A miss whose victim is in the same bank cannot read and write the single-port bank in one
       cycle, so one fill in four takes 4 cycles.
     - moderate
     - A 128-bit victim register, written in its bank's next free cycle and hit by lookups.
     - ``test=context``, Murphi message model

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 31 24

   * - id
     - failing case
     - severity
     - fix in the specification
     - covered by
   * - S1
     - A ULPDU_Length of 65528 gives an FPDU size of 65536, which a 16-bit sum wraps to 0. The
       parser then finds the same header again for ever and blocks every connection. Lengths from
       about 65500 wrap in the add from high lanes.
     - serious
     - FPDU size, adder and ``to_header`` are 17 bits wide.
     - ``test=lengths``
   * - S2
     - A context write for one connection inserted in an idle cycle within another connection's
       segment loads over that segment's live fields, which exist only in the stage registers, so
       the segment is misframed.
     - serious
     - Operation beats are inserted only between segments, after an accepted ``in_tlast``.
     - ``test=context`` (write during a segment's idle gap), Murphi pipeline model
   * - S3
     - When a 256-byte chunk closes, six rows become publishable at once and the Gray pointer jumps
       from 0 to 6, changing two bits, so the reader can sample a row that is not written.
     - serious
     - The published pointer advances by at most one row per clk_core cycle.
     - Assertion of one Gray bit per cycle in every run, ``test=fifo``
   * - S4
     - Back-to-back 34-byte ULPDUs need six writes in some cycles, and a chunk's descriptor and its
       fifth data granule need the same macro at once, which gives about 18 bytes a cycle.
     - serious
     - A short write queue in front of each macro, S7 stalling only when a queue is full, and rows
       published only when their queued writes are done.
     - ``test=sweep`` (back-to-back 34-byte ULPDUs), ``test=workload``
   * - S5
     - A reset after the DDP layer has taken part of a multi-row chunk drops the rest of it, and the
       layer is never told.
     - serious
     - A reset marker follows either reset. It can arrive inside a chunk, ends that chunk, voids its
       descriptor and voids every open ULPDU.
     - ``test=reset_core`` (a core reset after each row of a seven-row chunk), ``test=reset_fab``
   * - S6
     - Two fabric resets with an idle connection between restore a one-bit epoch, so the rest of a
       ULPDU whose start was lost arrives unaborted with a good verdict.
     - serious
     - A fabric reset sets an abort bit in every context (cache, victim register and store) once the
       pipeline has drained, in place of the epoch bit. The bit clears when a new ULPDU starts.
     - ``test=reset_fab`` (two fabric resets with an idle connection between)

Closure cases
=============

The first full sign-off (signoff-1) raised three cases about the flow and the test protocol rather
than the RTL. Each is fixed in the flow or the constraints, and the run that covers it is named.

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 35 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With a setup margin of 0 at placement, after the tree and at global route, repair stopped at
       paths that met at global route and then missed once routed: -33.0 ps at SS on 168 endpoints
       (route-2), where the global-route estimate read +14.2 ps on the worst of them.
     - serious
     - The drift from the global-route estimate to the extraction was measured on route-2's 200
       worst endpoints (median 13 ps, 90th percentile 23.5 ps, worst 47 ps), and the flow repairs
       to a setup margin of 25 ps at placement, after the tree and at global route.
     - drift-1, route-3 and signoff-2
   * - C2
     - The flow repaired timing against the functional constraints alone, so hold missed in the two
       test modes: -58 to -64 ps from the cfg tree into the core's synchronisers and -8 ps of output
       hold on ``cfg_rdata`` in shift, and -24 ps from ``scan_in[2]`` into an SI pin in capture.
     - serious
     - After the tree, hold is repaired in shift and then in capture, each with its own constraints
       in a session of its own (make cts), before the functional repair at global route. In capture
       ``scan_en`` is 0, so the scan ports are bounded there as in function, without a hold check.
     - route-3 and signoff-2
   * - C3
     - The controllers' scan-leg and pulse-gate enables move on the PLL clock while their gates run
       on scan_clk in shift. If scan_clk rose while an enable moved, a gate could pass a short pulse.
       Sign-off timed the paths at edges 1 ps apart (-349 ps).
     - serious
     - The tester holds scan_clk low around every ``scan_en`` edge, which the integration notes
       state. The paths are bounded as a crossing, and the controllers' netlist simulation asserts
       that neither enable moves while scan_clk is high.
     - ``make occ`` and ``make occ-protocol-bad``, signoff-2
   * - C4
     - A test pin's input buffer drove both controllers' mode synchronisers, whose first stages are
       dont_touch, so no repair could buffer that net; the controllers then moved to the middle of
       their registers after the repair at placement, and the pin into
       ``occ_fab.u_mode_sync.g_bit[0].u_first`` saw 338.6 ps of slew at SS against 320 ps
       (signoff-6).
     - moderate
     - Each held D pin of an input takes its pin from a buffer of its own beside it, which moves with
       its controller, and repair_design runs again after the tree with the test pins freed.
     - release-3, signoff-7 (electrical passes, worst slew 314 ps)
   * - C5
     - The tree builder left one register on a branch net of clk_core's tree, among 17 leaf buffers
       and 42 um from the branch buffer, so its clock pin saw 93.7 ps of slew at TT against 60 ps
       (signoff-7). The same four crossings of C3 were also found unlisted in shift.
     - moderate
     - eco-route moves such a register to the nearest leaf of its branch on the routed database
       (eco-5). A tree-stage version of the same move was tried on release-3's placement but has not
       had a full run, so it is not in the flow (see R5).
       The four crossings are listed in the sign-off configuration as shift-mode crossings of scheme
       ``other``, with the tester protocol as reason.
     - eco-5; signoff-8 (crossings)

Release cases
=============

Reading main at the signed database (release-3 after eco-5) as an integrator would found five cases
before release 1.1, and its runs found three more. Each is fixed in the flow, the views or the records, or is left open with its
figures, and the run that covers it is named.

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 35 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The signed database was release-3 at 14 threads plus eco-5's apply and route steps run by hand
       on a copy of its build folder, while ``make signoff`` ran at the Makefile's default of 8
       threads. Detailed routing gives another database at another thread count.
     - serious
     - ``make signoff`` runs the flow at ``RELEASE_CORES`` = 14 whatever ``NUM_CORES`` says, and the
       ECO stage, its route step included, is part of it. Release 1.1 is one such run from a clean
       checkout with an empty build folder. Its first, release-4, missed (R6), and each run gave
       another placement until R7 was mended.
     - release-4 (missed), release-6 with signoff-13, signoff-14 and checks-11 (release 1.1)
   * - R2
     - The README and run records named commits of branches and a tag that the delivered repository
       does not hold.
     - moderate
     - Releases are named by their commit on main. Work that never reached main is described by what
       it did and showed, without a hash.
     - README and runs/README.rst at release 1.1 (release-6)
   * - R3
     - The worst setup slack is +0.143 ps, on the synchroniser pair
       ``fifo_read.publish_pointer_sync.g_bit[5]`` (59.86 ps against the 60 ps stage-to-stage bound).
     - moderate
     - scripts/sync_pairs.tcl reads the ten worst pairs (runs/sync_pairs.txt). The first stage's
       clock-to-Q is 48.3 to 50.1 ps of each stage. A stronger first stage is slower at this load
       (DFFHQNx2 -5.2 ps, DFFHQNx3 -12.3 ps on the worst pair), and a leaf of low clock slew would
       gain 2.1 ps at the 20th percentile and 3.5 ps at the lowest. That move needs a new placement
       of the pair and its clock net, so it is not in release 1.1. The margin stays listed as open.
     - sync-pairs-1 on eco-5's database; release-6 (+0.282 ps, still open)
   * - R4
     - The Liberty models left out the OCV derates, so they were up to 27.3 ps short of flat timing on
       setup and hold arcs and up to 39.8 ps on clock-to-output (release-1). A top timed against them
       closes paths that fail.
     - serious
     - Each arc is widened by its shortfall against flat timing with the derates, plus 2 ps, and a
       second model per mode and corner carries the earliest clock-to-output arrival. ``make
       views-check`` compares every arc of all twelve models with flat timing and fails on one
       optimistic by more than 1 ps; its bad case has one setup arc made faster.
     - release-4, checks-9; release-6, checks-11
   * - R5
     - The cure of the clock-slew pin of C5 runs after routing, while its cause is at the tree stage.
     - minor
     - The tree-stage move was tried on release-3's placement only, so it stays out of the flow, and
       eco-route's move stands in for it. Release-4's tree left no register on a branch net, so the
       move found nothing there.
     - eco-5, release-4, release-6
   * - R6
     - Release-4's ECO stage left two SRAM data pins, ``g_fifo[1].sram.macro/wdata_in[19]`` and
       ``wdata_in[17]``, at -0.35 and -0.21 ps of hold at FF in every mode, with every cell of their
       paths already of the slowest flavor. Detailed routing had taken back the 10 ps hold margin of
       global route there (signoff-10).
     - serious
     - eco-route gives each macro pin short of 2 ps of hold at FF a BUFx2 of its own beside it, routed
       in the same incremental route as its other classes. Registers are left out, since a
       synchroniser's second stage must take no cell.
     - eco-6 and signoff-11 on a copy of release-4; release-6, whose swaps left no pin short of 2 ps
   * - R7
     - Each ``make signoff`` at one commit gave another database. Synthesis and floorplan matched, and
       global placement without pins already differed. flow/scan_stitch.tcl sorted the scan_in ports
       as the text of their odb handles, which holds each object's memory address, so the ports led
       into other chains on each run.
     - serious
     - The ports are taken in name order (4e6bef3). Every stage before detailed routing, run twice
       from the same database, gave the same database again, and a second clean run gave release-6's
       routed database again. The stages after routing were not run twice.
     - place-repeat-1, release-6, repeat-1
   * - R8
     - eco-6's route moved a neighbour of its five buffered pins, ``wdata_in[20]``, to +0.01 ps of
       hold at FF, and eco-route did not look again after its route.
     - moderate
     - eco-route runs a second round on the extraction that its first round wrote when the first
       changed the database, and stops at a round that finds nothing (``ECO_ROUTE_ROUNDS`` = 2).
     - eco-rounds-1 (the stop at a round that finds nothing); release-6 needed no route step, so two
       rounds with a route have not run

Clock-gating cases
==================

Release 1.2 puts a clock gate in front of every SRAM clock pin. The gating plan (the specification's
section on clock gating), the RTL wrappers and the flow's tree scripts were read by a fresh reviewer
before any run with the gates, who also timed release-6's routed database with a gate placed at each
macro pin in memory. The reviewer found no functional fault in shift, in capture, at a reset of one
domain alone, in the sweep after reset or in the abort sweep. The cases below are about the physical
flow, the simulation models and the power figure.

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 35 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Each gate adds 31 to 38 ps at SS at its macro pin. The FIFO write clocks sat at 330.0 to 346.3
       ps in release-6, so with the gate hung in the pin's old place they reach about 367 to 384 ps
       against the 350 ps insertion limit, and about 91 ps of skew against 80. The one-level raise
       of the tree stage estimated the new arrival rather than measuring it.
     - serious
     - The tree stage hangs each gate's buffer on the leaf's input net and on the nets one and two
       levels higher in turn, measures the arrival at the macro pin at each level with the gate in,
       and keeps the level nearest the median register arrival (flow/cts_repair.tcl).
     - trial-2 to trial-4 (the tree stage), release-7
   * - G2
     - At FF the later macro clock takes hold margin from the macro data pins. In the reviewer's
       in-memory trial 11 inputs missed, the worst at -8.1 ps (``g_bank[3].g_half[0]``
       ``wd_in[50]``).
     - moderate
     - The earlier hang of G1. Hold repair after the tree and eco-route's 2 ps class at the macro
       pins take the rest.
     - release-7 (hold at FF in signoff)
   * - G3
     - The scan swap made every ICG dont_touch, so the nets into the macro gates could not be
       buffered. The first trial placement stopped in repair_design with RSZ-3006 on a context
       macro's ``ce_in``.
     - moderate
     - Only the controllers' gates are held (flow/scan_swap.tcl). The macro gates cannot be resized
       into another cell, since every ICG is on the don't-use list.
     - trial-2 (placement completes)
   * - G4
     - The plan placed each gate beside its macro's clock pin, but no script did so, and global
       placement pulls a gate towards its enable logic. The gate's output wire to the pin is then
       long and unbuffered.
     - moderate
     - Each gate is moved just outside the macro halo at its pin after global placement
       (flow/macro_gates.tcl), and the floorplan check fails a gate more than 10 um from its pin. Its
       bad case moves one gate 50 um away.
     - ``make check-floorplan`` and ``make check-floorplan-bad``
   * - G5
     - The saving rests on one workload. In it the context macros are enabled in 2% of cycles,
       nearly all of it the 256-cycle sweep after reset, and the FIFO macros' write and read clocks
       in 58% and 53%. More active connections than cache entries, or the FIFO at its full rate of
       five granules a cycle, would keep the gates open more often.
     - moderate
     - The specification's section on power states the workload that the figure assumes and what
       other traffic would cost. The bench is locked for this release, so no second workload was run.
     - open: one workload only
   * - G6
     - The models make read data unknown after an edge without an enable, which shows a read used a
       cycle late. With the gate that edge does not come in function, so such a fault would no longer
       show in simulation. The plan's claim that read data hold was also wrong in shift.
     - minor
     - The sentence is corrected. Every use of read data today is in the cycle after its access (the
       cache's install, the abort sweep's write phase, the FIFO's row register), as the reviewer
       traced. No simulation-only check was added, so a later change of that kind would go unseen.
     - open: read by the reviewer only
   * - G7
     - eco-route counted a clock buffer that drives a macro gate as a tree leaf, and could move a
       register from a branch net onto it.
     - minor
     - A buffer that drives a clock gate is not a leaf (flow/eco_route.tcl).
     - read only; no run has had a register to move since

Area-recovery cases
===================

Release 1.3 reworks seven units to recover area (runs/README.rst, area-1). Before the reworks landed,
a fresh reviewer read the requirements, the specification, the five unit studies and the reworked
RTL on its branches. The reviewer compared each changed unit with release 1.2's cycle by cycle at
its ports (the aligner over 4,000,000 random cycles, the FIFO write side over 1,200,000 with every
ring slot compared, the parser behind the reworked stripper and realigner over 2,400,000), ran the
locked testbench on the merged tree (18 of 18 items pass, 15,453 cycles, the same rates) and the
four-state reset simulation (``tests/xprop/run.sh``, passing). The CRC checker, the stripper, the
realigner and the ingress were read against release 1.2's RTL, and the stripper also rests on its
Yosys equivalence proof (area-1). No functional fault was found. Stalls with
back-pressure, two FPDU ends in one beat, segment ends inside a granule, a reset of one domain alone
and the abort sweep were covered only as far as the bench and the random comparisons reach them.
Scan shift and capture were judged from the RTL alone, and timing with wires was left to the layout
runs.

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 35 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The parser's MAX_ULPDU check moved from a compare per lane in S5 to one compare after the
       header select in S6. Unit synthesis shows ``len_error`` at 494.0 to 541.5 ps and
       ``parse_wr_fields`` at 524.1 to 540.7 ps, without wires. The header-loop registers did not
       get slower, but these endpoints are deeper than before.
     - risk
     - Kept if routed slack of these endpoints holds release 1.2's margin, otherwise the per-lane
       ``too_long`` bits come back (31 flip-flops).
     - Routed slack at SS of ``parser.len_error``, ``parse_wr_fields``, ``state`` and ``out_beat``
       in the release run (``scripts/endpoint_slack.tcl``)
   * - A2
     - The aligner's carry is now picked from ``s8_merged`` and ``s8_head_stream`` instead of its
       own 56-bit register, a new path from S8 back into S8 (370 to 379 ps against 233 ps, under
       the 461 ps worst into ``s8_merged``, without wires).
     - risk
     - Kept if routed slack holds, otherwise the 56-bit carry register comes back.
     - Routed slack at SS of ``aligner.s8_merged[55:0]`` in the release run
   * - A3
     - The 240-bit ``s8_head_stream`` holds only if the parser never sends a head whose payload
       starts below lane 2. The parser keeps that rule, and the assertion ``head_behind_length``
       states it.
     - note
     - The rule is written into the specification's section on the length parser as a property of
       its output.
     - The reviewer's parser comparison (no head below lane 2 in 2,400,000 cycles), the assertion
   * - A4
     - The banked ring is correct only when DEPTH is a multiple of three. With DEPTH = 4, slots 3
       and 0 share lane 0 and a two-entry list from slot 3 loads entry 0 into slot 0. The block
       uses 6, so nothing fails today.
     - note
     - An elaboration check stops a build with DEPTH not a multiple of three.
     - Elaboration of the FIFO write side with DEPTH = 4 stops (run once, listed in area-1)
   * - A5
     - Mutant ``load_copy[4]`` stuck at 1 in the parser survives. Placed into release 1.2's parser
       it shows wrong ``out_beat`` and ``in_ready`` from cycle 104, so it reaches the ports. The
       locked testbench has no back-pressure while a beat with several headers waits in S5.
     - note
     - Listed as a survivor (runs/README.rst). The testbench gets the case once it is unlocked.
     - The mutant run of the release
   * - A6
     - Icarus 13 rejects the parser's new ``tail_case[outcome].hole_covered`` assignment, as it
       already rejected three lines of release 1.2, so the project reads the RTL with slang. The
       ``marker_case[found_too_long]`` pick is unknown until S5 first loads, where the old gated
       form gave 0, but slang maps it to a mux with equal inputs.
     - note
     - None needed for the flow. A simulator reading the RTL directly would show X there.
     - ``tests/xprop/run.sh`` with slang (passes)
   * - A7
     - The CRC checker's nibble flags put an OR of four bits in front of ``tail_difference`` and
       ``head_difference``. The merged XOR tree saves a level on the same path (620.0 to 591.7 ps).
     - note
     - None.
     - Routed slack of ``crc.tail_difference`` in the release run
   * - A8
     - The realigner decodes ``s3_waiting`` from ``s3_fill`` in S4, so five flip-flops drive 32
       compares and 256 byte selects. Unit synthesis cannot show the buffering after placement.
     - note
     - None unless layout shows it.
     - Routed slack of the realigner's S4 endpoints in the release run
   * - A9
     - A third beat pushed into the full two-entry ingress queue with nothing leaving overwrites
       entry 1, where the old ring overwrote the head. Only an overflow reaches it, and the rule
       behind ``in_tready`` prevents one.
     - note
     - None.
     - The testbench's stall cases

Repair cases
============

The repairs for context-operation order, the register handshake after a core reset, chunks
closed at a pause, ABORT_CHUNKS during a drain and FAB_RESET_LOSS at a fabric reset changed the
architecture, so a fresh reviewer read the interface specification, the specification and the RTL
changes against the requirements while the layout run with them was in progress. No case below
needs an RTL change for that run, and the change proposed in B2 is for the next one. The reviewer
ran the project's testbench on the merged tree (18 of 18 items pass, 14,933 cycles, 32 bytes and 1.001
FPDUs a cycle) and the four-state reset simulation (``tests/xprop/run.sh`` with slang, passing). The
other runs named below are throwaway tests on a copy of the testbench, kept out of the tree. Those
marked "late capture" were built with the synchroniser model of ``tests/metastability``, which
captures a changed bit a cycle late at random. Timing was judged by unit synthesis of the ingress
at SS without wires and by reading the changed cones. Scan shift and capture, a core reset with an
operation marked in the ingress and timing with wires were judged from the RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 31 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The interface specification, section Latency, gives no term for a chunk whose last row is
       shared with a later chunk while the ingress streams, although the specification derives
       one of ten beats. Markers on, whole beats, ``ddp_tready`` high: FPDUs with L = 1 and
       L = 17 fill one beat, three empty ULPDUs and an L = 256 ULPDU with a marker follow. The
       17-byte chunk ends in granule 0 and its row waits for the 256-byte chunk, so it is
       presented 28.7 ns after its closing beat against the 19.5 ns stated. The testbench allows
       9 cycles for this wait and fails the case (10.0 cycles measured). The same wait across two
       back-to-back segments of different connections measured 9.7 cycles, where the testbench
       allows none.
     - serious
     - No RTL change, because a pad at every close would cost write cycles at full rate. The
       Latency section gets the term (up to 10 clk_core cycles when the last chunk that opens in
       the row belongs to the same segment, or to the next one with no idle cycle between), the
       testbench allows 10 cycles and also across a segment boundary, and the README's latency
       row is measured again against that bound.
     - Throwaway runs of both layouts (40 and 20 trials); the bench's ``test=latency`` notes, up
       to 7.0 cycles in its own runs
   * - B2
     - A register write cut by a 16-cycle core reset is served twice although its acknowledge
       reached the register port before the reset. In 20 of 240 reset moments (22.0 to 26.75 ns
       after ``cfg_req`` rose) ``cfg_ack`` rose 1.5 to 5.5 ns after the release, so from the
       acknowledge given before the reset. The core left the reset while the request level was
       still high and took the MAX_ULPDU write again, which then read back as written instead of
       0x0000FFFF. In the same window a read taken again reloads ``acknowledge_rdata`` within 1 ns
       of the edge at which the cfg side captures it, against the rule of a qualified crossing, so
       in silicon a counter read can return a mix of two values. The next request got its own
       reply at every moment.
     - minor
     - After a core reset the register file takes no request for 40 clk_core cycles, by which
       time the cfg side has dropped the level of any request that it saw acknowledged (three
       clk_cfg periods of 10 ns, the 1 ns crossing bound and three core cycles, rounded up). The
       interface row says so. The wait also stops the core from reloading ``acknowledge_rdata``
       while it is in reset. Release 1.4 (release-10) is the first layout with the change.
     - ``register_served`` in ``test=reset_core``: 480 cuts over 60 ns, 96 failing before the
       change and none after; late capture with 3 seeds passes
   * - B3
     - The README's latency row still reads "met with 1.155 ns to spare". The bench's latency
       runs now give 1.001 ns of least slack against the row bound, and chunks that share their
       row exceed the stated bound as in B1.
     - moderate
     - Measured again once the term of B1 is in the interface, and written with the new layout's
       results.
     - ``test=latency``
   * - B4
     - The interface specification, section Chunks, says a ULPDU of length 0 carries its verdict
       unless the segment ends before the CRC field completes. A pause inside that CRC field also
       closes the chunk without the verdict, which then follows as a descriptor-only chunk.
     - minor
     - The sentence says "ends or pauses", as the paragraph before it does. No RTL change.
     - Throwaway sweep with three empty ULPDUs (the reference model agrees with the RTL)
   * - B5
     - A pause at every byte position: after a first beat of 1 to 32 bytes, with a marker from 6
       bytes before to 2 bytes after the pause, in two FPDU ends within one beat, inside the CRC
       field, between the two length bytes, around the 256-byte chunk limit, and with a bad
       FPDUPTR, a bad CRC or a too-long length in the segment.
     - note
     - None. Every chunk matched the reference model. The bench's pauses are only after CRC
       beats and in random cuts, so this sweep is worth adding to ``test=segments``.
     - Throwaway sweeps, 2,502 trials and about 20,600 chunks per seed, 2 seeds
   * - B6
     - Pauses with back-pressure and cache misses: 8 connections on 4 cache entries, 40 to 50% of
       beats followed by a gap of 1 to 6 cycles, whole and random beat counts, ``ddp_tready`` high
       in 15% or 70% of cycles. A context read or write requested inside a pause, also with the
       FIFO filling.
     - note
     - None. The operation waits for ``in_tlast``, and chunks, counters and contexts match.
     - Throwaway runs, about 14,800 beats and 11,500 chunks per seed, 5 seeds; 16 operations, 3
       seeds
   * - B7
     - A fabric reset while a segment with pauses streams, 3 to 26 beats after its start, and a
       core reset inside paused traffic with ``ddp_tready`` low or random.
     - note
     - None. ABORT_CHUNKS equals the chunks with ``abort`` = 1 seen at the port, FAB_RESET_LOSS
       counts, and the next ULPDU comes out whole. The abort sweep also marks a ULPDU that opened
       during the drain, as the interface requires.
     - Throwaway runs, 24 resets with 3 seeds and late capture; 6 core resets with 3 seeds
   * - B8
     - An operation marked in the ingress but not yet inserted when a reset comes. At a fabric
       reset the beats counted ahead of it wait behind ``hold`` and go first. A core reset clears
       the mark with the queue and the register file, and the request is served again after the
       sweep, as the interface states.
     - note
     - None.
     - ``test=reset_fab`` (context operations during a fabric reset, also with late capture); the
       core reset read only
   * - B9
     - A cfg reset at 120 moments through a read, and through a context read that waits on a
       full FIFO, followed by reads of MAX_ULPDU, CTX_CMD and ID. The tag restarts at 0, and the
       acknowledge tag in the core, which has no reset, is loaded whenever the acknowledge rises.
     - note
     - None. Every reply was the request's own. With late capture the bench's check that
       ``cfg_ack`` is low three clk_cfg edges after ``rst_cfg_n`` falls fails by one edge, since
       the reset synchroniser can capture late too. That is a limit of the check, not of the RTL.
     - Throwaway runs (RTL, and late capture with 3 seeds)
   * - B10
     - FAB_RESET_LOSS with the read pointer held. Its last step is launched at least one clk_fab
       cycle before ``fab_active`` falls and has the tighter bound, so it is seen at most one
       core cycle after the notice, and the rows read are taken a cycle later still.
     - note
     - None.
     - ``test=reset_fab`` exact count, abort count and context operations, each with late
       capture and 3 seeds
   * - B11
     - Flip-flops without reset after a scan load: ``read_gray``, the acknowledge tag and the
       rows allocated. ``read_gray`` is cleared while the core's notice is low, which holds in
       every core reset, the one after power-up and test included. The other two are written
       before they are used.
     - note
     - None in the RTL. The integration notes should say that leaving test mode needs all three
       resets low with the clocks running, as at power-up.
     - Four-state reset simulation (18,188 samples); RTL read for shift and capture
   * - B12
     - Timing of the new logic. ``in_tvalid`` reaches ``out_beat.pause`` through one gate
       (444 ps at SS without wires, four loads), and the cache's S1 register adds one mux. The
       parser's ``chunk_end`` is formed from the same late ``advance`` as ``seg_last``. The
       aligner's close takes a flip-flop in place of another, and ``idle_count_next == 2`` keeps
       its function, so ``pad_ready`` and the S7 to S8 carry path gain no depth.
     - risk
     - None unless routed slack shows it at the cache's S1 pause bit. The interface's Ports
       section should say that ``in_tvalid`` feeds the transfer and capture logic, since
       ``in_tready`` does not depend on it.
     - Unit synthesis of the ingress; routed slack at SS of ``cache.stage_beat`` and
       ``cache.skid_beat`` pause bits in the layout run
   * - B13
     - Back-to-back one-beat segments of connections that miss in the cache, ``ddp_tready``
       high. A fill stalls S0 and S1 while the port keeps taking beats into the skid queue, and a
       chunk was presented 0.95 ns past the stated bound. By the RTL the stall is older than these
       repairs, but the earlier RTL was not run.
     - minor
     - The Latency section says that the bound assumes no cache fill between the closing beat's
       acceptance and its FIFO write, as the 12-cycle target does.
     - Throwaway run with the latency check on
