Run r35: when a mask that several beats fill closes the entry
=============================================================

Commits ``0e44b64`` (probe) and ``14bc548`` (bench case), RTL of release 1.4. No layout was run.

The interface specification said that a write entry closes when its mask is full, but an entry
whose mask several partial beats fill closes only once the table has read its byte-valid word
back. Beats of the line that arrive in the meantime merge into the entry.

Measurement
-----------

A one-off bench case on the RTL of ``0e44b64`` (``close_timer`` 1000) sent three one-beat writes of
one line: partial strobes, their inverse one cycle later, then a third beat, partial or full, one
to nine cycles after the filling beat. The case was not kept. By W handshakes (the third beat's handshake
came no earlier than three cycles after the filling one's):

.. list-table::
   :header-rows: 1

   * - Third beat after the filling beat
     - Partial third beat
     - Full third beat
   * - 3 or 4 cycles
     - one RdOwnNoData, one DirtyEvict
     - one RdOwnNoData, one DirtyEvict
   * - 5 to 9 cycles
     - RdOwnNoData, then RdOwn for the third beat
     - RdOwnNoData, then RdOwnNoData for the third beat

The RTL gives the same count. A joining beat marks its entry. The mark is picked in the next cycle,
the byte-valid word is read in the one after, the read is taken unless the host lane uses the port
in that cycle, and a full word closes the entry in the fourth cycle after the beat, in which a
beat of the line still merges. The interface specification (section Requests sent for NIC
requests) now states this, and the plan, README and release note point to it.

Bench case
----------

``mask_close_merge_window`` in the ``mask_close`` cases (``ordering`` run, or
``+test=mask_close``) repeats the measurement and fails unless a third beat up to four cycles after
the filling one merges and one five or more cycles after it takes a new entry. On a copy of the RTL
whose mask check closes the entry one cycle later (``mask_full`` and ``mask_full_entry`` through one
more register in ``dca_prt``), the cases ahead of it passed and it failed::

    FAIL  bench  0 of 1 items passed, 1175 s
          fail run/test=mask_close,seed=12: BENCH FAIL [2273] mask_close_merge_window: beat of line
          0000401804 5 cycles after the beat that filled its mask did not take a new entry
          (1 ownership requests, 1 DirtyEvict)

On the RTL before release 1.4's repairs (``41244d0``) ``+test=mask_close`` stops at its first case,
as in run r33, so the new case is not reached there.

``make bench`` at ``14bc548``'s content passed lock, design, bench (twelve runs, read hit 9 cycles,
51.2 GB/s), coverage (lines 98.65%, branches 97.51%) and mutants (26 of 30, 17 of 20, the same
survivors as run r34). The new case kills none of them; the mask grant survivor changes which of
several waiting entries is read first, and the case has one entry waiting.

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r35
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Lines, branches
     - 98.65%, 97.51%
     - 98.65%, 97.51%
   * - Mutants (all, control)
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The untimed reference model in ``model/`` still closes such an entry at once and opens a new entry
for the later beats. Only its own self-test runs it, so nothing compares it with the design here.
