==============================
LEDUC-MRX integration notes
==============================

LEDUC-MRX is delivered as one flat hard block, ``leduc_mrx``, of 252.534 x 181.619 um as the LEF
and the final DEF give it. One copy serves each 200 GbE port. Its west edge abuts the TCP receive
engine and its east edge the DDP layer, and its register, test, clock and reset pins are on the south
edge. The port behaviour is specified in LEDUC-MRX interface, and the design in LEDUC-MRX specification.

The database handed over is release 1.4. It comes from run release-10, one ``make signoff`` from a
clean checkout of commit 3604740 with an empty build folder, and no ECO follows it. Its sign-off run
(signoff-19) reads SIGNOFF PASS with 28 checks, and every check of our own passes on the same
database (checks-14). Its release run is ``signoff run --release`` on the same database (signoff-20).
Every figure below names the run that gave it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - pin
     - frequency
     - source
     - notes
   * - ``clk_core``
     - 1.000 GHz
     - NIC PLL
     - Shared with the TCP receive engine on the west edge.
   * - ``clk_fab``
     - 1.100 GHz
     - host-fabric PLL
     - Asynchronous to clk_core. Shared with the DDP layer on the east edge.
   * - ``clk_cfg``
     - 100 MHz
     - chip's register-bus clock
     - Asynchronous to both.
   * - ``scan_clk``
     - 100 MHz
     - tester
     - Shift, and capture of the cfg domain.

None of the ports is on a divided clock. Inside the block each domain has at most 350 ps of insertion
delay and 80 ps of skew in every mode, measured from its pin, and the neighbours balance their own
trees to that insertion delay so that the port budgets below hold. Both PLL clocks must run in test
mode too, because each clock controller takes its decisions on its PLL clock, in shift as well as in
capture.

