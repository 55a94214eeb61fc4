r02: bank to GDS and the first whole sign-off
=============================================

dca_bank was taken from placement through the clock tree, routing to M5, M5 fill and GDS, and the
sign-off command ran in full on it (``signoff run signoff/dca_bank.toml``, all checks). 25 checks
passed. Coverage and mutants failed, and record had no row yet.

The SRAM clock pins were taken off the clock net before the tree and hung on the register tree
afterwards, two buffers a macro. The first trial failed ``port_buffers`` because scan_out[1] shared
the last flop's net with logic; the stitch now puts a buffer there. Without fill, 52 of 153 M5
windows fell below the LEF's 15% density; the fill is streamed to the drawing datatype so that the
deck reads it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +119.5
     - +17.6
   * - func
     - TT
     - +237.5
     - +13.2
   * - func
     - FF
     - +309.3
     - +8.3
   * - shift
     - SS
     - +4,559.7
     - +17.6
   * - shift
     - FF
     - +4,747.3
     - +8.3

Other figures of the run: clock arrival 270 ps (SS), 146 ps (FF); register skew 19 ps; port skew
11.5 ps; clock slew 28 ps at TT; IR drop 0.209% on VDD and VSS, fed only at 442 via sites a net
(limit 0.5%); power 45.8 mW at TT, 43.7 mW of it in the macros; router violations 0; DRC 0 beyond
the 37,319 markers of the ten rule classes that stock blocks also break.

The bank is tested through the top's bench. This first run gave it only the workload run, so its
snoop, invalidation, GO-I and victim branches were never reached (lines 86.1%, branches 77.9%,
mutants 12 of 30 and 9 of 20).

r07 repeated the whole sign-off on the same layout with every run of the bench (twelve, on the
RTL of commit f0a0742) and recorded its figures in runs/signoff.csv. 26 checks pass, coverage and
gatesim among them; only the mutant draw fails. Its lines are kept in
`signoff/dca_bank.txt <signoff/dca_bank.txt>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - r02
     - 86.1%
     - 77.9%
     - 12 of 30
     - 9 of 20
   * - r07
     - 100%
     - 100%
     - 22 of 30
     - 16 of 20

Among the eight survivors, rsp_ref[1], trd_ref[3] and rsp_op reach bank outputs that the top
never reads, so no bench at the top can see them; the others (a bit of the victim's line-address
hash, the replacement's pending ways, the tag macro's chip enable, the fill buffer's snoop share)
need sharper cases.
