r05: top placement after the RTL path fixes
===========================================

r04 left the top at -177.6 ps at global placement, with the table's host-result decode into the
entry states as the worst path (about 28 levels). The RTL was restructured without changing what
the ports see or the 9-cycle read hit: entry selects are one-hot and registered beside their
indices, the D2H request choice is a one-hot grant with an AND-OR gather and a registered request
flag per entry, the bank select at the response stage is registered a stage early, and the R skid
buffer and the victim-pull data take their selects from registers.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Non-scan WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - r04
     - -177.6
     - -177.6
     - -6,956
     - 178
   * - r05
     - -170.3
     - -85.5
     - -2,774
     - 62
   * - r06
     - -207.1
     - -207.1
     - -10,352
     - not counted

::

    u_bank3 -> scan_out[6]                      -170.3  (scan, timed in func mode at 625 ps)
    scan_in -> u_bank1                          -146.4
    u_prt.e_requests -> u_cxl.cxl_d2h_req_addr   -85.5  (about 560 ps of wire)
    u_bank3 -> u_replay.beats                    -54.2  (40 endpoints)

The target of 62 ps is still missed. The scan ports are timed in functional mode against the 625
ps budget of every port, across the die from the south-west corner to the east partitions; the
chains are to pass through top flops beside the pins when they are stitched. The remaining
functional paths are wire: the placer put the table (mean x 79 um), the arbiter (x 110) and the
replay queue (x 43) at the west end of the band, while the merge macros stand at x 193 to 316 and
the CXL port near x 330. A placement region that holds the table, arbiter and crossbar at the band
centre, as the plan draws them, is the next step. Small netlist changes of equal function moved
the whole placement between -2.7 ns and -95 ns of TNS, so single runs at this stage are not
compared closer than that.

r06 is the committed RTL (38c5e7c), which is r05's RTL with two functional fixes. It synthesizes
to 51,767 cells and placed at -207.1 ps, with paths inside the CXL port now the worst
(u_cxl.snp_line[0] to u_cxl.snp_line[3], u_cxl.dreq_valid_q to cxl_d2h_req_addr[27]). Nothing in
those paths changed, so the spread between r05 and r06 is the placement's, which confirms that
the region for the band's control logic comes before any further RTL work.

The two functional fixes: WRITE_COUNT no longer counts beats of malformed
bursts (bench run errors), and a read no longer joins a fill whose GO-I or GO-Err has arrived
(protocol model finding MP-2). All ten bench runs pass on it.

A first try at that region held the table's, arbiter's and replay queue's 4,487 registers to the
band between x 133 and 350 um (an inclusive region before global placement), with the
combinational cells free. It made things worse, so it was not kept:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Top cells
     - Routing estimate, top 1%
   * - r06
     - -207.1
     - -10,352
     - 67,904
     - 1.35 of the target
   * - r06 with the register region
     - -243.0
     - -36,591
     - 79,856
     - 4.65 of the target

Holding the registers alone pulled their cones into a band already at 44% and crowded the
routing; the region has to take whole cones, and the band its real share of the die.