Every SRAM clock pin is driven by a clock gate of its own (an SLVT ``ICGx4`` in the macro's wrapper),
placed beside the pin. The 18 macro clock pins count among the sinks of the core and fabric trees,
measured through their gates. The trees of release-10 at SS, from the clock-tree report on its
routed extraction (checks-14), are given below. The arrivals are late ones with the 5% OCV derate, in
ps from the clock pin. Each controller's own flops (13 on each PLL clock) sit ahead of its gate, at
100.4 to 102.2 ps on clk_core and 70.7 to 72.0 ps on clk_fab in every mode.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 10 10 10 10 10

   * - mode
     - domain
     - clock
     - sinks
     - min
     - mean
     - max
     - skew
   * - func
     - core
     - clk_core
     - 12,730
     - 304.8
     - 326.8
     - 345.5
     - 40.7
   * - func
     - fabric
     - clk_fab
     - 1,132
     - 212.3
     - 228.2
     - 237.4
     - 25.1
   * - func
     - cfg
     - clk_cfg
     - 122
     - 125.8
     - 129.7
     - 134.2
     - 8.4
   * - shift
     - core
     - scan_clk
     - 12,730
     - 298.8
     - 320.7
     - 339.5
     - 40.7
   * - shift
     - fabric
     - scan_clk
     - 1,132
     - 266.8
     - 282.8
     - 291.9
     - 25.1
   * - shift
     - cfg
     - scan_clk
     - 122
     - 222.5
     - 226.5
     - 230.9
     - 8.4
   * - capture
     - core
     - clk_core
     - 12,730
     - 304.8
     - 326.8
     - 345.5
     - 40.7
   * - capture
     - fabric
     - clk_fab
     - 1,132
     - 212.3
     - 228.2
     - 237.4
     - 25.1
   * - capture
     - cfg
     - scan_clk
     - 122
     - 222.5
     - 226.5
     - 230.9
     - 8.4

The core tree reaches 345.5 ps of the 350 ps allowed in func and capture, and 339.5 ps in shift.

The report does not measure FF. There the Liberty models of release-10 give the latest clock-tree
path (rising edge, with the derate and the models' 2 ps margin) of each clock pin. The models leave
out the driving cell of the clock pin, which the report above counts, so at SS they read 10 to 38 ps
below its latest arrivals (27 ps on clk_core).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - model
     - ``clk_core``
     - ``clk_fab``
     - ``clk_cfg``
     - ``scan_clk``
   * - func, SS
     - 318.5
     - 224.1
     - 124.2
     - not a clock
   * - func, FF
     - 221.4
     - 159.8
     - 81.6
     - not a clock
   * - shift, SS
     - 75.1
     - 58.7
     - no sinks
     - 304.4
   * - shift, FF
     - 60.2
     - 46.0
     - no sinks
     - 207.6
   * - capture, SS
     - 318.5
     - 224.1
     - no sinks
     - 192.7
   * - capture, FF
     - 221.4
     - 159.8
     - no sinks
     - 118.4

In shift the PLL clocks reach only the controllers' flops, and scan_clk carries every tree.


Resets
======

The three resets, ``rst_core_n``, ``rst_fab_n`` and ``rst_cfg_n``, are asynchronous and active low,
and each is synchronised in its own domain. Each domain can be reset alone at any time, and the
outcome at the ports is given in the section Where requests meet of LEDUC-MRX interface. The registers
have synchronous resets, so a reset must be held low with its clock running, for at least the time
given in the section Clocks and resets of LEDUC-MRX interface.

The delivered database has the register file's wait after a core reset. For 40 clk_core cycles
after the release of ``rst_core_n`` the register file takes no request, so a request that the
register port saw acknowledged before the reset is not taken again (LEDUC-MRX interface, section
Where requests meet, and LEDUC-MRX design review, case B2). Release 1.3 was built before this change
and lacks the wait.

At power-up we expect the clocks to start with all three resets low, and the resets to be released in
any order. After the release of ``rst_core_n`` the block clears every context in 256 clk_core cycles
with ``in_tready`` low. The FIFO opens once both the core and the fabric side are out of reset, and
the DDP layer's first beat is then a reset marker. Software can poll STATUS (bit 0 low, bit 1 high)
before it writes the first contexts, although a context operation issued earlier simply waits.

In test mode the reset synchronisers are bypassed, so the reset pins act directly as synchronous
resets. The tester holds them high during shift. Scan leaves registers without a reset in any state,
the read side's Gray pointer among them, so leaving test mode needs all three resets, as at power-up.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``scan_occ_sel``
     - clocks
   * - func
     - 0
     - 0
     - any
     - clk_core, clk_fab and clk_cfg from their sources.
   * - shift
     - 1
     - 1
     - any
     - scan_clk to every scan flop, through the controllers and the cfg test mux.
   * - capture
     - 1
     - 0
     - 0 core, 1 fabric
     - Two pulses of the selected domain's PLL clock. The other fast domain gets none.

``scan_mode`` and ``scan_occ_sel`` are static within a test. The tester sequence for one pattern is:

#. With ``scan_mode`` = 1, both PLLs running and ``scan_en`` = 1, wait at least 20 ns for the
   controllers to switch to scan_clk, then shift the chains at up to 100 MHz.
#. Hold scan_clk low and lower ``scan_en``. The selected controller gives its two pulses within about
   ten PLL cycles of the fall. Keep ``scan_en`` low for at least 20 ns.
#. Raise ``scan_en``, wait at least 20 ns, and shift the result out while the next pattern shifts in.

scan_clk must stay low from 20 ns before to 20 ns after every ``scan_en`` edge. Each controller moves
the enables of its scan_clk gates on its PLL clock in the ten cycles after such an edge, and a scan_clk
edge in that window could pass a short pulse. The constraints bound these enables as a crossing, and
the controllers' netlist simulation fails if one of them moves while scan_clk is high.

The cfg domain captures on a scan_clk pulse given while ``scan_en`` is low, in patterns of its own.
The 20 ns windows are twice the controllers' sequence, which the netlist simulation of the controllers
checks.


Scan chains
===========

There are 16 chains, built by the flow from the kit's scan flops. No chain mixes domains, and the
chains of one domain are balanced.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - domain
     - shift clock path
   * - ``scan_in[12:0]`` to ``scan_out[12:0]``
     - core
     - scan_clk through ``occ_core``
   * - ``scan_in[13]`` to ``scan_out[13]``
     - cfg
     - scan_clk through the cfg test mux
   * - ``scan_in[15:14]`` to ``scan_out[15:14]``
     - fabric
     - scan_clk through ``occ_fab``

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The synchroniser and controller flops are not on
any chain, and the SRAM enables are held off while ``scan_en`` is high. In release-10 the scan shift
simulation (checks-14) traces 976 or 977 flops on each core chain, 118 on the cfg chain and 552 and
553 on the two fabric chains, 13,916 in all, and checks every chain end to end.


Port budgets
============

The west and east budgets hold in both directions, because the neighbours abut and balance their
clocks to ours. Each outside delay counts from the mean clock arrival at the block's port registers,
not from the clock pin, at every corner. The inside budget is the period less the outside budget and
the setup uncertainty (3% of the period). The minimum outside delay is 0 in every case, so hold is met
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 14 14 14 14

   * - interface
     - edge
     - abuts
     - clock
     - pins
     - outside
     - inside
   * - ingress (``in_``)
     - west
     - TCP receive engine
     - clk_core
     - 307
     - 400 ps
     - 570 ps
   * - DDP port (``ddp_``)
     - east
     - DDP layer
     - clk_fab
     - 337
     - 410 ps
     - 472 ps
   * - register port (``cfg_``)
     - south
     - chip register bus
     - clk_cfg
     - 75
     - 5 ns
     - 4.7 ns
   * - test (``scan_``)
     - south
     - tester
     - scan_clk
     - 35
     - 5 ns
     - 4.7 ns

The constraints drive every input from a BUFx2_ASAP7_75t_R. They load ``in_tready`` and the DDP
outputs with 4 fF, and the register and scan outputs with 10 fF. In shift every interface runs on
scan_clk with the tester's 5 ns budget, the resets and ``scan_en`` included, and every output carries
10 fF. In capture the ingress and DDP ports keep their functional budgets, and the register port runs
on scan_clk with 5 ns. The scan ports have the tester's budget in shift only. In func and capture
``scan_en`` is 0, so ``scan_in`` and ``scan_out`` are bounded there as asynchronous pins (section Timing
exceptions). Every output is driven by a flip-flop, and every input lands in a flip-flop,
``in_tvalid`` after a few gates, so the neighbours see no path through the block. The LEF gives the pins' layers and exact positions.


Timing exceptions
=================

Every exception of the constraints is listed here with its reason, which also stands beside it in
the constraint files. The crossings are bounded on the data path alone (``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``), never by clock groups. Each bound is the
lower of the two periods unless a tighter one is named.

Crossing bounds of every mode
-----------------------------

While shifting, both ends of every synchroniser run on scan_clk, so the hold checks of the first four
rows stay in that mode.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - paths
     - bound
     - reason
   * - into the first stage of the Gray row pointer synchronisers (``*pointer_sync*u_first/D``)
     - 700 ps
     - The bits of one pointer value must reach their synchronisers well inside one period of
       either clock.
   * - into the first stage of the FIFO's reset notice synchronisers (``*notice_sync_cells*``)
     - 909 ps
     - Reset notices between the FIFO's write and read sides.
   * - into the first stage of the register handshake synchronisers (``*request_sync*``,
       ``*ack_sync*``)
     - 1 ns
     - Request and acknowledge levels between the register port and the core.
   * - from every synchroniser's first stage to its second stage
     - 60 ps
     - The first stage keeps nearly a whole period to resolve. Hold stays checked, since both stages
       share a clock.
   * - from ``scan_occ_sel``
     - 909 ps
     - The capture domain is static through a test, and the pin reaches each controller's gate enable
       without a synchroniser.

func
----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - exception
     - reason
   * - ``scan_mode``, ``scan_en`` and ``scan_clk`` held at 0
     - Test logic is off and the tester clock is idle.
   * - both controllers' scan_clk gate enables (``*u_scan_gate*u_icg/ENA``) held at 0
     - With ``scan_mode`` low the controllers keep their scan_clk leg closed. The PLL leg and the
       pulse gate are left free, because OpenSTA passes no rising edge through a clock gate whose
       enable is held at 1.
   * - 1 ns from the cfg clock to clk_core and back, no hold
     - Address, data and read data of the register handshake are held stable while the synchronised
       level that qualifies them is high, so they need only settle within one core period.
   * - 1 ns from the reset pins, no hold
     - Each reset pin only reaches its own domain's synchroniser.
   * - 909 ps from ``scan_in`` and to ``scan_out``, no hold
     - ``scan_en`` is low, so these pins carry no data, and they are held to the bound of an
       asynchronous pin into the fastest domain.

shift
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - exception
     - reason
   * - ``scan_mode`` held at 1, ``scan_en`` free
     - Test mode, with the paths from ``scan_en`` to the SE pins timed.
   * - both controllers' PLL gate enables (``*u_pll_gate*u_icg/ENA``) held at 0
     - The controllers run on the shift side. ``scan_en`` reaches them only through their
       synchronisers, so the port alone cannot set them. The scan_clk leg and the pulse gate are left
       to their enables, because OpenSTA passes no clock through a clock gate whose enable is held at
       1 and the trees behind them would go untimed.
   * - each controller's mode synchroniser input (``*u_mode_sync*g_bit[0]*u_first/D``) held at 1
     - ``scan_en`` is high there throughout shift. Its transitions are timed at the SE pins, and the
       controllers' response to them is covered by their netlist simulation.
   * - 1 ns (core) and 909 ps (fabric) from each controller's ``scan_enable`` and ``gate_enable``
       registers to its scan_clk gates, no hold
     - The enables move only in the ten PLL cycles after a ``scan_en`` edge, while the tester
       protocol (section Modes) holds scan_clk low, so the gates' latches are transparent then. The
       controllers' netlist simulation asserts that neither enable moves while scan_clk is high.

capture
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - exception
     - reason
   * - ``scan_mode`` held at 1, ``scan_en`` held at 0
     - Test mode, capturing.
   * - both controllers' scan_clk gate enables (``*u_scan_gate*u_icg/ENA``) held at 0
     - The controllers run on the PLL side. The PLL leg and the pulse gate are left to their enables,
       because OpenSTA passes no clock through a clock gate whose enable is held at 1. The two pulses
       are checked by the controllers' netlist simulation, not by timing.
   * - 1 ns from scan_clk to clk_core and back, no hold
     - The register handshake data, as in func. The cfg domain runs on scan_clk in this mode.
   * - 1 ns from the reset pins, no hold
     - With the synchronisers bypassed the pins reach the PLL domains, so every path from them is
       bounded as a crossing.
   * - 909 ps from ``scan_in`` and to ``scan_out``, no hold
     - ``scan_en`` is 0, so no SI pin takes ``scan_in``, and the tester strobes ``scan_out`` only while
       shifting. The pins are bounded as in func, as asynchronous pins into the fastest domain.

Only one PLL domain is pulsed in a pattern, so core-to-fabric paths are never launched and captured
together. The only such paths are the FIFO's crossings, already bounded above with no hold check, so
nothing more is removed in capture.


Power
=====

The supply pins are ``VDD`` and ``VSS``, on the block's M7 straps, and the chip grid connects to them
from above. Sign-off run signoff-19 on release-10 gives 87.23 mW in func at the typical corner on
the workload (``test=workload``), split by group as below. The macros' part, 35.52 mW, is their
Liberty views' figure plus the fixed 1.2 mW for each context macro and 1.5 mW for each FIFO macro
(17.1 mW in all), an estimate (see below). Leakage, 1.90 mW in all, is counted within the groups.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - group
     - mW
   * - macros
     - 35.52
   * - sequential
     - 22.81
   * - combinational
     - 17.52
   * - clock network
     - 11.38
   * - total
     - 87.23

Static IR drop in signoff-19, with ideal supplies on the 23 M7 pin shapes of each rail, is 11.67 mV
on VDD (1.67%) and 7.61 mV on VSS (1.09%). The worst VDD drop is at a clk_core leaf buffer
(``clkbuf_leaf_141_aligner.clk`` at 46.71, 135.27 um), and the worst VSS drop at the clk_fab buffer
of the second FIFO macro's read clock gate (``g_fifo_1__sram_read_clock_gate_u_icg_CLK_buffer`` at
210.87, 82.08 um). The drop in the chip grid down to these pins adds to ours, so of a 3% budget per
rail the block takes 1.67% on VDD and 1.09% on VSS. The chip grid from the bumps to the block's M7
pins must therefore stay within 1.33% (9.3 mV) on VDD and 1.91% (13.4 mV) on VSS.
The block's own sign-off limit is the whole 3% at its pins, so a later run that drops more takes a
larger share.

Estimates
=========

The kit's views of ``fakeram_256x64`` and ``fakeregfile_128x64`` are typical only (0.7 V, 25 C), and
the flow reads them at every corner with a 10% derate each way. The following figures rest on them and
are estimates:

* The timing of every path into or out of an SRAM, at every corner and in every mode.
* The arrival at the SRAM clock pins, which load their clock gates with the typical pin capacitance,
  and with it the trees' insertion and skew above.
* The block's power and the IR drop, where the macros count with the fixed 1.2 mW and 1.5 mW.

Every input lands in a flip-flop and every output leaves one, so the port arcs of the Liberty models
rest on the SRAM views only through the clock trees.


Hand-off views
==============

``make views`` runs the flow to the final database and builds every view from it into build/views/.
``make views-only RESULTS=...`` builds them from a final database that exists, and ``make
views-check`` reads each back. The views are made by the flow and never committed.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - view
     - file
     - notes
   * - GDS
     - ``leduc_mrx.gds``
     - The kit has no layout for ``fakeram_256x64`` and ``fakeregfile_128x64``, so they stay empty
       cells, to be replaced by the chip's memories.
   * - LEF
     - ``leduc_mrx.lef``
     - Abstract with the signal pins on their layers (M4 and M5), ``VDD`` and ``VSS`` on the M7
       straps, and obstructions over the whole block on M1 to M7.
   * - Liberty
     - ``leduc_mrx_MODE_CORNER.lib`` and ``leduc_mrx_MODE_CORNER_min.lib`` for MODE func, shift and
       capture and CORNER WC (SS) and BC (FF)
     - Two timing models per mode and corner, each pair written in an openroad session of its own
       from the routed database and its extraction. Both carry the OCV derates. The first gives the
       latest clock-to-output arrival and the second the earliest.
   * - netlist
     - ``leduc_mrx.v``
     - The final netlist with the scan chains stitched.
   * - SPEF
     - ``leduc_mrx_WC.spef`` and ``leduc_mrx_BC.spef``
     - Extracted parasitics of the routed block. ASAP7 has one extraction rule set, so the two are
       identical.
   * - SDC
     - ``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``
     - The constraints by mode, with clocks.tcl, ports.tcl and crossings.tcl that they source from
       the folder above, and the reason for every exception beside it.

ports.tcl takes ``at_mean_arrival`` from the sign-off tool's sdc.tcl, so the constraints are read
where that tool is installed. The Liberty models already hold the budgets.

The models are written without the constraints' driving cells, because the neighbours' own drivers
count again at the top. write_timing_model leaves out the OCV derates (5% on cells and nets, 10% on the
SRAMs), so flow/final_views.tcl times every boundary arc flat in the same session, with the same
constraints and their derates, and moves each arc of the written model by its shortfall plus 2 ps.
An arc that is already pessimistic stays as written. An output has one clock-to-output arc, which
cannot be both the latest and the earliest arrival, and OpenSTA reads only the first of two such arcs.
The second model of each pair therefore carries the earliest arrival. Read them with ``read_liberty
-max leduc_mrx_func_WC.lib`` and ``read_liberty -min leduc_mrx_func_WC_min.lib``, and likewise for the
other modes and corners. Setup, hold and clock-tree arcs are the same in both.

The figures below are from release-10, functional mode, in ps from the block's pins. The flat ones
are those of the views check in checks-14, which uses the same definition. An output arc is read at
its load (4 fF on ``in_tready``) plus the model pin's own capacitance (8.16 fF), as OpenSTA reads it
at the top. The models moved 3,848 to 4,527 tables each, by up to 125.3 ps (in the shift models at
SS).

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - arc
     - corner
     - flat, with derates
     - handed over
   * - ``in_tdata[0]`` setup, rising data
     - SS
     - -79.8
     - -77.8
   * - ``in_tdata[0]`` setup, rising data
     - FF
     - -82.3
     - -80.3
   * - ``in_tdata[0]`` hold, rising data
     - SS
     - 155.9
     - 157.9
   * - ``in_tdata[0]`` hold, rising data
     - FF
     - 124.9
     - 126.9
   * - ``in_tready`` latest clock to output
     - SS
     - 458.0
     - 460.0
   * - ``in_tready`` earliest clock to output (``_min``)
     - SS
     - 389.6
     - 387.6
   * - ``in_tready`` latest clock to output
     - FF
     - 282.8
     - 284.8
   * - ``in_tready`` earliest clock to output (``_min``)
     - FF
     - 242.3
     - 240.3

``make views-check`` times every boundary arc of every mode and corner flat again, in a session of its
own for each, and compares all twelve models with it. It fails when an arc is optimistic by more than
1 ps or when flat timing has an arc that a model lacks. In checks-14 each model has 2,190 to 2,264 arcs
against flat timing and the least margin is +2.0 ps in every one. The 32 clock-to-output arcs of
``scan_out`` in the functional and capture ``_min`` models are not timed flat, because those modes
bound ``scan_out`` by a maximum delay only. The check and the widening share the flat figures'
definition (flow/flat_arcs.tcl), so the check shows that each model, as written to its file, covers
flat timing, not that the definition is right. ``make views-check-bad`` shows the check failing on a
model with one setup arc made faster and on one with the arcs of a port removed.
