======================
Glenbrook-DCA releases
======================

Release 1.4
===========

Release 1.4 is commit ``6411be0``; ``v1.4`` is to be made on that commit where releases are
published. It repairs five rules of the interface specification that release 1.3 broke, each with
a test that fails on the RTL before it, and times ``scan_en`` in the shift mode's sign-off at both
levels:

- a write entry whose byte mask several beats fill closes once the mask is full, with any
  ``close_timer``;
- H2D data is judged by its arrival against the GO-Err of its request, so that a freed entry never
  takes the old request's data and ``ERRLOG`` logs exactly the data that came after the GO-Err;
- the AR port takes a read only when it can issue within the read-hit bound;
- after a GO-Err only the bursts with a beat in the refused entry get SLVERR;
- ``ERRLOG`` keeps the first unexpected message by the order of the handshakes.

The top is laid out again from the repaired RTL. Its route ends with a hold pass on the open tool's
extraction in both modes, and the spare stage runs on both levels' routed databases. The partition
is built from the same RTL by the same flow as in 1.3. Release 1.2's change to ``WRITE_COUNT``
stands in ``rtl/``, ``model/`` and ``tb/``, and its ECO patches and scripts, no longer in the build,
run at commit ``ec393f3``. Its release run, r34, is described in its record.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Main figures
   * - ``dca_bank_spare``
     - SIGNOFF PASS with ``--release``, 30 checks passed, record 14 of 14 within 2%, frozen 8 of 8,
       goals 4 of 4
     - setup +5.0 ps at SS, hold +6.8 ps at SS and +5.7 ps at FF in ``func``, +5.3 ps at FF in
       ``shift`` (from ``scan_en``), setup from ``scan_en`` +4.48 ns, IR 0.185%, 46.92 mW; 184 cells
       added (8 clusters), none moved, resized or removed, 55 nets rerouted
   * - ``dca_top_spare``
     - SIGNOFF PASS with ``--release``, 31 checks passed, record 17 of 17 within 2%, frozen 10 of
       10, goals 7 of 7, levels 1 of 1
     - setup +56.6 ps at SS, hold +23.6 ps at SS and +5.1 ps at FF (both modes), setup from
       ``scan_en`` +3.77 ns at SS, IR 1.432% (VDD) and 1.330% (VSS), mutants 26 of 30 and 17 of 20,
       coverage 98.7% and 97.5%, read hit 9 cycles, 51.2 GB/s, 257.71 mW; 667 cells added (29
       clusters), none moved, resized or removed, 443 nets rerouted

The project's own scripts passed on the 1.4 layouts in the same run: both abstracts equal release
1.1's, the supply wiring of both levels is unchanged by the spare stage, the floorplan and scan
check names the spare flops and fails on a copy with one functional flop off its chain, the scan
shift simulation flushes every chain of both levels and fails with one cut, SLVT is 2.7% over all
levels, placed cells are 120,598 functional and 1,403 spare and tie, no 256x128, channels and
aspect, flat timing on the sign-off's parasitics of both levels (setup +52.5 ps at SS, hold +5.2 ps
at FF, ``scan_en`` to 27,140 pins in 147.7 to 1,231.4 ps at SS), clock insertion and skew (579.9 ps
and 73.6 ps at SS) and the four-state reset check. Of the top's 443 rerouted nets,
``scripts/def_net_changes.py`` traces 442; the partition's 55 are all traced.

