Run r36: bench cases for the top's surviving mutants
====================================================

Commits ``308831b``, ``c4ef0a1`` and ``ce6206f`` add bench cases, merged in ``f0ca275`` and
``7f60453``; the run is CI's bench step (lock, design, bench, coverage, mutants) at ``60dbac9`` on
a clean clone. The RTL is release 1.4's. No layout was run.

Release 1.4 left five of the top's drawn mutants without a better test. Each case below was first
run on a copy of the RTL with the mutant's change applied by hand, where it failed, and then in the
whole bench on the RTL, where it passed. The mutants' own netlist (the sign-off's ``mutated.v``)
shows that a mutant in a generate loop changes one copy only, and the hand copies of 16, 30, 92
and 110 follow that copy.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change (copy)
     - Case, run
     - On the hand copy
   * - 16
     - a snoop to fill slot 1 of partition 3 also marks slot 0 GO-I
     - ``fill_slot_snoop_pair``, ``races``
     - ``1 reads still open after 1000 cycles``: the other slot's line is never installed
   * - 110
     - the install term of entry 22 and bank 3 inverted, so a read in entry 22 is freed at once
     - ``read_beside_full_table``, ``races``
     - ``2 reads still open after 2000 cycles``, with 22 write entries held at their GO
   * - 30
     - entry 19 judges its forwarded data by entry 17's pending count
     - ``forward_every_entry``, ``errors``
     - ``1 writes still open after 2000 cycles``: the entry never sends its pull data
   * - 29
     - the mask check's round-robin grant passes every waiting entry above the pointer
     - ``mask_close_turns``, ``ordering``
     - two filled masks never close with ``close_timer`` 0
   * - 92
     - the error bit of write entry 23 set by every response in ``W_OWN_WAIT``
     - none
     - the whole bench passes, as it must

Mutant 92 cannot be reached. The table takes the lowest free entry and a write never takes the
last free one, so entry 23 is free for a write only when it is the last free entry, and it only
ever holds reads. In all twelve runs no D2H write request carried a CQID above 22.

The mutation check then ran on the bench with the new cases::

    PASS bench (1604 s)
        note: survivor 12 (all): rtl/dca_pkg.sv:83: bit 1 of 'line[i]' inverted in 'line[1:0] ^ line[3:2]' ...
        note: survivor 29 (all): rtl/dca_prt.sv:724: '!(|mask_upper[i-1:0])' stuck at 1, in the logic of u_prt.mask_grant_upper
        note: survivor 92 (control): rtl/dca_prt.sv:1064: 'hrsp_state == GO_ERR' stuck at 1 ...
        note: survivor 104 (control): rtl/dca_replay_queue.sv:214: u_replay.drop_prev[1] stuck at 0 ...

Mutant 29 survived. Its copy in ``mutated.v`` is bit 14 of ``mask_grant_upper`` alone, while the
hand copy had changed every bit, and ``mask_close_turns`` opens its entries in 0 to 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (``6411be0``)
     - r36 (``60dbac9``)
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Lines, branches
     - 98.65%, 97.51%
     - 98.65%, 97.51%
   * - Mutants, all
     - 26 of 30
     - 28 of 30
   * - Mutants, control logic
     - 17 of 20
     - 18 of 20
   * - Read hit, hit throughput
     - 9 cycles, 51.2 GB/s
     - 9 cycles, 51.2 GB/s
   * - Simulator time of the twelve runs
     - not recorded
     - 5.4 s

The whole CI run (``.ci/run`` with an empty HOME) passed 4 of 4 in 30.5 minutes.

Not checked: half of mutant 16's change (a snoop to slot 0 that fails to mark it) shows only if
another miss of partition 3 takes slot 0 between the install and the table's GO-I, and no case
sweeps that race. ``read_beside_full_table`` counts on 24 table entries, the default of
``PRT_ENTRIES``. ``forward_every_entry`` counts on the table taking 23 write entries at once, which
the plan's Protocol section states. The 600- and 2000-cycle limits of the cases are watchdogs, not
bounds of the specification.
