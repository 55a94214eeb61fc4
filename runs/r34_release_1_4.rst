Run r34: release run of 1.4
===========================

A clean clone of commit ``2187d28`` with an empty build folder built every layout with::

    make bank-gds bank-views top-gds top-views bank-spare-gds bank-spare-views top-spare-gds \
        top-spare-views FLOW_THREADS=4 TOP_THREADS=4
    make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4

Its final DEF, netlists and Liberty of both levels equal those of run r33 byte for byte (``cmp``).
The clone was then advanced to ``6411be0``, which adds the record rows of run r33, the flat timing
script's measure of the scan-enable tree and documents, and ran::

    make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=12 TOP_SIGNOFF_CORES=12 SIGNOFF_ARGS=--release

took 76.7 minutes (21:19 to 22:36) and ended ``25 passed, 0 failed``. The build steps found their results current. Release 1.4 is commit ``6411be0``.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Verdict
     - Figures
   * - ``dca_bank_spare``
     - ``SIGNOFF PASS dca_bank_spare: 30 passed`` with ``--release``, record 14 of 14, frozen 8 of 8,
       goals 4 of 4, 335 s
     - setup +5.0 ps at SS (``scan_in[0]``), hold +6.8 ps at SS and +5.7 ps at FF in ``func``, +5.3
       ps at FF in ``shift`` (``scan_en``), setup from ``scan_en`` +4.48 ns, IR 0.185% and 0.183%,
       mutants 27 of 30 and 19 of 20, coverage 100% and 100%, 46.92 mW; 184 cells added, 55 nets
       rerouted
   * - ``dca_top_spare``
     - ``SIGNOFF PASS dca_top_spare: 31 passed`` with ``--release``, record 17 of 17, frozen 10 of
       10, goals 7 of 7, levels 1 of 1, 4,153 s
     - setup +56.6 ps at SS (``cxl_h2d_req_valid`` to ``u_cxl.snp_line[10]``), hold +23.6 ps at SS
       and +5.1 ps at FF in both modes, setup from ``scan_en`` +3.77 ns at SS, IR 1.432% and 1.330%,
       mutants 26 of 30 and 17 of 20, coverage 98.7% and 97.5%, read hit 9 cycles, 51.2 GB/s, 257.71
       mW; 667 cells added, 443 nets rerouted, timed endpoints 69,582

Excerpts, written by ``scripts/signoff_excerpt.py``: `dca_bank_spare <signoff/dca_bank_spare.txt>`_,
`dca_top_spare <signoff/dca_top_spare.txt>`_. Pictures: `top routed <dca_top_routed.png>`_, `top
with its spare and tie cells highlighted <dca_top_spare.png>`_; the partition's are those of run
r32.

Own checks
----------

Every own step passed: the abstracts of both levels equal release 1.1's line for line; the supply
wiring is unchanged by the spare stage (``new 87, gone 0, pins changed 0, wires alone changed 355,
total 442`` at the top, against the sign-off's 443 rerouted nets, so one is not traced); the scan
checks name the spare flops and fail on a copy with one flop off its chain; the scan shift
simulation flushes all chains and fails with one cut; SLVT 2.7%; 122,001 placed cells (120,598
functional); no 256x128; channels 10.818 um and plain; four-state reset check. The flat timing::

    func slow setup: WNS 52.5 ps, TNS 0.0 ps PASS
    func fast hold: WNS 5.2 ps, TNS 0.0 ps PASS
    shift slow scan_en max: 27140 ends, port to pin 147.7 to 1231.4 ps, worst slack 3599.0 ps PASS
    shift fast scan_en min: 26871 ends, port to pin 99.8 to 537.3 ps, worst slack 26.5 ps PASS
    func slow clk insertion: 579.9 ps over 26851 pins, limit 600 ps PASS
    func slow clk skew: 73.6 ps, limit 100 ps PASS

Hand-off
--------

The stand-alone constraints matched the project's on all 1,154 partition ports and 2,545 top ports
to 0.000 ps in both modes at SS, TT and FF, no 256x128 shape stands in any handed-off view, and
both manifests were written with their spare-cell maps. The worst slacks there::

    func   SS  setup    44.6079    44.6079  hold    24.7408    24.7408   2545 ports, worst port gap 0.000 ps
    func   FF  setup   253.7732   253.7732  hold     5.2839     5.2839   2545 ports, worst port gap 0.000 ps
    shift  FF  setup  4336.1108  4336.1108  hold     5.2839     5.2839   2545 ports, worst port gap 0.000 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run r32)
     - Release 1.4 (this run)
   * - Top placed cells (functional, spare and tie)
     - 65,724 (65,057 and 667)
     - 66,729 (66,062 and 667)
   * - Top hold cells of the flow's passes
     - 50 (ECO of 1.2) and 3 (spare stage)
     - 36 (``func``), 0 (from ``scan_en``), 0 (spare stage)
   * - Synthesized top cells
     - 51,575
     - 52,304
   * - Setup at SS, top
     - +60.5 ps
     - +56.6 ps
   * - Hold at FF, top and partition
     - +5.0 ps, +5.7 ps
     - +5.1 ps, +5.3 ps
   * - Timed endpoints, top and partition
     - 56,762, 17,704
     - 69,582, 21,480
   * - Power at TT, workload run
     - 257.25 mW
     - 257.71 mW
   * - IR drop, top VDD
     - 1.432%
     - 1.432%

What was not checked
--------------------

The sign-off DRC samples windows. The kit has no LVS deck. The surviving mutants of the top have
no better test yet (the plan, section Verification).