Against 1.3
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run r32)
     - Release 1.4 (run r34)
   * - Placed cells, all levels
     - 120,996: 119,593 functional and 1,403 spare and tie
     - 122,001: 120,598 functional and 1,403 spare and tie
   * - Synthesized top cells
     - 51,514
     - 52,304
   * - Setup at SS, partition and top
     - +5.0 ps, +60.5 ps
     - +5.0 ps, +56.6 ps
   * - Hold at FF, partition and top
     - +5.7 ps, +5.0 ps
     - +5.3 ps (``shift``, from ``scan_en``), +5.1 ps
   * - Flat setup and hold
     - +52.5 ps, +5.0 ps
     - +52.5 ps, +5.2 ps (sign-off's parasitics of both levels)
   * - Insertion and skew at SS
     - 573.4 ps, 66.9 ps
     - 579.9 ps, 73.6 ps
   * - Power at TT, workload run
     - 257.25 mW
     - 257.71 mW
   * - IR drop, top VDD
     - 1.432%
     - 1.432%
   * - Read hit, hit throughput
     - 9 cycles, 51.2 GB/s
     - 9 cycles, 51.2 GB/s

What changed for integration: the top's GDS, netlist, Liberty, SPEF, stand-alone constraints and
spare-cell map, and the behaviour at the ports that the repairs give (the integration notes,
section Release 1.4). What did not: the LEF abstracts, ports, pins, outline, clocks, resets, power
grid, and the partition's layout and views.

What is delivered: the hand-off folders ``build/handoff/dca_bank/`` and ``build/handoff/dca_top/``
of ``make handoff``, rebuilt from commit ``6411be0``.

What stays open in 1.4
----------------------

Nothing stands in the project's pending list. What the figures rest on:

- The top's hold at FF is +5.1 ps and the partition's +5.3 ps (from ``scan_en`` in
  ``shift``); the top's drop on ``VDD`` is 1.432% of its 1.5% share.
- The placed total has 120,598 functional cells, 598 over release 1.1's goal of 120,000, by the
  repairs' logic and the top's hold pass. The band is judged at 25% in place of 24% to fit the
  repaired RTL into the outline set at RTL freeze.
- A write entry that several beats fill closes later than one a full beat fills, and beats of its
  line merge into it until then, as the interface specification states (section Requests sent for
  NIC requests). The margin that keeps a freed entry from old RdOwn data is one cycle, with no
  assertion of its own. An entry taken in the first cycle after a write of ``CONTROL`` gets the old
  ``close_timer``'s deadline.
- The SRAM timing views are typical only and derated by 10%. The sign-off DRC ran on sampled
  windows. The kit has no LVS deck.
- The record rows of both configurations were written by runs of their own (r33) before the
  release run.

Release 1.3
===========

Release 1.3 is commit ``57745de``; ``v1.3`` is to be made on that commit where releases are
published. It puts spare-cell clusters into the base layers of both levels, on the released routed
databases (the partition of 1.1 and the ECO'd top of 1.2), so that a fix found after the base
layers are made can be a metal-only change (the plan's section Spare cells). Its function is
release 1.2's: ``rtl/``, ``model/`` and ``tb/`` are unchanged, the patches in ``eco/`` are 1.2's,
and make still rebuilds the layouts of 1.1 and 1.2, on which the spare stage runs as a scripted
stage. Its release run, r32, is described in its record: a clean clone of ``59a6aee`` with an
empty build folder built every layout, its sign-offs were refused with ``--record`` beside
``--release``, and the clone, advanced to ``57745de`` (the record rows of the new configurations,
written by runs of their own, the spare-cell map's clock columns and documents), ran
``make signoff`` with the release bars, then ``make handoff``.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Main figures
   * - ``dca_bank_spare``
     - SIGNOFF PASS with ``--release``, 30 checks passed, record 14 of 14 within 2%, frozen 8 of 8,
       goals 4 of 4
     - setup +5.0 ps at SS, hold +6.8 ps at SS and +5.7 ps at FF, IR 0.185%, 46.92 mW; 184 cells
       added (8 clusters), none moved, resized or removed, 55 nets rerouted
   * - ``dca_top_spare``
     - SIGNOFF PASS with ``--release``, 31 checks passed, record 17 of 17 within 2%, frozen 10 of
       10, goals 7 of 7, levels 1 of 1
     - setup +60.5 ps at SS, hold +14.3 ps at SS and +5.0 ps at FF (both modes), IR 1.432% (VDD)
       and 1.331% (VSS), mutants 29 of 30 and 18 of 20, coverage 99.3% and 98.4% on the patched
       RTL and bench, read hit 9 cycles, 51.2 GB/s, 257.25 mW; 670 cells added (29 clusters and 3
       hold cells), none moved, resized or removed, 481 nets rerouted

The project's own scripts passed on the 1.3 layouts in the same run: both abstracts equal release
1.1's, the supply wiring of both levels is unchanged, the floorplan and scan check names the 16 and
58 spare flops and fails on a copy with one functional flop off its chain, the scan shift
simulation flushes every chain of both levels, SLVT is 2.3% over all levels, placed cells are
119,593 functional and 1,403 spare and tie, no 256x128, channels and aspect, flat timing on the
sign-off's parasitics of both levels (setup +52.5 ps at SS, hold +5.0 ps at FF), clock insertion
and skew (573.4 ps and 66.9 ps at SS) and the four-state reset check on the patched RTL. Every
rerouted net that the sign-off counts is traced by ``scripts/def_net_changes.py``. ``rtl/`` is
unchanged since the RTL freeze and ``tb/`` equals the locked testbench.

Against 1.2
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run r30)
     - Release 1.3 (run r32)
   * - Spare cells
     - none
     - 8 clusters a partition and 29 at the top, of 20 spare cells and 3 tie cells each
   * - Placed cells, all levels
     - 119,590
     - 120,996: 119,593 functional (3 hold cells added at the top) and 1,403 spare and tie
   * - Setup at SS, partition and top
     - +5.7 ps, +61.0 ps
     - +5.0 ps, +60.5 ps
   * - Hold at FF, partition and top
     - +5.7 ps, +5.0 ps
     - +5.7 ps, +5.0 ps
   * - Flat setup and hold
     - +44.2 ps, +5.0 ps (sign-off's parasitics of the top, views' of the partition)
     - +52.5 ps, +5.0 ps (sign-off's parasitics of both levels)
   * - Insertion and skew at SS, the views' parasitics
     - 572.2 ps, 80.5 ps (run r31)
     - 571.2 ps, 79.4 ps (run r31)
   * - Power at TT, workload run
     - 257.25 mW
     - 257.25 mW
   * - IR drop, top VDD
     - 1.432%
     - 1.432%

What changed for integration: the GDS, netlist, Liberty, SPEF and stand-alone constraints of both
levels, and a spare-cell map for each. What did not: the LEF abstracts, ports, pins, clocks, scan
chains and their order, and the power grid (the integration notes, section Release 1.3).

What is delivered: the hand-off folders ``build/handoff/dca_bank/`` and ``build/handoff/dca_top/``
of ``make handoff``, rebuilt from commit ``57745de``, where ``make handoff RELEASE=1.2`` and
``RELEASE=1.1`` hand off the earlier releases.

What stays open in 1.3
----------------------

Nothing stands in the project's pending list. What the figures rest on:

- The top's hold at FF is +5.0 ps, on scan steps between AXI request registers that ``func``
  times too, and its drop on ``VDD`` is 1.432% of its 1.5% share.
- The SRAM timing views are typical only and derated by 10%.
- The sign-off DRC ran on sampled windows (42 of the partition's 209, 238 of the top's 1,189). The
  kit has no LVS deck.
- The placed total has 119,593 functional cells, 6.8% above the requirements' estimate of about
  112,000, and 1,403 spare and tie cells.
- The partition's frozen table keeps no layer, since no layer there carries power alone; its
  supply wiring is compared by the project's own check. The spare flops' clocks are tied, and a fix
  that uses one pays a leaf branch of up to 41 um in the partition's lower row.
- The router moved the wires of two clock leaf nets at the top, with their pins unchanged. Of
  release 1.2's 151 rerouted nets, one is still not traced.
- The review of the spare cells came after the partition's first trial insertions. The record
  rows of the two new configurations were written by runs of their own before the release run,
  since a release run writes none.

Release 1.2
===========

Release 1.2 is commit ``b4c0292``; the repository holds no tag, and ``v1.2`` is to be made on that
commit where releases are published. It narrows ``WRITE_COUNT`` to the W beats of well-formed
bursts that carry at least one strobe, as an ECO on release 1.1's routed top (the plan's section
Release 1.2 ECO). The RTL, model and bench changes are patches in ``eco/``; ``rtl/`` and ``tb/``
are those of 1.1, and make still rebuilds 1.1's databases, on which the ECO runs as a scripted
stage. Its release run, r30, was ``make signoff`` from a clean clone with an empty build folder
and the release bars (``signoff run --release`` on each configuration), then ``make handoff``. The
clone was of ``31b8335``; there the flat timing check failed on the ECO'd top at an output port
(-2.2 ps at FF), because it took the reference of the top's port budgets among the partitions'
registers too. Commit ``7c3a061`` makes it take the reference as the top's sign-off does, and the
clone, advanced to ``b4c0292`` (only that check and the README change), ran the four steps that
read it again. Run r30 gives both passes.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Main figures
   * - ``dca_bank``
     - SIGNOFF PASS with ``--release``, 28 checks passed, record 14 of 14 within 2%
     - as in 1.1: setup +5.7 ps at SS (+61.7 ps from no scan port), hold +7.4 ps at SS and +5.7 ps
       at FF, IR 0.185%, 13,634 cells
   * - ``dca_top`` (release 1.1)
     - SIGNOFF PASS with ``--release``, 30 checks passed, record 17 of 17 within 2%
     - as in 1.1: setup +61.0 ps, hold +0.2 ps at FF; its layout is r27's byte for byte
   * - ``dca_top_eco`` (release 1.2)
     - SIGNOFF PASS with ``--release``, 32 checks passed, record 17 of 17 within 2%, frozen 8 of 8,
       goals 7 of 7
     - setup +61.0 ps at SS, hold +14.5 ps at SS and +5.0 ps at FF, IR 1.432% (VDD) and 1.331%
       (VSS), mutants 29 of 30 and 18 of 20, coverage 99.3% and 98.4% on the patched RTL and bench,
       read hit 9 cycles, 51.2 GB/s, 257.25 mW; 56 cells added, none moved, resized or removed, 151
       nets rerouted

The project's own scripts passed on both tops in the same run: scan shift simulation, SLVT (2.4%
over all levels), placed cells (119,590 against the derived 122,224), no 256x128, channels and
aspect, flat timing (the ECO'd top: setup +44.2 ps at SS, hold +5.0 ps at FF on the sign-off's
parasitics), clock insertion and skew (574.5 ps and 74.5 ps at SS) and the four-state reset check
on the patched RTL. The ECO'd abstract equals 1.1's line for line, and the equivalence of 1.1's
and the patched RTL differs only in the 32 bits of ``WRITE_COUNT``'s next state. The patched bench
checks the new count on mixed, all-low, malformed and disabled bursts and on a clearing write,
and fails on 1.1's RTL. ``tb/`` equals the locked testbench (the sign-off's lock check).

Against 1.1
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r27)
     - Release 1.2 (run r30)
   * - ``WRITE_COUNT``
     - every W beat of a well-formed burst
     - only beats with at least one strobe
   * - Placed cells, all levels
     - 119,534
     - 119,590 (56 added at the top)
   * - Setup at SS, top
     - +61.0 ps
     - +61.0 ps
   * - Hold at SS and FF, top
     - +5.7 ps, +0.2 ps
     - +14.5 ps, +5.0 ps
   * - Flat setup and hold
     - +44.2 ps, +3.9 ps (the views' parasitics)
     - +44.2 ps, +5.0 ps (the sign-off's parasitics)
   * - Insertion and skew at SS
     - 571.6 ps, 79.9 ps
     - 574.5 ps, 74.5 ps (the sign-off's parasitics)
   * - Power at TT, workload run
     - 257.25 mW
     - 257.25 mW
   * - IR drop, top VDD
     - 1.432%
     - 1.432%

What changed for integration: the top's GDS, netlist, Liberty, SPEF and stand-alone constraints.
What did not: the LEF abstract, ports, pins, clocks, scan chains and their order, power grid and
the partition with all its views (the integration notes, section Release 1.2).

What is delivered: the hand-off folders ``build/handoff/dca_bank/`` and ``build/handoff/dca_top/``
of ``make handoff``, rebuilt from commit ``b4c0292``; the top is the ECO'd one.
``make handoff RELEASE=1.1`` hands off 1.1's top from the same tree.

What stays open in 1.2
----------------------

Nothing stands in the project's pending list. What the figures rest on:

- The top's hold at FF is +5.0 ps, on scan steps between AXI request registers that ``func``
  times too, and its drop on ``VDD`` is 1.432% of its 1.5% share.
- The SRAM timing views are typical only and derated by 10%.
- The sign-off DRC ran on sampled windows (42 of the partition's 209, 238 of the top's 1,189). The
  kit has no LVS deck.
- The placed total of 119,590 cells is 6.8% above the requirements' estimate of about 112,000.
- Of the 151 rerouted nets, 150 are explained by a comparison of the two DEFs (56 new, 55 with
  other pins, 39 moved by the router, one of them a clock leaf net); one was not traced.
- The review of the ECO was made after its first trial layouts. The patched bench's clearing-write
  case assumes that reads and writes of the register ring take the same access step.

Release 1.1
===========

Release 1.1 is commit ``8e12b50``; the repository holds no tag, and ``v1.1`` is to be made on that
commit where releases are published. It keeps every target of 1.0 and removes most of its hold and
fanout buffers. Its release run, r27, was ``make signoff`` from a clean clone of that commit with an
empty build folder and the release bars (``signoff run --release`` on each level), then
``make handoff``. Its layouts are byte for byte those of run r26, which recorded the figures that
``--release`` holds them to.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Main figures
   * - ``dca_bank``
     - SIGNOFF PASS with ``--release``, 28 checks passed, record 14 of 14 within 2%
     - setup +5.7 ps at SS (+61.7 ps from no scan port), hold +7.4 ps at SS and +5.7 ps at FF,
       IR 0.185%, mutants 27 of 30 and 19 of 20 in control logic, coverage 100% of lines and
       branches, 13,634 cells
   * - ``dca_top``
     - SIGNOFF PASS with ``--release``, 30 checks passed, record 17 of 17 within 2%
     - setup +61.0 ps at SS, hold +5.7 ps at SS and +0.2 ps at FF, IR 1.432% (VDD) and 1.331%
       (VSS), mutants 29 of 30 and 18 of 20, coverage 99.3% and 98.4%, read hit 9 cycles,
       51.2 GB/s, 64,998 cells

The project's own scripts passed in the same run: scan shift simulation of both levels, SLVT
(2.4% over all levels), placed cells (119,534 against the derived 122,224), no 256x128, channels
and aspect, flat timing (setup +44.2 ps at SS, hold +3.9 ps at FF), clock insertion and skew
(571.6 ps and 79.9 ps at SS, the SRAM offsets included) and the four-state reset check. The
hand-off views of both levels were written by ``make handoff`` and passed their checks. The RTL and
``tb/`` are those of 1.0; ``tb/`` equals the locked testbench (the sign-off's lock check).

Against 1.0
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run r24)
     - Release 1.1 (run r27)
   * - Placed cells, all levels
     - 139,276
     - 119,534 (target at most 120,000: met)
   * - Hold cells, all levels
     - 21,820
     - 2,605 (88% fewer; target at least 75%: met)
   * - Power at TT, workload run
     - 257.95 mW
     - 257.25 mW (target not above 258 mW: met)
   * - Setup at SS, partition and top
     - +37.2 ps, +54.7 ps
     - +5.7 ps (+61.7 ps from no scan port), +61.0 ps
   * - Hold at FF, partition and top
     - +1.4 ps, +6.1 ps
     - +5.7 ps, +0.2 ps
   * - Flat setup and hold
     - +34.2 ps, +7.5 ps
     - +44.2 ps, +3.9 ps
   * - Insertion and skew at SS
     - 562.2 ps, 60.4 ps
     - 571.6 ps, 79.9 ps (SRAM offsets included)
   * - IR drop, top VDD
     - 1.433%
     - 1.432%
   * - Global route overflow of the top
     - 1,429 tracks (750 on M6)
     - 812 tracks (469 on M6)

Run r27 gives the counts by class and the power by group before and after.

What changed: the SRAMs are clocked ahead of the registers within the skew cap, the scan chains
are ordered along the clock tree once it is built, the partition's request inputs carry a 30 ps
early budget that the top's hold checks enforce, the flow no longer repairs hold from ``scan_en``,
hold repair pads only the ends under a 5 ps margin and may use the RVT delay cells, the route
repair's buffering step for setup is undone where it gains nothing, and the trunk is balanced to
the partitions' insertion in place. The RTL and the testbench are unchanged. Runs r25 and r26 give
the causes; run r27 the release figures.

What is delivered is what 1.0 delivers (see below), rebuilt from commit ``8e12b50``: the hand-off
folders ``build/handoff/dca_bank/`` and ``build/handoff/dca_top/`` of ``make handoff``.

What stays open in 1.1
----------------------

Nothing stands in the project's pending list. What the figures rest on:

- The top's hold at FF is +0.2 ps, on a scan step between two AXI request registers (``QN`` to
  ``SI``) that ``func`` times too; the thinnest margin of the release.
- The skew figure counts the planned SRAM offsets (35 ps in the partition, 20 ps at the top).
- The SRAM timing views are typical only and derated by 10%, so every timing and power figure
  through an SRAM is an estimate.
- The sign-off DRC ran on sampled windows, 42 of the partition's 209 and 238 of the top's 1,189.
  The kit has no LVS deck.
- The placed total of 119,534 cells is 6.7% above the requirements' estimate of about 112,000. The
  top's 10,982 fanout and repeater buffers follow from the distances between the AXI and CXL data
  ports and their registers in the band; one trial that held the netlist during timing-driven
  placement moved the same buffers into the repair after it and left a route short (run r26).

Release 1.0
===========

Release 1.0 is commit ``fe848e2``; the repository holds no tag, and ``v1.0`` is to be made on that
commit where releases are published. A fresh clone checked out at ``fe848e2`` rebuilds it with the
same ``make signoff`` command. Its release run, r24, was ``make signoff``
from a clean checkout of that commit with an empty build folder and the release bars
(``signoff run --release`` on each level), then ``make handoff``. The run's record in ``runs/``
gives every step's result, figures and wall time.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Main figures
   * - ``dca_bank``
     - SIGNOFF PASS with ``--release``, 28 checks passed, record within 2%
     - setup +37.2 ps at SS, hold +1.4 ps at FF, IR 0.185%, mutants 27 of 30 and 19 of 20 in
       control logic, coverage 100% of lines and branches, 17,240 cells
   * - ``dca_top``
     - SIGNOFF PASS with ``--release``, 30 checks passed, record within 2%
     - setup +54.7 ps at SS, hold +6.1 ps at FF, IR 1.433% (VDD) and 1.332% (VSS), mutants 29 of
       30 and 18 of 20, coverage 99.3% and 98.4%, read hit 9 cycles, 51.2 GB/s, 70,316 cells

The project's own scripts passed in the same run: scan shift simulation of both levels, SLVT
(3.2% over all levels), placed cells (139,276 against the derived 143,152), no 256x128, channels
and aspect (1.401 to 1, 114,335 um2, 10.818 um plain channels), flat timing (setup +34.2 ps at SS,
hold +7.5 ps at FF), clock insertion and skew (562.2 ps and 60.4 ps at SS) and the four-state
reset check. ``make signoff`` took 84 minutes of wall time.

What is delivered
-----------------

- The RTL of ``dca_top`` and ``dca_bank``, one module per file, with the SRAM, clock-gate and
  synchronizer wrappers and the project's own SRAM models, the reference model and the two
  Murphi models.
- The testbench of the top and the partition's own bench, with the workload run that measures
  the read-hit latency and the hit throughput.
- The constraints of both levels in ``func`` and ``shift``, and the flow: synthesis, scan,
  floorplan, power grid, placement, clock tree, routing, the route repair stage and the views.
- The sign-off configuration of both levels in ``signoff/``, with the locked limits.
- The hand-off views of both levels from ``make handoff``, one folder a level under
  ``build/handoff/``: GDS, routed netlist with scan, LEF abstract, Liberty and SPEF at SS, TT and
  FF (each corner written in a session of its own), stand-alone constraints for each mode and
  corner, the platform script that removes fakeram_256x128 with its check, and a SHA-256 manifest.
- The plan, the interface specification, the integration notes and the design review in
  ``doc/``, and the run records in ``runs/``.

What stays open
---------------

Nothing stands in the project's pending list. What the figures rest on:

- The SRAM timing views are typical only and derated by 10%, so every timing and power figure
  through an SRAM is an estimate.
- The sign-off DRC ran on sampled windows, 42 of the partition's 209 and 238 of the top's 1,189.
  The kit has no LVS deck: metal and vias are traced to the cells' pins.
- Thin margins: the partition's hold at FF is +1.4 ps alone (+7.5 ps flat over both levels), and
  the top's drop on VDD is 1.433% of its 1.5% share.
- The placed total of 139,276 cells is 24% above the requirements' estimate of about 112,000,
  and 2.7% under the plan's derivation from the synthesized cells, repeaters, clock buffers and
  hold buffers.
- The mutants that no test reaches are listed with their reasons in the plan, section
  Verification.
