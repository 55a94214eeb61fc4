Run r30: release run of 1.2
===========================

A clean clone of commit ``31b8335`` with an empty build folder, then::

    make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10 TOP_SIGNOFF_CORES=10 SIGNOFF_ARGS=--release
    make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4

The hand-off ran beside the ECO'd top's sign-off, once ``eco-gds`` and ``eco-views`` had passed.
The steps took 3 hours (00:46 to 03:47). The first pass ended with 27 steps passed and one
failed, ``eco-flat-timing``; the clone was then advanced to ``b4c0292``, which changes only the
flat timing script, its make rule and the README (``git diff --stat 31b8335 b4c0292``: three files),
and the four steps that read that script were run again::

    bash scripts/run_steps.sh flat-timing clock-skew eco-flat-timing eco-clock-skew

Every other result below is of ``31b8335``, whose inputs to those steps are those of ``b4c0292``.
Release 1.2 is therefore commit ``b4c0292``.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Configuration
     - Verdict
     - Figures
   * - ``dca_bank``
     - ``SIGNOFF PASS dca_bank: 28 passed`` with ``--release``, record 14 of 14, 293 s
     - setup +5.7 ps, hold +5.7 ps (SS and FF), 46.9 mW; layout as in r27
   * - ``dca_top`` (release 1.1)
     - ``SIGNOFF PASS dca_top: 30 passed`` with ``--release``, record 17 of 17, 4,063 s
     - setup +61.0 ps, hold +0.2 ps at FF, 257.25 mW; final DEF byte for byte r27's and r29's
   * - ``dca_top_eco`` (release 1.2)
     - ``SIGNOFF PASS dca_top_eco: 32 passed`` with ``--release``, record 17 of 17, frozen 8 of 8,
       goals 7 of 7, faults 1 of 1, 5,304 s
     - setup +61.0 ps at SS, hold +14.5 ps at SS and +5.0 ps at FF (both modes), IR 1.432% (VDD)
       and 1.331% (VSS), 257.25 mW, mutants 29 of 30 and 18 of 20, coverage 99.3% and 98.4%, read
       hit 9 cycles, 51.2 GB/s

Excerpts of the three runs, written by ``scripts/signoff_excerpt.py`` from each run's output and
``report.json``: `dca_bank <signoff/dca_bank.txt>`_, `dca_top <signoff/dca_top.txt>`_,
`dca_top_eco <signoff/dca_top_eco.txt>`_. The ECO'd final DEF is byte for byte the one of runs
r28 (kept layout) and r29.

Frozen figures and goals
------------------------

The ``[frozen]`` table, with 1.1's final DEF as its start, found 0 changes in ports, pins, pin
order, outline, clock tree, placement and the M8 and M9 layers. Its figures: 56 cells added (6 for
the counter, 50 BUFx2 for hold), 0 removed, 0 resized, 0 moved, 151 nets rerouted. The goals hold
at most 60 cells added and none moved, resized or removed; the rerouted nets are recorded with no
bound.

``scripts/def_net_changes.py`` on the sign-off's copies of the start and final DEF counts 150 nets
that differ:

- 56 new nets: the six gates' outputs and the 50 hold buffers' outputs;
- 55 nets with other pins: the five nets whose loads moved to the ECO's gates (``ev_write_q``,
  ``wb0_normal``, ``wb1_normal`` and ``wb_count[0]`` ``QN`` and the BUFx6f copy of ``wb_head``) and
  the 50 nets that now end on a hold buffer;
- 39 nets whose pins are unchanged and whose wires differ: the incremental detailed route moved
  them to free tracks for the new wires. One is a clock leaf net, ``clknet_leaf_1_clk``; its
  sinks and buffer are unchanged (the frozen clock tree), and the sign-off's clock and skew checks
  and the own clock check passed on it.

The sign-off counts one net more than the script; that net was not traced.

Timing before and after
-----------------------

Sign-off at SS and FF in ``func`` (``shift`` gives the same hold figures), 1.1's top and the
ECO'd top of this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path or figure
     - Release 1.1 (``dca_top``)
     - Release 1.2 (``dca_top_eco``)
   * - worst setup at SS
     - +61.0 ps (``u_bank2/rsp_status[1]`` to ``u_replay.beats[7][8]``)
     - +61.0 ps (the same path)
   * - worst hold at SS
     - +5.7 ps (``cxl_h2d_data_data[495]`` to ``u_cxl.hdata_data[495]``)
     - +14.5 ps (``cxl_h2d_data_data[257]`` to ``u_cxl.hdata_data[257]``)
   * - worst hold at FF
     - +0.2 ps (``u_axi.rq_data1[449]`` ``QN`` to ``u_axi.rq_data0[444]`` ``SI``)
     - +5.0 ps (``u_axi.rq_data1[50]`` ``QN`` to ``u_axi.rq_data2[50]`` ``SI``)
   * - setup into ``write_count[31]`` at SS
     - +339.1 ps from ``ev_write_q``
     - +126.2 ps from ``wb_head`` through the tail gates and the AO221
   * - hold into ``write_count[*]`` at FF
     - +37.4 ps
     - +37.4 ps
   * - worst setup from ``wb_head`` at SS
     - +98.9 ps (to ``u_prt.e_state[1][0]``)
     - +98.0 ps (the same path)
   * - hold at FF from ``ev_write_q``, ``wb0_normal``, ``wb1_normal``, ``wb_head``, ``wb_count[0]``
     - +30.5, +18.7, +14.3, +20.3, +16.3 ps
     - +29.1, +23.7, +18.2, +20.3, +19.2 ps

