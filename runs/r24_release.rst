Run r24: release 1.0
====================

The release run of Glenbrook-DCA 1.0: a clean checkout of commit ``fe848e2`` (the tag ``v1.0`` on it was never landed) with
an empty build folder, then::

    make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10 TOP_SIGNOFF_CORES=10 SIGNOFF_ARGS=--release
    make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4

``make signoff`` ran its 15 steps and ended with ``15 passed, 0 failed`` in 5,028 s (83.8 minutes)
of wall time; ``make handoff`` then ended with exit 0 in 1,490 s (24.8 minutes).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``bank-gds``, ``bank-views``
     - 81 s, 9 s
     - partition to GDS, views at SS, TT and FF
   * - ``bank-scan-sim``
     - 2 s
     - both chains flush on the routed netlist; the cut chain fails, as it must
   * - ``bank-signoff``
     - 288 s
     - ``SIGNOFF PASS dca_bank: 28 passed`` with ``--release``; record 14 of 14 within 2%
   * - ``top-gds``, ``top-views``
     - 309 s, 42 s
     - top to GDS, views at SS, TT and FF
   * - ``top-scan-sim``
     - 9 s
     - all 12 chains flush (256 bits each, 0 mismatches); the cut chain fails, as it must
   * - ``top-signoff``
     - 4,222 s
     - ``SIGNOFF PASS dca_top: 30 passed`` with ``--release``; record 17 of 17 within 2%
   * - ``vt-all``
     - 1 s
     - SLVT top 6.3%, partition 0.1%, all levels 3.2% (limit 35%)
   * - ``cells-all``
     - 1 s
     - 139,276 placed cells, -2.7% against the derived 143,152; 45 SRAM macros
   * - ``no-256x128``
     - 22 s
     - no 256x128 shape in 15 netlists, layouts and views
   * - ``channels-all``
     - 4 s
     - channels 10.818 um and plain, aspect and area within their bars
   * - ``flat-timing``
     - 24 s
     - ``func`` setup +34.2 ps at SS, hold +7.5 ps at FF; ``shift`` setup +4,242.2 ps, hold +7.5 ps
   * - ``clock-skew``
     - 13 s
     - insertion 562.2 ps at SS and 344.2 ps at FF, skew 60.4 ps and 45.2 ps, over 26,655 pins
   * - ``four-state``
     - 0 s
     - no control output unknown after reset

Every figure of the run equals that of run r23, which built the same sources from commit
``165f553``: the layouts repeat exactly at four threads. The excerpts of both sign-off reports are
in ``runs/signoff/``.

Figures against the README
--------------------------

Each row of the README's targets table was compared with this run's reports (the sign-off
``report.json`` of each level and the logs of the own steps): setup and hold of both levels at SS,
TT and FF, flat timing, SLVT, insertion and skew, IR drop, latency and throughput, the no-256x128
check, outline and channels, placed and synthesized cells, coverage, mutants and power. All agree.

Hand-off
--------

Both folders, ``build/handoff/dca_bank/`` and ``build/handoff/dca_top/``, were written with their
manifests of 17 files each (GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, the stand-alone
constraints of both modes at the three corners, and the two platform scripts); ``sha256sum -c`` on
both manifests passed (17 of 17 files each). The no-256x128 check passed on the 15 handed-off files
of each level. The stand-alone constraints match the project's in both modes at SS, TT and FF with a
worst port gap of 0.000 ps (1,154 ports of the partition, 2,545 of the top)::

    func   SS  setup    53.0708    53.0708  hold    13.5079    13.5079   2545 ports, worst port gap 0.000 ps
    func   FF  setup   278.1736   278.1736  hold     9.6333     9.6333   2545 ports, worst port gap 0.000 ps
    shift  FF  setup  4574.5142  4574.5142  hold     9.9180     9.9180   2545 ports, worst port gap 0.000 ps
    PASS: the stand-alone constraints of dca_top apply and match the project's within 1.0 ps (2 modes at 3 corners, ...)

The copy of each level's functional constraints with one input delay moved by 2 ps failed the
comparison at SS, as it must (11 findings at each level).

Every handed-off file equals the one that ``make handoff`` built from run r23, except the two GDS
files, whose records differ only in the date stamps of the library and its structures.
