Run r33: release 1.4, repairs and layout from the RTL
=====================================================

Commits ``41244d0`` to ``6411be0``, in one build folder made from empty with
``FLOW_THREADS=4 TOP_THREADS=4``. Commit ``41244d0`` moves release 1.2's patches into ``rtl/``,
``model/`` and ``tb/``, so its RTL has release 1.3's function; the five repairs and their tests
follow in ``b73ef9f`` to ``3d05d21``.

Tests before the repairs
------------------------

Each repair's test runs inside one of the bench's twelve runs (the sign-off allows no more: a
thirteenth failed the design check with ``13 runs (at most 12)``), the mask case in ``ordering``,
the H2D, burst-error and ERRLOG cases in ``errors`` and the read-acceptance cases in
``second_review``, and each runs alone under its own name. ``make bench-unmended`` ran the five
alone on the RTL of ``41244d0``, and each failed there::

    FAIL  +test=mask_close +seed=12    BENCH FAIL [1747] mask_close_timer_0: no ownership request
          for line 00004002b4 within 1400 cycles of the beat that filled its mask (gap 1)
    FAIL  +test=h2d_order +seed=13     BENCH FAIL [602] own_data_then_goerr: DirtyEvict data of line
          00004004a8 is no version the NIC wrote: 41bd5ff6c4569581
    FAIL  +test=read_accept +seed=14   BENCH FAIL [1250] ra1_queue_full: read hit took 335 cycles
          from its AR handshake with 16 misses and 0 reads behind them waiting
    FAIL  +test=burst_error +seed=15   BENCH FAIL [332] burst_error_between: bresp 10 for ID 2,
          expected 00
    FAIL  +test=errlog_order +seed=16  BENCH FAIL [337] errlog_response_then_snoop: ERRLOG reads
          02000029, expected 02001e33
    PASS: 5 runs fail as they must and the other 0 pass

On the repaired RTL the sign-off's lock, design, bench, coverage and mutant checks passed
(``make bench``): twelve runs, read hit 9 cycles at most 9, 51.2 GB/s, lines 98.65% and branches
97.51%, mutants 26 of 30 and 17 of 20. The survivors are listed in the plan, section Verification;
no better test for them was made in this run.

Scan enable in shift
--------------------

With ``set_case_analysis 1`` on ``scan_en`` taken out of both shift constraints, the partition's
routed layout passed at once: setup from ``scan_en`` +4.48 ns at SS, hold +5.3 ps at FF
(``scan_en`` to ``u_victim_buffer.g_slot[0].line[510]/SE``). The top laid out from ``41244d0`` did
not::

    fail hold/shift/TT: -0.000119 ns, scan_en to u_ring.u_regs.hit_count[27]$_DFF_P_/SE; 2 of 38771
         endpoints miss
    fail hold/shift/FF: -0.004661 ns, scan_en to u_ring.u_regs.error_count[2]$_DFFE_PP_/SE; 6 of
         38771 endpoints miss, by 0.02338 ns in all

The flow leaves out hold from ``scan_en``, which it times from the ideal clock. The top's new hold
pass therefore runs a second time on the shift mode's sign-off constraints, limited to paths from
``scan_en``. Its first trial found 4,783 ends down to -460 ps: the constraints' helper counts port
delays from the registers' mean arrival only once ``::clock_tree_built`` is set, and without it
the reference was the ideal clock. With it set, the pass agrees with the sign-off.

Outline
-------

With the burst-error repair merged, the top's floorplan check stopped::

    [ERROR FLW-0008] die 400.248 x 285.660 um leaves band 73.44 um, strip 26.78 um, top area 35078
                     of 35625 um2

The outline set at RTL freeze never grows. The band utilization of the check went from 24% to 25%,
and the layout of the repaired RTL then routed as before.

Layout of the repaired RTL
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``41244d0`` (release 1.3's function)
     - repaired RTL
   * - Synthesized cells, area
     - 51,588, 9,386.5 um2
     - 52,317, 9,507.0 um2
   * - Synthesis slack (ideal clocks, fan-out wires)
     - -62.4 ps
     - -200.5 ps (table allocation into ``u_prt.e_uqid``)
   * - Global route overflow
     - 780 gcell edges
     - 717 gcell edges
   * - Route repair, setup SS and hold FF after
     - +55.6 ps, +3.4 ps
     - +53.2 ps, +4.0 ps
   * - Hold pass, ends padded (``func``, then from ``scan_en``)
     - 70
     - 36, then 0
   * - After the hold pass, open tool's extraction
     - setup +64.4 ps, hold +4.8 ps at FF
     - setup +59.7 ps, hold +5.2 ps at FF, no end under 5 ps in either mode
   * - Spare stage
     - 29 clusters, 667 cells
     - 29 clusters, 667 cells, no hold cell; setup +59.8 ps, hold +5.2 ps

The flat timing over both levels on these sign-off parasitics (the partition's whole run and the
top's record run) passed: setup +52.5 ps at SS and hold +5.2 ps at FF in ``func``, and in
``shift`` ``scan_en`` reached 27,140 pins in 147.7 to 1,231.4 ps at SS (79.9 to 648.1 ps at FF),
with worst slacks of +3,599.0 ps (setup) and +75.0 ps (hold) from it. Run once with a copy of the
shift constraints that holds ``scan_en`` at 1, its two ``scan_en`` lines failed (``no timed path
FAIL``), as they must. Clock insertion was 579.9 ps at SS over 26,851 pins and skew 73.6 ps.

The sign-off's slack check on the repaired top with spare cells passed: setup +56.6 ps at SS
(``cxl_h2d_req_valid`` to ``u_cxl.snp_line[10]``), hold +23.6 ps at SS and +5.1 ps at FF, setup
from ``scan_en`` +3.77 ns at SS (to ``u_prt.e_waiters[3][3]/SE``).

Record rows
-----------

The partition's whole sign-off with ``--record`` passed 29 checks and wrote its row: shift mode now
times 21,480 endpoints against 17,704, with one exception fewer, and its hold is +5.3 ps (``shift``
at FF). The top's row came from a run with ``--record --only
size,placement,routing,power,slack,constrained,exceptions``, the checks whose figures the new
layout moves (69,582 timed endpoints against 56,762, 9 exceptions against 10, wire length 1,581,280 um against 1,529,340, cell area 9,672.5 um2 against 9,527.2, 257.71 mW against 257.25, 52,304 synthesized cells against 51,575); its bench figures are unchanged (9 cycles, 51.2 GB/s).

What was not done here
----------------------

The top's whole sign-off ran only in the release run (r34). No better test was made for the
surviving mutants. The layouts of this run's last commits equal those of the release run (final
DEF, netlists and Liberty compared with ``cmp``).
