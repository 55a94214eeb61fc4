r13 to r15: a clean route, the top's drop under its share, and the SRAM clocks
================================================================================

Run r11 left three faults in the top's layout: 43 routing violations with three shorts along the
south partitions' pin edge, 5.3% of static drop in the band against the top's 1.5%, and six merge
SRAM read clocks up to 214 ps ahead of the registers. Runs r13 to r15 rebuilt the top from its
floorplan with the causes taken out. The RTL and the partition are unchanged (freeze 6d32be0,
partition run r07).

Pin edge
--------

Every violation of r11 stood at y = 106.05 um on M6, at the x of one of the band's M5 strap pairs
(135.3, 140.7, 146.1 um and on, every 5.4 um). Those straps ended 0.1 um above the partition's
edge, directly over its M5 signal pins, so the router could not leave those pins upward on M5 and
turned their wires on M6 inside the 84 nm pin strip, where they met their neighbours. The north
edge had 2.4 um of clearance and no violation. The partitions' grid now has a halo of one row
halo (2 um) in pdngen, so the band's straps stop where its rows stop. Detailed routing then ends
with no violation in r13, r14 and r15, extraction runs, and the hand-off views are written.

Static drop
-----------

The drop was spread over the band's centre, where the crossbar draws most of the current, with
its worst on the merge SRAMs. Two causes stood out in the analysis:

- M8 and M9 have 0.4 ohm a square in the sign-off rules, no better than the lower layers, so the
  mesh between the bumps set most of the drop. Straps of 1.6 um every 8 um covered a fifth of
  each layer for each net. They are now 2.0 um (the layers' maximum width) every 6 um, at the
  1.0 um spacing that straps of this length need.
- Each SRAM draws 1.5 mW through 0.1 um M4 pins that one band strap crossed at their middle. The
  SRAMs now have M5 straps of their own every 1.08 um, joined to M8.

The bumps' feed points now follow each M9 strap under the 16 um pad, every 1.6 um, in place of one
point a strap at the bump's centre. The partition's via sites moved with the new M8 pitch (578 a
net in place of 442).

Clock pins of the merge SRAMs
-----------------------------

In r11 each SRAM clock pin had a buffer hung at the tree level whose placement estimate came
nearest the registers' mean. Routed, six of them came out 114 to 214 ps early. r13 hung the pins
on the nearest leaf nets instead, and those leaves slowed by up to 150 ps (insertion 697 ps, skew
182 ps at SS). From r14 on, each pin has a buffer of the leaf driver's own cell, beside it and fed
from the same net, so it sees that leaf's arrival. r15 only renames those buffers' nets, since a
netlist cannot hold a cell and a wire of one name (sign-off's netlist reader stopped on it in r14).

Flat timing and the clock figures above are read on sign-off's extraction of r15
(``LEVELS_TOP_SPEF_DIR=build/signoff/dca_top/parasitics LEVELS_TOP_SPEF_NAME=%.spef``).

Other changes: inputs that meet logic other than a register, buffer or inverter get a buffer of
their own (291), and repair keeps a 20% margin under the slew limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r15
   * - Routing violations (router's count)
     - 43, three shorts
     - 0
   * - Sign-off LVS shorts
     - 3
     - 0
   * - Static drop, VDD / VSS
     - 5.31% / 4.80%
     - 1.35% / 1.33% (limit 1.5%)
   * - Partition drop at the top's via sites, VDD / VSS
     - 0.208% / 0.209% (r12)
     - 0.18% / 0.18%
   * - Clock insertion over all five instances, SS / FF
     - 572.1 / 342.0 ps
     - 593.6 / 357.2 ps (limit 600)
   * - Clock skew over all five instances, SS / FF
     - 265.8 / 114.7 ps
     - 73.6 / 41.8 ps (limit 100)
   * - Slew over the limit
     - 1 pin (0.336 ns)
     - none
   * - Inputs meeting logic unbuffered
     - 20
     - 0
   * - Flat setup at SS / hold at FF, sign-off's extraction
     - +13.2 / +5.0 ps
     - +24.9 / +9.4 ps (flow's extraction: -0.3 / +5.0 ps)
   * - Top cells in the routed netlist
     - not counted
     - 96,874

The drop's worst points are still the merge SRAMs (u_merge4 at 265.0, 153.0 um on VDD, u_merge2
on VSS), with 0.15 points of margin. The insertion delay has 6 ps of margin at SS.

The cost is in the cell count. The 20% slew margin made repair add 21,526 load_slew buffers, and
one path of eight of them, from a partition's lane register to u_cxl.cxl_d2h_data_data[5], misses
setup in flat timing by 0.3 ps at SS on the flow's extraction, and passes by 24.9 ps on
sign-off's. Sign-off times the top against the partitions' Liberty views and passes every corner. The next layout trades the margin for a resize ECO on the few slow pins.

Run r16 repeated the partition's whole sign-off on its unchanged GDS with the via sites at the new
M8 pitch: SIGNOFF PASS, drop 0.18% on both rails, 26 of 30 mutants (19 of 20 in control logic).
The top's r15 could not count it at the levels check, because no whole run of the partition stood
in the build folder when r15 ran.

r17 ran the whole sign-off of r15's layout again with ``--record``, after r16: 25 checks pass,
levels among them, and size, equiv and rtl stay open on their pending rows (levels and record
failed only on pending rows that the run cleared, since removed). Its report is excerpted in
`signoff/dca_top.txt <signoff/dca_top.txt>`_. What is
still open stands in the pending list: the top's size, the partitions' rewired scan inputs in
equivalence (a 'tool:' item, tried again with signoff 1.6d), the outline and the placed cell
count. r13's whole run was stopped once r14 replaced its layout, and r14's stopped at the netlist
reader; neither is counted.
