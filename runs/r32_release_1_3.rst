Run r32: release run of 1.3
===========================

A clean clone of commit ``59a6aee`` with an empty build folder, then::

    make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10 TOP_SIGNOFF_CORES=10 \
        SIGNOFF_ARGS="--release --record"

23 of the 27 steps passed, every build step among them. Both sign-offs stopped at once, and the flat
timing and skew steps found no sign-off parasitics to read::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The two new configurations had no row in ``runs/signoff.csv``, and the command writes none in a
release run. Their rows were written by runs of their own on run r31's build, whose layouts equal
this run's byte for byte (``--record`` with the checks that give the recorded figures; the top's
power row again once the partition's whole run had passed, since the top's total adds the
partitions' power). Commit ``57745de`` holds them. The clone was advanced to it, which changes
besides only the spare-cell map's clock columns (``flow/spare_map.tcl``, read by the hand-off alone)
and documents, and ran::

    make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=12 TOP_SIGNOFF_CORES=12 SIGNOFF_ARGS=--release
    make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4

The second ``make signoff`` took 56 minutes (08:06 to 09:03), 27 steps passed and none failed; the
build steps found their results current, and the flat timing and skew steps read the two
sign-offs' parasitics. The hand-off ran beside the top's sign-off. Release 1.3 is commit
``57745de``.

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
       goals 4 of 4, 232 s
     - setup +5.0 ps at SS (``scan_in[0]``; 1.1: +5.7 ps), hold +6.8 ps at SS and +5.7 ps at FF,
       IR 0.185% and 0.183%, mutants 27 of 30 and 19 of 20, coverage 100% and 100%, 46.92 mW
   * - ``dca_top_spare``
     - ``SIGNOFF PASS dca_top_spare: 31 passed`` with ``--release``, record 17 of 17, frozen 10 of
       10, goals 7 of 7, levels 1 of 1, 3,029 s
     - setup +60.5 ps at SS (``u_bank2/rsp_status[1]`` to ``u_replay.beats[7][8]``), hold +14.3 ps
       at SS and +5.0 ps at FF in both modes, IR 1.432% and 1.331%, mutants 29 of 30 and 18 of 20,
       coverage 99.3% and 98.4%, read hit 9 cycles, 51.2 GB/s, 257.25 mW, DRC on 238 of 1,189
       windows

Excerpts, written by ``scripts/signoff_excerpt.py``: `dca_bank_spare <signoff/dca_bank_spare.txt>`_,
`dca_top_spare <signoff/dca_top_spare.txt>`_. Pictures of the two layouts with their spare and tie
cells highlighted: `partition <dca_bank_spare.png>`_, `top <dca_top_spare.png>`_.

