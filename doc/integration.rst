================================
Glenbrook-DCA integration notes
================================

Glenbrook-DCA is delivered as one hardened block, ``dca_top``, with its
four bank partitions already placed inside it. The SmartNIC carries two
copies, one per host port, and each copy is integrated as a macro with the
views below. The ports and their behaviour are specified in the
Glenbrook-DCA interface, and the floorplan and clocking in the
Glenbrook-DCA plan.

Hand-off views
==============

The hand-off holds the views below, built by the Makefile from a clean
checkout. The partition's views are delivered as well, because the top's
layout and timing are made from them. Which views are built today is listed
under Status.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Levels
     - Notes
   * - GDS
     - top, partition
     - Top GDS with the partitions and macros merged in
   * - LEF
     - top, partition
     - Abstract with pins, obstructions up to the routing layer and the
       supply pins
   * - Liberty
     - top, partition
     - One file for each corner (SS, TT and FF), each written in a session
       with that corner alone
   * - Netlist
     - top, partition
     - Routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - top, partition
     - One file for each corner, from the final routed layout
   * - SDC
     - top, partition
     - One file for each mode (``func`` and ``shift``)

The Liberty views are written from the functional constraints with their
driving cells taken out, so that no port driver, the clock's included, is
counted into the arcs. Figures that rest on the SRAMs' typical-only views
are estimates.

Placement and pins
==================

The block is a rectangle of about 374 x 263 um, wide side north. That
outline is planned and is fixed at RTL freeze. Every signal pin lies on an
edge that faces the logic it talks to.

.. list-table::
   :header-rows: 1
   :widths: 28 16 12 44

   * - Ports
     - Edge
     - Layer
     - Notes
   * - ``axi_*``
     - north
     - M7
     - Over the centre of the edge, each byte lane of W and R data above
       its merge macro. The packet engine stands next to this edge
   * - ``cxl_*``
     - east
     - M6
     - Centred on the middle band, host and device data bits interleaved.
       The link layer is across the die
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - west
     - M6
     - At the middle band
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, at the south-west corner
     - M7
     - ``clk`` is the pin nearest the corner, and the tree is built from it

The block routes signals up to M7, and M8 and M9 carry its supply grid.
The chip connects to the block only at its pins and on its M9 supply
straps, and routes no wire of its own over the block below M8.

.. list-table:: Port budgets (delay outside the block)
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget
   * - ``axi_*``
     - ``clk``
     - 440 ps in and out
   * - ``cxl_*``
     - ``clk``
     - 625 ps in and out
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns in and out
   * - ``rst_n``, ``scan_*``
     - ``clk``
     - 625 ps in ``func``, 5 ns in ``shift``

Budgets count from the mean clock arrival at the block's port registers.
Every functional input is registered and every functional output comes
straight from a flop, so the chip sees one register on each side.

Clocks and resets
=================

- ``clk`` is 800 MHz in function and 100 MHz in scan shift. The block's own
  tree has at most 600 ps of insertion delay and 100 ps of skew, over both
  levels and all macros. The chip balances its tree to the insertion given
  in the block's Liberty.
- ``ring_clk`` is 100 MHz, asynchronous to ``clk``. It clocks only the ring
  node.
- ``rst_n`` is synchronous to ``clk`` and lasts at least 32 ``clk``
  cycles. It passes two registers before it reaches the logic, so the block
  enters and leaves reset two cycles after the pin. It must be asserted
  only together with a reset of the CXL link, which discards every message
  in flight. A core reset with messages in flight and no link reset loses
  coherence.
- ``ring_rst_n`` is synchronous to ``ring_clk`` and lasts at least 4
  ``ring_clk`` cycles. At power-up both resets are asserted together, and
  afterwards either can be asserted without the other.
- After ``rst_n`` rises, the block sweeps its tag arrays for about 70
  cycles. Its AXI and CXL ports stay not ready until then, and the ring's
  STATUS register shows the sweep done.

Scan
====

Every flop is a scan flop, and the shift clock is 100 MHz on both clocks.
``scan_en`` is high for shift and low for function and capture. It is not
registered inside the block, so the chip drives it directly.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Chains
     - Clock
     - Flops
   * - 2b, 2b+1
     - ``clk``
     - Bank partition ``u_bank<b>`` (b = 0 to 3)
   * - 8 to 10
     - ``clk``
     - Top logic
   * - 11
     - ``ring_clk``
     - Ring node

No chain mixes the two clocks, and no chain ends on the first stage of a
synchronizer. The scan outputs are straight from their last flops. Each
partition chain holds 1,880 flops. The lengths of the top's chains are
recorded when they are stitched.

Power
=====

- The supply nets are ``VDD`` and ``VSS``, on M8 and M9 straps over the
  whole block. The chip connects to them on M9.
- Static IR drop inside the block is at most 2% of the supply on each rail:
  1.5% in the top grid, fed at bump sites on a regular pitch over M9, and
  0.5% in each partition. The chip's own drop down to the block's M9
  comes on top of that.
- The SRAMs are taken at 2.5 mW for each fakeram_256x64, 3 mW for each
  fakeram7_64x256 and 1.5 mW for each fakeregfile_64x64, 105.5 mW for the
  45 macros. Logic power comes from the workload run on the final netlist.

Kit and memories
================

The block uses the ASAP7 standard cells and three SRAM shapes of the current
release: fakeram_256x64, fakeram7_64x256 and fakeregfile_64x64. The
withdrawn fakeram_256x128 is not used. The flow builds a run-time copy of
the ASAP7 platform with that shape removed from every view and reads only
the copy, and a check confirms that no netlist, DEF or GDS of the block
names it. The chip must use the same release of the three shapes. The
simulation models of the three macros are the project's own, written from
their LEF pins.

Status
======

The partition is signed off, the top is not. This section lists what has and has not been
run at each level, and is kept current with the README.

- The RTL of both levels is frozen (see the plan). All twelve testbench runs
  pass, with a read-hit latency of 9 cycles and 51.2 GB/s in the
  ``workload`` run. Every model finding has a directed bench case. The top's
  mutant draw catches 29 of 30, and its coverage is 99.3% of lines and 98.5%
  of branches.
- Partition: routed to M5 and GDS, with LEF and Liberty at each corner. Its
  whole sign-off (run r16) passes every check, with its drop (0.18%) fed at
  the top's via sites and 26 of 30 mutants caught with its own bench.
- Top: placed, scan-stitched through the partitions, clock tree with a
  partition trunk, routed to M7 with no violation and streamed with the
  partitions' GDS (run r15). Its whole sign-off passes timing in both modes
  at every corner (setup +33.2 ps at SS, hold +9.4 ps at FF), LVS, routing,
  electrical and static drop (1.35% on VDD, 1.33% on VSS, fed at the bumps).
  It fails size (51,642 logic cells against 48,000) and the comparison of
  the partitions' eight rewired scan inputs with the RTL and the
  synthesized netlist. All twelve scan chains shift a pattern through the
  routed netlist with the partitions inside.
- The top's views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and
  constraints) are written by ``make handoff``.
- Flat timing across both levels passes in both modes at SS and FF on the
  sign-off's extraction of the top (setup +24.9 ps at SS, hold +9.4 ps at
  FF). On the flow's own extraction one path of slew buffers from a
  partition to the CXL data register misses setup at SS by 0.3 ps. Over all
  five instances the clock insertion is 594 ps at SS and the skew 74 ps.