The scan step ``u_axi.rq_data1[449]`` ``QN`` to ``u_axi.rq_data0[444]`` ``SI`` at FF (the review
of 1.1, item on the top's hold), in the flow and in the sign-off:

.. list-table::
   :header-rows: 1

   * - Timer and extraction
     - Before the ECO
     - After the ECO
   * - the router's own extraction (the flow's report)
     - +5.7 ps
     - +20.6 ps (run r28's build, same layout)
   * - the open tool's extraction of the DEF (the ECO's hold stage)
     - +0.3 ps
     - +15.9 ps (run r28's build, same layout)
   * - the sign-off
     - +0.2 ps (runs r27 and r30, ``dca_top``)
     - +15.8 ps (run r30, ``dca_top_eco``)

The plan's section Release 1.2 ECO gives the cause of the gap between the router's extraction and
the sign-off's, and why the ECO's hold stage judges on the open tool's extraction, which this run
shows within 0.1 ps of the sign-off on that path.

Own checks
----------

On release 1.1's layouts (the steps of ``31b8335``; flat timing and skew again at ``b4c0292``):
vt-all (SLVT 2.4% of 119,534 cells), cells-all, no-256x128, channels-all, flat-timing (setup
+44.2 ps at SS, hold +3.9 ps at FF), clock-skew (571.6 ps and 79.9 ps at SS), four-state, and the
scan shift simulation of both levels: all passed.

On the ECO'd top: eco-gds, eco-views, eco-lef-check (the abstract equals 1.1's: 2,547 pins,
400.248 by 285.66 um), eco-rtl-equiv (each RTL equals its own gate mapping on 4,797 compare
points; between 1.1's and the patched RTL, 33,308 compare points, 32 different, all bits of
``WRITE_COUNT``'s next state, none undecided),
eco-scan-sim (11 chains flushed, the cut chain failed as it must), eco-vt-all (SLVT 2.4% of
119,590 cells), eco-cells-all (119,590 against the planned 122,224), eco-no-256x128,
eco-channels-all, eco-four-state (on the patched RTL) and eco-clock-skew (574.5 ps and 74.5 ps at
SS, 361.5 ps and 45.9 ps at FF): all passed.

``eco-flat-timing`` failed in the first pass: hold at FF -2.2 ps in both modes, at the output
port ``cxl_d2h_req_cqid[2]``, which the ECO does not touch. The top's sign-off reads +47.8 ps on
that port. The flat session chose the reference of the top's port budgets by the constraints'
mean-arrival call over every register it saw, the partitions' 15,000 included, and took a
partition register whose clock arrives at 341.4 ps at FF, where the top's own registers average
313.0 ps. The top's sign-off and its hand-off constraints take the reference among the top's
registers. On the same parasitics, release 1.1's top gave -2.3 ps flat; 1.1's own flat check had
passed only because it reads the top's views' parasitics, on which the mean of all registers lies
earlier. Commit ``7c3a061`` makes the flat session pick the reference as the sign-off does, among
the top's registers alone, and print it. Run again:

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Top parasitics
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Reference of ``clk`` at FF
   * - release 1.1, before the fix (first pass)
     - the top's views
     - +44.2 ps
     - +15.8 ps
     - +3.9 ps
     - over all registers
   * - release 1.1, after
     - the top's views
     - +44.2 ps
     - +10.3 ps
     - +3.9 ps
     - ``mw_data[312]``, 306.4 ps (mean 306.4 ps)
   * - release 1.2, before the fix (first pass)
     - the sign-off's
     - +40.1 ps
     - +20.0 ps
     - -2.2 ps (failed)
     - ``u_bank1/...lane_data[58]``, 341.4 ps
   * - release 1.2, after
     - the sign-off's
     - +44.2 ps
     - +13.3 ps
     - +5.0 ps
     - ``u_replay.line[8][16]``, 313.0 ps (mean 313.0 ps)

Read in the same build with the sign-off's parasitics of release 1.1's top (a probe outside the
release steps, at ``b4c0292``), flat timing of 1.1 gives setup +44.2 ps at SS and hold +4.9 ps at
SS and +0.3 ps at FF, with ``clk``'s reference at 313.0 ps at FF: the top's +0.2 ps scan step
seen flat.

The hand-off constraints of the ECO'd top name a mean of 306.4 ps at FF on the views' parasitics,
as the flat session of 1.1 now does. The two flat checks read different parasitics of the top:
1.1's the views' (the flow's extraction), the ECO's the sign-off's; the sign-off's give the top's
clock some 7 ps more at FF.

Hand-off
--------

``make handoff``: both manifests 17 of 17; the top handed off is the ECO'd one (its GDS equals
the ECO's final GDS); the stand-alone constraints matched the project's on 2,545 ports of the top
and 1,154 of the partition to 0.000 ps in both modes at SS, TT and FF (the top's hold at FF
+4.4 ps in ``func`` on the views' parasitics), and the copy with one port delay moved by 2 ps
failed, as it must.

Patched bench on 1.1's RTL
--------------------------

After the release steps, in the same clone at ``b4c0292``, ``make eco-bench-unpatched`` ran the
patched bench on release 1.1's RTL: ``SIGNOFF FAIL dca_top_eco_unpatched``, bench 15 of 16, with
``write_count_strobes`` reading ``0000000c`` where ``00000005`` is expected, so the target passed
(the patched bench fails on the unpatched RTL, as it must). It took 12 minutes.
