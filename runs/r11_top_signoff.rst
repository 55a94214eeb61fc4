r11: the top's first whole sign-off
===================================

The routed top (commit ec45bb5, with the AXI pin order of 4330df0) went through `signoff run` in
full, with the partitions' views from their routed run. Timing passes in both modes at every
corner on signoff's own extraction, with the partitions timed by their Liberty views:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func
     - SS
     - +13.2
     - +26.6
   * - func
     - TT
     - +205.4
     - +14.7
   * - func
     - FF
     - +283.7
     - +5.0
   * - shift
     - SS
     - +4,241.9
     - +26.6
   * - shift
     - FF
     - +4,545.0
     - +5.0

What failed, from the report (lines shortened):

::

    FAIL  size         fail cells: 51642 cells (at most 48000), buffers and ties aside; 32000 planned
    FAIL  structure    fail unread_input: axi_wlast
    FAIL  crossings    fail unlisted/func: 56 crossings with no [[crossing]] entry (ring node)
    FAIL  lvs          fail shorts: 3 shorts: _013091_ to net43398, _013222_ to _013223_, net40989 to net40990
    FAIL  equiv        fail macros: 8 of 3592 macro inputs differ from the synthesised netlist: u_bank3/scan_in[0] ...
    FAIL  electrical   fail slew/func/SS: worst max_length13078/A 0.3357 ns (at most 0.32)
                       fail port_buffers: 20 ports meet logic with no buffer or pad between: axi_araddr[0] ...

The three shorts are the routing violations of r11 at the south partitions' pin edge. The
structure and crossing items were configuration: WLAST is not needed by a slave that counts beats
from AWLEN, as the interface specification says, and the ring node's handshake is now listed (a
run of `--only crossings,structure` passes both). The partitions' scan inputs are rewired by the
scan stitch and now stand among the inserted ports. The unbuffered ports come from the flow's
DONT_BUFFER_PORTS, which the next layout drops, and the one slow input slew from a long wire that
an ECO resize closes.

The whole run had not finished when this record was made. Its DRC of the merged layout had then
reported 23,663 markers in the first 15 of its 236 windows, most of them via enclosure and spacing
on M4 to M6 (V5.M6.AUX.2 13,841, M4.S.5 2,964, V4.M5.AUX.2 2,472, M5.S.5 1,586), while the
partition's own GDS passes the same deck. Bench, coverage, mutants, gate simulation, power, IR,
clocks, routing, macros and levels had not reported.

r12 ran the partition's bench, gate simulation, IR drop and mutants again after the bench gained
its new cases and the top's straps moved (commit e47dd98): all four pass, with IR at 0.208% (VDD)
and 0.209% (VSS) fed at the 442 via sites under the top's straps, and 26 of 30 mutants caught
(19 of 20 in control logic) with the partition's own bench. The same layout's whole run before the
bench change had passed every other check; its gate simulation then failed on an assertion of the
top's RTL that fired before the first reset, which commit 6d32be0 mended.

Flat timing across both levels (``make flat-timing clock-skew`` with the sign-off's SPEF of the
top, ``LEVELS_TOP_SPEF_DIR=build/signoff/dca_top/parasitics LEVELS_TOP_SPEF_NAME=%.spef``):

::

    func slow setup: WNS 13.2 ps, TNS 0.0 ps PASS
    func fast hold: WNS 5.0 ps, TNS 0.0 ps PASS
    shift slow setup: WNS 4218.1 ps, TNS 0.0 ps PASS
    func slow clk insertion: 572.1 ps over 26663 pins, limit 600 ps PASS
    func slow clk skew: 265.8 ps, limit 100 ps FAIL
    func fast clk insertion: 342.0 ps over 26663 pins, limit 600 ps PASS
    func fast clk skew: 114.7 ps, limit 100 ps FAIL

The earliest pins are six merge SRAM read clocks (306 to 458 ps at SS); every register lies
between 489 and 572 ps. The SRAMs' buffers were hung at the tree level nearest the registers'
mean by placement estimates, which the routed tree does not bear out; the next clock tree hangs
them against the routed arrival or by an ECO on the routed database.
