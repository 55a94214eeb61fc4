Run r31: spare cells of release 1.3, first passes
=================================================

Commits ``d549e00`` to ``59a6aee``, in one build folder made from empty with
``FLOW_THREADS=4 TOP_THREADS=4``. The rebuilt layouts of release 1.1 (partition and top) and
release 1.2 (the ECO'd top) came out byte for byte as those of run r30 (final DEF compared with
``cmp``), so the spare stage started from the released databases.

Partition
---------

The first insertion used 45 um tiles (8 clusters, every logic cell within 28.6 um of an anchor).
Its sign-off stopped in every check that reads the netlist: each tie cell and its net had the same
name (``spare_c0_1_tie0``), which Verilog does not allow, and the parasitics check found the 24 tie
nets without parasitics::

    ERROR rtl   yosys exited with 1: final.v:50298: ERROR: Cannot add cell `\spare_c0_1_tie0' because
                a signal with the same name was already created
    FAIL  parasitics  fail SS: 24 of 14880 loaded nets have no or partial parasitics (unrouted or open?)

The tie nets are now named ``spare_cX_Y_lowN``. The grid went to 40 um tiles at both levels (see the
top below), and the review of the plan (the design review's section on the spare cells) replaced
each cluster's BUFx2 by a second BUFx4f. With those, the sign-off of ``dca_bank_spare`` passed 29
checks and failed one: ``frozen`` on layer M5, where the router had moved a via of a signal net
(``_05337_``, VIA45 new at 54.828 88.524) to make way for a tie net. A probe with M1 to M5 all kept
showed the router's moves on every layer::

    fail layer/M1: 3 changes    fail layer/M2: 30 changes    fail layer/M3: 30 changes
    fail layer/M4: 21 changes   fail layer/M5: 1 changes

No layer of the partition carries power alone, since its rails and straps share M1, M2 and M5 with
signal wires. The partition's frozen table keeps no layer, and ``make bank-spare-grid-check``
compares the supply nets' special wiring, which is unchanged. The next run passed every check but
``record``, which has no row for a new configuration (``runs/signoff.csv has no row for
dca_bank_spare: run once with --record``); a run of its own with ``--record`` wrote the rows
(run r32 says why), and the whole run after them passed 30 checks with record 14 of 14. The
figures of these runs:

- frozen 8 of 8 (16 flops under the spare exception in ``clock_tree`` and ``logic``), goals 4 of 4:
  184 cells added, none moved, resized or removed, 55 nets rerouted;
- setup +5.0 ps at SS, hold +5.7 ps at FF, as in release 1.1; 46.92 mW; equivalence and the RTL
  comparison proved with the spare flops in the netlist;
- ``scripts/def_net_changes.py`` on the start and final DEF: 24 new nets (the tie nets) and 31 nets
  whose wires alone moved, 55 in all, which is the sign-off's count.

The stage's own timing check, on the open tool's extraction, changed nothing beyond 1 ps. Its two
ends under 5 ps are the start's, on data-macro write inputs (``wd_in[63]`` of lane 3 at -2.4 ps
before and -1.6 ps after, ``wd_in[62]`` of lane 5 at 4.7 ps). The sign-off reads the partition's
hold at +5.7 ps; the flow's session gives the data macros their typical view at the fast corner
without the sign-off's derate, so it reads those pins low, and the stage judges them only against
their start.

The stage's placement check was run once on a region of 1 um in place of 8 um (a scratch flow
variant of the partition) and failed as it must, naming each cell and its cluster::

    [ERROR FLW-0083] spare: 150 cells outside their cluster's region of 1 um: {spare_c1_1_tie0 at
    50.868 52.92 (cluster spare_c1_1)} ...

Its check for start cells that moved, changed or went has not been seen to fail; the sign-off's
frozen placement check and the goals on cells moved, resized and removed judge the same.

Top
---

A survey with 45 um tiles gave 31 clusters, one of them (``spare_c0_4``) 50.6 um from its nearest
neighbour. 40 um tiles give 29 clusters with every logic cell within 26.3 um of an anchor and no
anchor more than 36.2 um from the next, and the partition then gets 8 clusters within 32.5 um.

The top's first insertion failed the stage's comparison: the router's moves put five new hold ends
under 5 ps on the open tool's extraction::

    hold fast            4.8       3.2      -1.6
    spare timing FAIL: hold end u_axi.aw_line[1][32]$_DFFE_PP_/SI 3.2 ps, under the margin, new
    spare timing FAIL: hold end u_axi.aw_line[0][4]$_DFFE_PP_/D 4.0 ps, under the margin, new
    spare timing FAIL: hold end u_valid.u_ram/wdata_in[27] 4.8 ps, under the margin, new

The stage now pads each end that it moves under the margin with one BUFx2 (``flow/spare_hold.tcl``).
With the final mix the insertion put three ends under 5 ps (4.8, 4.9 and 5.0 ps, all scan steps of
the AXI slave), which took a BUFx2 each, and the comparison passed:

.. list-table::
   :header-rows: 1

   * - Check (open tool's extraction)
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
     - +4.7 ps (``wmask_in[41]``, the start's own end)

The top's stage added 580 spare cells, 87 tie cells and 3 hold cells, moved no start cell, and
``def_net_changes.py`` counts 482 nets that differ: 90 new (87 tie nets, 3 hold nets), 3 with other
pins (the nets that now end on a hold buffer) and 389 whose wires alone moved, two of them clock
leaf nets (``clknet_leaf_1_clk``, ``clknet_leaf_7__014725_``) whose pins did not change. The supply
wiring is unchanged, and the abstract equals release 1.1's (2,547 pins, 400.248 by 285.66 um).

The sign-off of ``dca_top_spare`` in this build passed lock, placement, size, structure, grid,
design, crossings, frozen (10 of 10, M8 and M9 unchanged), equivalence, macros and LVS, and read
hold +5.0 ps at FF in ``func`` on the same scan step as release 1.2, and passed coverage and the
bench. It was stopped before its end to make room for the record runs that the release run needed,
since two runs of the top do not fit the machine's memory together.

Checks across the levels
------------------------

On this build's 1.3 layouts: SLVT 2.3% of 120,996 cells, placed cells 119,593 functional and 1,403
spare, no 256x128, utilization and channels, four-state, and the scan checks of both levels (the
floorplan and scan check names 16 and 58 spare flops and fails on a copy with one functional flop
off its chain; the scan shift simulation flushes every chain and fails with one cut). Flat timing,
insertion and skew, on the views' parasitics of both levels and on the sign-off's, against release
1.2 on its views' parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, views
     - 1.3, views
     - 1.3, sign-off's parasitics
   * - flat setup at SS
     - +44.2 ps
     - +43.9 ps
     - +52.5 ps
   * - flat hold at FF
     - +4.9 ps
     - +5.2 ps
     - +5.0 ps
   * - clk insertion and skew at SS
     - 572.2 ps, 80.5 ps
     - 571.2 ps, 79.4 ps
     - 573.4 ps, 66.9 ps
   * - clk insertion and skew at FF
     - 350.5 ps, 44.3 ps
     - 350.5 ps, 44.3 ps
     - 361.7 ps, 39.8 ps

Release 1.2's flat check of run r30 read the sign-off's parasitics of the top and the views' of the
partition: setup +44.2 ps, hold +5.0 ps. On the views' parasitics of both levels it reads +44.2 ps
and +4.9 ps (this build). The flat sessions of 1.3 list 1,811 drivers without parasitics on the views' parasitics and 1,812
on the sign-off's, against 591 for 1.2; 1,220 of the difference are the spare cells' open outputs
(580 in the top and 160 in each partition). The last one or two were not traced.
