Run r37: the mask check's grant of table entry 14
=================================================

Commit ``607f479`` (merged in ``b2fd2e6``) extends ``mask_close_turns`` in the ordering run. The run
is CI's whole command (``.ci/run`` with an empty HOME) on a clean clone of ``b2fd2e6``. The RTL is
release 1.4's. No layout was run.

Mutant 29 survived run r36. Its copy in the sign-off's ``mutated.v`` is bit 14 of
``mask_grant_upper`` alone: entry 14 is granted whenever it waits above the round-robin pointer,
even beside a lower entry that also waits there. The mark of each granted entry is cleared, but
only the OR of their numbers is read, so the lower entry's filled mask is never read again and,
with no close timer at its allocation, never closes. ``mask_close_turns`` opened its entries in
0 to 8, so entry 14 never waited.

The case now reruns its twelve close-timer rounds four more times. Before each, one burst of 10,
11, 12 or 13 full lines is held at its GOs, so that it holds the lowest table entries and the five
entries whose masks fill sit at 10 to 17. One burst, because at most 15 accepted bursts may wait
for their B responses (interface specification, section Write response); a first try that held
one burst per line left ``axi_awready`` low and no pattern beat was taken, on the RTL as well as
on the mutant's copy.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Copy of the RTL with bit 14 of ``mask_grant_upper`` changed alone, ``+test=mask_turns +seed=6``
     - ``BENCH FAIL``: two filled masks send no ownership request within 600 cycles (10 held
       entries, pattern ``PPPP......................43210``, timer 24, data delay 2); the
       fourteen rounds without held entries ahead of it pass
   * - Whole bench on the RTL (``607f479``)
     - 12 of 12 runs pass; ``mask_close_turns`` runs about 29,300 cycles (4,900 before)

CI's bench step at ``b2fd2e6``::

    PASS bench (2007 s)
        PASS  mutants      2 of 2 items passed, 2005 s
            note: survivor 12 (all): rtl/dca_pkg.sv:83: bit 1 of 'line[i]' inverted in 'line[1:0] ^ line[3:2]' ...
            note: survivor 92 (control): rtl/dca_prt.sv:1064: 'hrsp_state == GO_ERR' stuck at 1 ...
            note: survivor 104 (control): rtl/dca_replay_queue.sv:214: u_replay.drop_prev[1] stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (``60dbac9``)
     - r37 (``b2fd2e6``)
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Lines, branches
     - 98.65%, 97.51%
     - 98.65%, 97.51%
   * - Mutants, all
     - 28 of 30
     - 29 of 30
   * - Mutants, control logic
     - 18 of 20
     - 18 of 20
   * - Read hit, hit throughput
     - 9 cycles, 51.2 GB/s
     - 9 cycles, 51.2 GB/s
   * - Simulator time of the twelve runs
     - 5.4 s
     - 6.6 s
   * - CI, 4 steps
     - 4 of 4, 30.5 min
     - 4 of 4, 38.0 min

Survivors 12 and 104 change only the order and timing of the replay queue, and 92 cannot be
reached (run r36); the plan's section Verification gives each reason.

Not checked: the held rounds meet entry 14 beside a lower waiting entry in a round whose pattern
and delays happen to line the reads up; no case asserts which entries wait together, so a change
of timing in the table could move the rounds off entry 14 without any case failing. The copies of
the grant for entries other than 14 are not each run by hand.