Frozen figures and goals
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dca_bank_spare`` (start: release 1.1's partition)
     - ``dca_top_spare`` (start: release 1.2's top)
   * - kept with no change
     - ports, pins, pin order, outline, placement, clock tree, logic (16 spare flops and 184 spare
       and tie cells under the ``spare_`` exception); no layer
     - ports, pins, pin order, outline, placement, clock tree, logic (58 spare flops and 667
       spare and tie cells under the exception), M8 and M9
   * - cells added, by kind
     - 160 spare, 24 tie, 0 hold: 184 (bound 204)
     - 580 spare, 87 tie, 3 hold (BUFx2): 670 (bound 687)
   * - cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted (sign-off)
     - 55
     - 481
   * - nets that differ (``def_net_changes.py``)
     - 24 new tie nets, 31 signal nets whose wires alone moved: 55
     - 87 new tie nets, 3 new hold nets, 3 nets that now end on a hold cell, 389 nets whose
       wires alone moved (two of them clock leaf nets, ``clknet_leaf_1_clk`` and
       ``clknet_leaf_7__014725_``, whose pins did not change): 482
   * - supply nets' special wiring
     - unchanged
     - unchanged

``scripts/def_net_changes.py`` compares each net's pins and its wire segments; a net whose wires
were only written in another order (one in the top, ``net6528``) is listed apart and not counted.
Its counts equal the sign-off's at both levels, so every rerouted net is traced. The same script
on release 1.2's DEFs still counts 150 of the sign-off's 151.

Timing before and after
-----------------------

The stage's own check, on the open tool's extraction of the start's and the result's DEF, with
the same views (the top with the partition's 1.3 views):

.. list-table::
   :header-rows: 1

   * - Check
     - Partition start
     - Partition result
     - Top start
     - Top result
   * - setup at SS
     - +7.6 ps
     - +7.6 ps
     - +60.6 ps
     - +60.2 ps
   * - hold at SS
     - +5.6 ps
     - +5.6 ps
     - +11.9 ps
     - +11.9 ps
   * - hold at FF
     - -2.4 ps
     - -1.6 ps
     - +4.8 ps
     - +4.7 ps
   * - ends under 5 ps
     - two, both the start's (data-macro write inputs)
     - the same two
     - one (``u_valid.u_ram/wmask_in[41]``)
     - the same one; three ends moved under 5 ps by the router were padded

The partition's ends under 5 ps read +5.7 ps and more at the sign-off, which derates the data
macros' typical view; the flow's session gives them that view without the derate at the fast corner. The
sign-off's worst hold paths at FF in ``func``, release 1.2's (run r30) against release 1.3's:

.. list-table::
   :header-rows: 1

   * - Top, release 1.2 (r30)
     - Top, release 1.3 (r32)
   * - +5.0 ``u_axi.rq_data1[50]`` to ``u_axi.rq_data2[50]``
     - +5.0 the same
   * - +5.1 ``u_axi.rq_data2[254]`` to ``u_axi.rq_data1[244]``
     - +5.1 the same
   * - +5.4 ``mw_byte_mask[41]`` to ``mw_byte_mask[33]``
     - +5.2 ``u_axi.wb0_data[476]`` to ``u_axi.rq_data1[441]``
   * - +5.5 ``u_axi.rq_data2[448]`` to ``u_axi.rq_data1[449]``
     - +5.3 ``mw_byte_mask[41]`` to ``mw_byte_mask[33]``
   * - +5.6 ``u_xbar.fill_data[483]`` to ``u_cxl.hdata_data[411]``
     - +5.5 ``u_axi.rq_data2[448]`` to ``u_axi.rq_data1[449]``
   * - +7.4 to +8.1, ``ring_in_data`` 3, 16, 14, 7 and 11 to ``u_ring.stage_data[1]``
     - the same five

The partition's report lists five paths, +5.7 to +6.5 ps, the same in r30 and r32 (victim and
fill buffer scan steps). The flow's ten worst hold ends of each clock at FF, start and result,
are in the stage's report (``build/dca_*_spare/timing.txt``); the top's are within 0.1 ps of
their start, the AXI scan steps and the ring inputs in the same order.

Own checks
----------

All on the 1.3 layouts of this run:

- abstracts: ``bank-spare-lef-check`` and ``top-spare-lef-check``, both equal to release 1.1's line
  for line (1,156 pins, 181.332 by 106.11 um; 2,547 pins, 400.248 by 285.66 um);
- supply wiring: ``bank-spare-grid-check`` and ``top-spare-grid-check``, unchanged;
- scan: the floorplan and scan check passes on the partition (3,760 scan flops on two chains, 16
  spare flops named) and the top (11,831 on twelve chains, 58 spare flops named), and fails on a
  copy of each with one functional flop's ``SI`` taken off its net; the scan shift simulation
  flushes every chain of both levels and fails with one chain cut;
- ``spare-vt-all``: SLVT 2.3% of 120,996 cells;
- ``spare-cells-all``: 119,593 functional cells (top 65,057, partition 13,634 four times) and
  1,403 spare and tie cells (top 667, partition 184 four times), 120,996 placed, 2.2% under the
  planned 122,224;
- ``spare-no-256x128``, ``spare-channels-all`` (band at 34.0%, partition at 50.8%) and
  ``spare-four-state`` (on the patched RTL);
- ``spare-flat-timing`` on the sign-off's parasitics of both levels: setup +52.5 ps at SS, hold
  +12.6 ps at SS and +5.0 ps at FF, in both modes;
- ``spare-clock-skew``: clk insertion 573.4 ps and skew 66.9 ps at SS, 361.7 ps and 39.8 ps at FF,
  over the 26,655 clock pins of all five instances (on the views' parasitics of both levels, as
  release 1.2 was read in run r31: 571.2 ps and 79.4 ps at SS against 572.2 ps and 80.5 ps).

Hand-off
--------

``make handoff`` wrote both folders with 18 files in each manifest: GDS, netlist, LEF, Liberty and
SPEF at SS, TT and FF, the stand-alone constraints of both modes at each corner, the kit scripts
and the spare-cell map (184 cells in the partition's, 667 in the top's, with each cluster's
nearest clock leaves). The stand-alone constraints matched the project's on all 1,154 partition
ports and 2,545 top ports to 0.000 ps in both modes at SS, TT and FF, and the copy with one port
delay moved by 2 ps failed as it must. No handed-off view holds the 256x128 shape. The spare-cell
maps equal those of run r31's build.
