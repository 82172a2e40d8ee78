==============================
LEDUC-MRX integration notes
==============================

LEDUC-MRX is delivered as one flat hard block, ``leduc_mrx``, about 202 x 144 um by the first estimate
(the size is set from the measured area at RTL freeze and given in the LEF). One copy serves each
200 GbE port. Its west edge abuts the TCP receive engine and its east edge the DDP layer, and its
register, test, clock and reset pins are on the south edge. The port behaviour is specified in the
interface specification (doc/interface.rst), and the design in the specification
(doc/specification.rst).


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
trees to that insertion delay so that the port budgets below hold. The measured insertion per domain
and mode is given in the run records. Both PLL clocks must run in test mode
too, because each clock controller takes its decisions on its PLL clock, in shift as well as in
capture.


Resets
======

The three resets, ``rst_core_n``, ``rst_fab_n`` and ``rst_cfg_n``, are asynchronous and active low,
and each is synchronised in its own domain. Each domain can be reset alone at any time, and the
outcome at the ports is given in the interface specification, section Where requests meet. The registers
have synchronous resets, so a reset must be held low with its clock running, for at least the time
given in the interface specification, section Clocks and resets.

At power-up we expect the clocks to start with all three resets low, and the resets to be released in
any order. After the release of ``rst_core_n`` the block clears every context in 256 clk_core cycles
with ``in_tready`` low. The FIFO opens once both the core and the fabric side are out of reset, and
the DDP layer's first beat is then a reset marker. Software can poll STATUS (bit 0 low, bit 1 high)
before it writes the first contexts, although a context operation issued earlier simply waits.

In test mode the reset synchronisers are bypassed, so the reset pins act directly as synchronous
resets. The tester holds them high during shift.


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
   * - ``scan_in[13:0]`` to ``scan_out[13:0]``
     - core
     - scan_clk through ``occ_core``
   * - ``scan_in[14]`` to ``scan_out[14]``
     - fabric
     - scan_clk through ``occ_fab``
   * - ``scan_in[15]`` to ``scan_out[15]``
     - cfg
     - scan_clk through the cfg test mux

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The synchroniser and controller flops are not on
any chain, and the SRAM enables are held off while ``scan_en`` is high. The number of flops on each
chain is given in the run records, and the scan shift simulation checks every chain end to end.


Hand-off views
==============

``make handoff`` builds every view from the routed database into build/handoff/. They are made by
the flow and never committed.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - view
     - file
     - notes
   * - GDS
     - ``leduc_mrx.gds``
     - The kit has no layout for ``fakeram_256x64`` and ``fakeregfile_128x64``, so they stay empty
       cells, to be replaced by the chip's memories.
   * - LEF
     - ``leduc_mrx.lef``
     - Abstract with the pins, the M7 supply straps and the blockages up to M7.
   * - Liberty
     - ``leduc_mrx_MODE_ss.lib`` and ``leduc_mrx_MODE_ff.lib`` for MODE func, shift and capture
     - One timing model per mode and corner (SS for setup, FF for hold), from the routed database
       with its parasitics. Figures that rest on the typical-only SRAM views are estimates.
   * - netlist
     - ``leduc_mrx.v``
     - The final netlist with the scan chains stitched.
   * - SPEF
     - ``leduc_mrx.spef``
     - Extracted parasitics of the routed block.
   * - SDC
     - ``leduc_mrx_MODE.sdc`` for MODE func, shift and capture
     - The constraints by mode, with the reason for every exception written beside it.


Power
=====

The supply pins are ``VDD`` and ``VSS``, on the block's M7 straps, and the chip grid connects to
them from above. The block's static IR drop stays within 3% per rail, measured from these pins, with
1.2 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_128x64`` (17.1 mW in all). The
drop in the chip grid down to the pins adds to ours, so the chip's own budget must allow for it. The
power and the drop found are given in the run records.


Port budgets
============

The west and east budgets hold in both directions, because the neighbours abut and balance their
clocks to ours. The inside budget is the period less the outside budget and the setup uncertainty
(3% of the period). The minimum outside delay is 0 in every case, so hold is met inside the block.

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

In the test modes every other port is held to the tester's 5 ns budget. Every output is driven by a
flip-flop, and every input lands in a flip-flop, so the neighbours see no path through the block. The
LEF gives the pins' layers and exact positions.
