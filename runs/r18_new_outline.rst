Runs r18 to r22: the 1.40 to 1 outline
======================================

The top was laid out again at 400.248 x 285.660 um (1.401 to 1, 114,335 um2), within the area set
at RTL freeze. The band is 73.44 um, the east strip 26.784 um, and the east column is mirrored
(``u_bank1`` R180, ``u_bank3`` MY) so that all four pin groups stand at the inner ends, next to
the crossbar. That needs every partition pin on one vertical layer, so the partition was rebuilt
with its pins on every M3 track first.

Partition with M3 pins (r18)
----------------------------

With 1,153 pins on every M3 track (41.5 um of edge), the partition's global route failed::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 148% near (137.9, 103.7) um.
    Total          1459207        413121           28.31%             9 /  7 / 1612

The congestion report named the low data bits and the port buffers' nets in the top rows at the
group's west end. Every M3 track under the group carries a pin's wire down, and the port buffers
stood in one line under the pins, so the wires that turn west met there. A 0.15 layer adjustment
changed nothing at that spot (851 overflow, still 148%). A partial placement blockage of 25% over
the 8.1 um under the group and 10 um west of it spread the buffers: 22 overflow, the tightest gcell
at 105%, and detailed routing ends with 0 violations at the stock adjustment. The partition's mean
register clock arrival is 286.1 ps at SS (282 before), which the top's trunk now balances against.

The soft partial blockage is written into the DEF, and sign-off's reader refused it
(``DEFPARS-6543``, the equivalence step of the first partition sign-off). The blockages only steer
global placement, so the hook after global placement removes them.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trial global route
     - Flow global route overflow
     - Detailed routing
   * - r19
     - merge row between the east pin groups and the east strip
     - crowded, 13% of the die over 100%, 46,430 violations foreseen
     - 13,654 (221% over the north-east partition's pin edge)
     - 509,454 after the first pass, stopped
   * - r20
     - merge row west of the pin groups
     - routes, 3% of the die over 100%
     - 599
     - 235,000 after six passes, 75,397 when the router gave up
   * - r21
     - no rows within 4.32 um in front of each pin group, 25% of the sites to 10.8 um
     - not run
     - 663
     - 49,888, 20,577, 12,772, 10,423, 8,084, 4,418, 4,126 over the first passes, stopped
   * - r22
     - no repair at the global route; route repair stage after detailed routing
     - not run
     - 667
     - 7,230, 2,856, 1,744, 805, 466, 64, 43, 38, 38, 36, 16, 11, 4, 2, 0

The band cut count of r19 reached 5,497 nets at x = 262.5 um against 1,779 usable M4 and M6 tracks,
between the east groups and the merge row, whose macros take M1 to M4 out of the band's middle. With
the row at the west end (r20) the trial route's crowding fell from 13% to 3% of the die.

In r20 the violations lay within 20 um of the south pin groups (x 160 to 215 um, y 105 to 125 um),
almost all on nets of inserted buffers. That area held about 7,000 ``load_slew`` buffers: chains of
up to five on each partition output to the response select and on the fill bus from the CXL port,
placed by the repair after global placement and after the global route. The soft blockage only
steers global placement, so the legalizer put them into the rows in front of the groups. Run r21
takes those rows out.

The repair at the global route added 33,652 buffers in 28,634 nets and 6,063 hold buffers in r21,
with or without a slew margin at placement. Run r22 turns that repair off
(``SKIP_INCREMENTAL_REPAIR``) and repairs slew, load, setup and hold once the detailed route is
extracted, as a scripted stage (``flow/route_eco.tcl``): it sizes first, buffers the nets that still
miss, legalizes only the new and resized cells, and routes the edited nets again in place. The
detailed route of r22 closed in 15 passes. The stage's report on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slew misses (limit 320 ps)
     - 7
     - 0
   * - Worst slew
     - 360.2 ps
     - 306.6 ps
   * - Setup WNS at SS
     - +2.6 ps
     - +9.4 ps
   * - Hold WNS at SS / FF
     - -22.1 / -22.0 ps
     - +11.7 / +9.9 ps
   * - Buffers
     - 17,676
     - 18,252 (576 added, 33 cells resized, 71 nets routed again)
   * - Routing violations
     - 0
     - 0

The top has 69,712 cells, against 96,874 in r15 with the 20% slew margin (44,989 buffers there).
Flat timing over both levels on the flow's extraction passes in both modes at both corners (setup
+11.2 ps at SS, hold +4.2 ps at FF), and the clock reaches every register and macro of the five
instances in at most 595.3 ps at SS with 72.8 ps of skew (37.8 ps at FF). The scan shift simulation
flushes all twelve chains on the routed netlist, each partition chain entered straight from its
scan-in port, and fails on the cut chain as it must.

Sign-off of r22
---------------

The partition's whole sign-off of this layout passes every check but the record (setup +37.2 ps,
hold +1.4 ps at FF, IR 0.185%, mutants 27 of 30 by its own bench). The top's whole sign-off passes
equivalence and the RTL comparison with every partition input on its RTL driver, LVS, timing in
both modes at every corner, electrical, IR (1.38% on VDD, 1.31% on VSS), routing and mutants, and
fails DRC::

    fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (220.85, 247.39) in dca_top ...
    fail rule/M4.W.3: 26 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

The markers lie in ``u_bank1`` (R180) at its data macro of lane 6, whose pin edge a supply strap of
the partition crosses. The strap's M4 to M5 vias at the ends of the macro's M4 supply bars came
0.024 um from the pin wires. The partition's own DRC had not sampled that window. Both levels now
remove every M4 to M5 supply via within 0.3 um of an SRAM's pin edge after the grid is built (55 in
the partition), and the macros' bars keep their vias at the other straps.

A clean rebuild of r22 also gave another top, because the top's synthesis had read the partition's
timing view only when it happened to exist (51,758 cells against 51,594). The top is now always
synthesized with the partitions as black boxes without timing, as in r22 and in CI.
