============================
Glenbrook-DCA design review
============================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below comes with a case that fails
under the plan as it stood, and the plan was changed as the table says. A
second reading, done later against the plan and the working interface,
added the cases SR-01 to SR-05. Both readings worked by hand through the
documents, and no finding rests on a simulation. A third reading, of the
corrections made after the first full pass, added CR-01 to CR-05.

The last column names the testbench case or the run that covers the
finding. Each testbench case prints its name in the log of the run that
holds it: the DR cases are in the run ``review``, the SR cases in
``second_review``, ``workload`` is its own run, and the ring and reset
cases are in the runs ``ring`` and ``resets``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - A partial write's RdOwn gets GO-E ahead of its data. The entry treated
       the line as modified at the GO, so a SnpInv was answered RspIFwdM (or
       a pull answered) with merge words that lacked the host bytes.
     - The line is modified only with both the GO and the merged data. A
       snoop that finds the GO alone waits in the entry, not on the H2D
       request path.
     - protocol model, ``dr01_go_before_data``
   * - DR-02
     - serious
     - The tag macro has no write mask. A fill rewrote the set word read at
       its miss, undoing a SnpInv to another way of that set taken in
       between, so a stale line came back in S.
     - Every tag write is a read-modify-write of the whole set word through
       the tag write buffer, with a bypass to lookups of the same set.
     - pipeline model, ``dr02_snoop_other_way``
   * - DR-03
     - serious
     - Reads of one ID: the oldest waits behind a write while two younger
       misses hold both fill slots with GO-I data that cannot return ahead
       of it. Nothing frees. A long burst can fill the table the same way.
     - A fill slot frees at install or when GO-I data moves to the entry's
       merge word. One entry is kept for the oldest pending read of an ID.
     - pipeline model, ``dr03_table_fill_full``
   * - DR-04
     - serious
     - A read a cycle to one bank (a 2 KB stride) never left its tag port
       free. A snoop to that bank never issued and the snoop channel
       stopped.
     - Host work that waited two cycles, or a full tag write buffer, takes
       the bank for one cycle, within the 10-cycle bound. The bank number is
       hashed from address bits [13:6].
     - ``dr04_one_bank_stream`` (latency still at most 10)
   * - DR-05
     - serious
     - A 16-beat burst whose first beat misses: the other beats were dropped
       at R and replayed every 9 cycles for the whole miss, taking the NIC
       lane.
     - Dropped reads wait in the replay queue until the older read of their
       ID has returned, and no new beat of that ID issues meanwhile.
     - ``dr05_burst_leading_miss`` (throughput of a second ID checked)
   * - DR-06
     - serious
     - A read hit and host data from two banks of one side reached the
       side's response select in one cycle and a line was lost (or, when
       replayed, throughput fell to 43.9 GB/s).
     - The arbiter reserves each bank's output register and each side's
       response slot when it issues.
     - ``workload`` (throughput), ``dr06_victim_data_one_side``
   * - DR-07
     - serious
     - A write entry to line X closed after its bank had chosen X as a
       victim, so RdOwn X went out with CleanEvict X still outstanding.
     - Closing checks the bank's victim slots and waits while one holds the
       line.
     - protocol model, ``dr07_write_victim_race``
   * - DR-08
     - serious
     - A reused entry kept the byte-valid bits of its previous line (or of
       power-up), so a partial write sent RdOwnNoData and wrote old bytes.
     - An entry's first beat writes its whole byte-valid word.
     - ``dr08_entry_reuse``, netlist simulation from random contents
   * - DR-09
     - serious
     - After a core reset, entries reused CQIDs whose GO and data the host
       still held, and old data was installed under a new request.
     - ``rst_n`` is asserted only with a reset of the CXL link, stated as a
       host rule, and the host model resets with it.
     - ``dr09_reset_outstanding``
   * - DR-10
     - serious
     - One cut of the band carried the crossbar, the CXL buses and half the
       AXI wires, about 2,300 wires against about 935 tracks, and the rest
       ran unrepeated over the partitions for up to 400 um.
     - Crossbar, table and AXI slave at the band centre, one shared fill bus,
       pin groups at the partitions' inner ends, AXI pins over the centre,
       no wire over a partition longer than about 150 um, cuts counted at
       the floorplan.
     - floorplan run with the cut counts recorded, global-route overflow
   * - DR-11
     - serious
     - The partition's IR run was fed along every M5 strap while the top
       feeds it at via stacks, so the drop along a strap over a data macro
       (up to 3% at a 40 um feed spacing) counted at neither level.
     - The partition's run is fed only at the top's via sites on its M5
       pins, and its straps are sized from its 0.5% share.
     - partition sign-off IR with sources at the via sites
   * - DR-12
     - minor
     - ``scan_en`` was registered like every other port, and that flop,
       itself scanned, dropped ``scan_en`` during shift.
     - ``clk``, ``ring_clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are
       not registered. ``scan_en`` reaches its loads through buffers only.
     - scan shift simulation through every chain
   * - DR-13
     - minor
     - A core reset shorter than a ring period could be missed by the ring
       side, and an acknowledge seen before the reset could return cleared
       data as a good answer.
     - ``rst_n`` lasts at least 32 cycles, the ring side sees it
       synchronized and answers an overlapped access not ready, and the
       read-data hold register has no reset.
     - ``core_reset_in_transfer_N`` (N = each cycle of a ring transfer)
   * - DR-14
     - minor
     - A ring read could not be answered in place, since the data word left
       the node one ring cycle after its header while the core access takes
       about three.
     - The node's ring path has a fixed depth of 6 ``ring_clk`` cycles and
       frames are at least 8 cycles apart, both stated in the interface.
     - ``ring_spacing``
   * - DR-15
     - minor
     - The top's register list gives about 18,000 cells before repeaters,
       not 16,000.
     - The top is estimated again from its register list, and
       ``PRT_ENTRIES`` is set after the first synthesis. A size still off
       then is corrected in the plan, not padded or cut.
     - first synthesis, cell count per level

The budget read found these within their budgets, all as estimates:
partition area and macro fit, pin pitches on the north and east edges, the
longest stage (about 530 ps of 1,212 ps), the port paths, the 9-cycle read
hit, and a clock insertion of about 440 to 530 ps at the slow corner.

Second review
=============

A fix counts as fixed once it is in the RTL. Whether its testbench case
passes is recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 13 12

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - SR-01
     - serious
     - A clean victim is snooped (SnpInv, RspIHitSE) and the host then
       changes the line. The victim's later GO_WritePull returned the old
       line as valid data, over the newer host data.
     - Each victim slot has a snooped flag, set by any snoop hit. The pull of
       a snooped slot sends its data marked bogus.
     - ``sr01_victim_snooped_bogus``
     - fixed
   * - SR-02
     - serious
     - GO-E arrives, its data is late, and a SnpInv comes in between. The
       agent answered from the fill and then installed the old data after
       the host had invalidated the line.
     - SnpInv turns a granted but uninstalled fill into GO-I. Its data goes
       only to reads accepted before the snoop, and nothing is installed.
     - ``sr02_late_data_snpinv``
     - fixed
   * - SR-03
     - serious
     - Three SnpInv to sets 1, 2 and 3 of one bank in consecutive cycles,
       with no NIC traffic. The one-entry tag write buffer had no room for
       the third update, and an invalidation was lost.
     - Four buffer entries, with one credit an entry held by the arbiter,
       and lookups bypass from the newest matching entry.
     - pipeline model, ``sr03_three_snpinv``
     - fixed
   * - SR-04
     - serious
     - A write holds its line modified and a SnpInv or SnpData takes it
       (RspIFwdM) before DirtyEvict. The plan gave the entry no way to finish
       or to release its write response.
     - The entry sends no DirtyEvict. It releases its share of the write
       response once the snoop response and data are accepted, then frees.
     - protocol model, ``sr04_fwd_before_dirtyevict``
     - fixed
   * - SR-05
     - serious
     - Reads N1 and N2 to one bank, accepted in consecutive cycles, with host
       work for that bank piling up. N1 waits a cycle for a yield, N2 waits
       behind N1 and then for a second yield, and its hit takes 11 cycles,
       although no read was held twice.
     - Each read's delay is counted from its AR accept. A yield is allowed
       only while the read at ARB has had no delay, and ``axi_arready`` is
       low for one cycle after a yield.
     - pipeline model, ``sr05_read_latency_pileup``
     - fixed

Review of the corrections
=========================

The corrections after the first full pass (the top's size, the outline,
the partition's pin layer and the scan chains at the top) were read once
more against the requirements, the plan and the measured figures, looking
for faults at the budgets and limits. The plan was changed as the table
says. The status names what covers each fix today and what is still to
run.

.. list-table::
   :header-rows: 1
   :widths: 7 8 28 27 16 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - CR-01
     - serious
     - At 114,348 um2 and 1.4 to 1 the die is about 400 x 286 um, which
       leaves a band of about 73 um. With the east column's pin groups at
       their outer end, the east half of the band carries about 2,400 wires
       against about 2,000 M4 and M6 tracks, and the first floorplans
       measured two to three times their tracks there with a 74 um band.
       The spare 27 um of width cannot go between the columns, because that
       channel must stay plain and at most 12 um.
     - All four partitions have their pin groups at the inner end, next to
       the crossbar, before the new outline is taken. The spare width is a
       strip of top area at the east edge. Every cut, the merge macro row
       included, is counted again and tried in a global route first.
     - floorplan runs of the new outline with the cut counts and the
       global-route overflow recorded; the top floorplan check (die aspect
       1.35 to 1.45 with the wide side north, die area, plain channels of
       at most 12 um, pin groups toward the channel)
     - covered: runs r19 to r22 record the cuts and the global-route
       overflow of each candidate; the released layout (run r23) is 1.401
       to 1 at 114,335 um2 and routes with no violation
   * - CR-02
     - serious
     - A wider and lower partition is not available. The macro stack (data
       row, register band, tag macro and edge rows) sets its height at
       106.1 um at any width, and moving the tag macro into the data row
       makes the die 1.73 to 1 at the area ceiling.
     - The partition keeps its height. Any other partition shape is planned
       and reviewed as a change of its own.
     - partition floorplan check (outline set by the macro stack, 181.33 x
       106.11 um)
     - covered
   * - CR-03
     - serious
     - A chain from a scan-in port straight into a partition times the
       port-to-partition wire in functional mode against the 625 ps port
       budget. With the ports at the south-west corner and the pins at the
       outer end this missed by 146 ps (``scan_in`` to ``u_bank1``), and
       partition outputs driving scan-out ports missed by 170 to 299 ps.
     - Each chain runs from its port into the partition, out through a
       lockup latch into top flops, and on to its port. The partition's first
       and last scan flops sit beside its scan pins, its own budget on those
       pins leaves most of the cycle to the top, and the top's scan ports
       are placed where the wire fits.
     - placed timing of the scan ports in functional mode; equivalence and
       the RTL comparison with no rewired partition input; scan shift
       simulation through every chain
     - covered: in run r23 the top meets setup in ``func`` (+54.7 ps at
       SS), equivalence and the RTL comparison pass with every partition
       input on its RTL driver, and all 12 chains flush
   * - CR-04
     - serious
     - Pins on one vertical layer lengthen the pin group. The 1,153 pins
       take about 83 um on every other M3 track or 111 um on every other
       M5 track, against 48 um on both layers, and the top's floorplan
       check accepted only R0 and MX copies.
     - The pins go on every M3 track, about 42 um of edge. The floorplan
       checks accept MY and R180 copies only when all the partition's
       signal pins share one vertical layer, and hold every pin of every
       copy on the top's tracks. The partition is signed off again with its
       new pins.
     - partition and top floorplan checks, each seen to fail once on a bad
       input; the partition's sign-off
     - covered: the partition with M3 pins passes every check but the
       record in run r18 and ends SIGNOFF PASS in run r23, and both
       checks fail on their bad inputs
   * - CR-05
     - minor
     - The locked ``cells`` of 104,000 lets synthesis reach 156,000 cells,
       three times the corrected plan, because the size check allows 1.5
       times its setting. The placed total of the first plan is missed
       even with no buffers at the top (4 x 18,206 + 51,642 = 124,466
       against 112,000).
     - The lock is unchanged. It holds twice each level's estimate, as for
       the partition, and the check's own factor comes on top. The placed
       total is planned again for each level from its synthesized count,
       repeaters, clock buffers and hold buffers, and that derivation, not
       a measured count, sets it.
     - the sign-off size check; the placed-cell check against the derived
       plan (``make cells-all``), seen to fail on its bad inputs
     - covered: 139,276 placed cells in run r23, 2.7% under the derived
       143,152

Found with no fault shown: the wider die adds at most about 5 ps of clock
trunk, and an east strip shortens it, but a rebuilt partition's insertion
delay is measured again before the trunk is balanced. The top's IR share
needs its bump sites laid out again for the new die. AXI wires over the
partitions stay near 106 um. Hold closed after a post-route repair on the
flow's extraction is conservative against the sign-off extraction.

Review of the new floorplan
===========================

Before the first layout of the 1.40 to 1 outline, its plan sections (the
floorplan, the cuts, the pin groups, the scan chains and the port budgets)
were given with the requirements to one reviewer who had no part in them.
The findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - FR-01
     - serious
     - Rows without a strap: the east strip beside the partition rows lies
       outside the band, and the band's M5 straps stop 2 um short of the
       partitions, so the seven rows at each band edge cross no strap.
     - The core grid's M5 straps cover the strip at full height, and the
       band's edge rows are joined through their rails. Sign-off's power
       grid check joins every cell's supply pins, and its IR map covers
       those rows.
     - the top's whole sign-off (power grid and IR drop)
   * - FR-02
     - serious
     - The M8 straps' via stacks down to M5 block most M6 tracks over the
       partitions and some M7 columns, so the band and the partitions have
       fewer horizontal tracks than the plan counts.
     - A stack is at most four cuts tall (``-max_rows 4``), which leaves
       M6 free between the cut rows. The trial and flow global routes
       count the tracks that the grid leaves.
     - the global route of each top run
   * - FR-03
     - minor
     - Merging responses per side (banks 0 and 1, 2 and 3) sends 1,024
       nets across the channel cut.
     - None needed: with every pin group at the inner end, the two groups
       of a side stand either side of the 10.8 um channel, so the merge
       of a side is local to the centre.
     - the band cuts of each top run
   * - FR-04
     - minor
     - The crossbar budgets add up to the whole 1,212 ps, so a clock
       offset between the levels, allowed up to the skew limit, eats into
       one side.
     - None in the budgets. The flat timing across the levels times every
       crossbar path with both levels' real clock arrivals at both corners.
     - ``make flat-timing clock-skew``
   * - FR-05
     - minor
     - The outline's figures did not add up: a 73.4 um band is not a
       whole number of rows, and the widths with the strip exceed the die.
     - The text now gives the outline script's own figures: a 272-row band
       (73.44 um), 400.248 x 285.660 um, a 10.818 um channel and a 26.784
       um strip, of which 24.8 um carries rows.
     - the outline report of each top run
   * - FR-06
     - minor
     - The scan wire is up to about 414 um, not about 300 um, and the
       reason given for the band straps' halo named partition M5 signal
       pins, which are now on M3.
     - Text corrected. The wire still fits its 375 ps.
     - the top's sign-off timing in functional mode
   * - FR-07
     - minor
     - The partition's budget table has no row for ``rst_n`` or the scan
       enable.
     - ``rst_n`` is registered at the top and again beside each partition,
       and the partition's constraints give it 625 ps; the table now says
       so. ``scan_en`` is held at 0 in ``func`` and has the shift mode's
       5 ns, against which the shift mode's sign-off at both levels times
       it to every scan-mux select and clock-gate test enable.
     - the partition's sign-off port budgets, both levels' shift-mode slack
   * - FR-08
     - minor
     - The 5.4 um and 1.08 um strap pitches are not multiples of the
       0.048 um M5 pitch, so every second strap sits off track.
     - None: the grid is drawn on the manufacturing grid and DRC passes;
       an off-track strap costs at most one M5 track.
     - the sign-off DRC of both levels

Review of the SRAM clock schedule
=================================

Release 1.1 clocks the SRAMs ahead of the registers, gives the partition's
request inputs an early budget, orders the scan chains along the clock tree
and changes the hold repair. Before the first layout that was kept, the
changed plan sections were given with the requirements to one reviewer who
had no part in them. The reviewer worked the cases by hand from the plan's
figures. The findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - RV-01
     - serious
     - The plan's 16 ps shortfall was worked on the longest SRAM input
       (42 + 35 ps). The shortest (36 + 15 ps) is 42 ps short at FF with
       the pin at the mean, and still 17 ps short with a 45 ps offset, so
       the schedule alone cannot meet every SRAM input's hold. Hold-free
       inputs would need about 85 ps at SS.
     - The plan now states that the schedule reduces the SRAM hold cells
       and the repair pads the inputs that still fail. They are counted in
       each run by ``make cell-classes``.
     - sign-off hold at SS and FF in both modes, both levels, run r26
   * - RV-02
     - serious
     - The offset that meets hold breaks the 100 ps skew cap, since the
       cap spans all five instances and the partitions' registers arrive
       later than the top's.
     - Measured by ``make clock-skew``: a 45 ps offset at both levels gave
       116.4 ps at SS, 45 ps in the partition and 20 ps at the top gave
       100.2 ps. The partition now takes 35 ps and the top 20 ps, the
       largest offsets that leave room under the cap. The plan gives each
       level's offset and the measured spread.
     - ``make clock-skew``, run r26
   * - RV-03
     - minor
     - The placed-cell plan still counts five hold buffers on each SRAM
       input, so ``make cells-all`` would fail its 10% band.
     - The hold term and the other terms are derived again from the
       layouts of 1.1, and the check holds each level to them.
     - ``make cells-all``, run r26
   * - RV-04
     - minor
     - The SRAM hold margin was stated three ways (78 ps, a 55 ps hold from
       the 10% derate, 28 ps of uncertainty).
     - The derate scales delays, not checks: the SRAM hold is 50 ps as the
       view gives it, and the layout adds 20 ps of uncertainty at the SRAM
       clock pins, 28 ps with the clock's 8 ps. Timing margins now says so
       once.
     - the flow's and sign-off's hold reports at an SRAM input
   * - RV-05
     - minor
     - The 30 ps early value on ``req_*`` was derived without the launch
       clock's early derate, which lowers the structural floor to about
       22 ps, and the plan named only the FF view for the top's check.
     - The 30 ps is a budget of the crossbar cycle, not a floor: the top's
       hold checks at the partition pins, against the partition's views at
       SS and FF, hold the top to it, and the flat timing covers the path
       with both levels' clocks.
     - the top's sign-off hold at SS and FF and ``make flat-timing``, run r26

Review of the release 1.2 ECO
=============================

Release 1.2 narrows ``WRITE_COUNT`` by an ECO on the routed top. The plan's
section on the ECO, the interface's register section, the RTL patch and the
two layout scripts were given with the requirements to one reviewer who had
no part in them. The review came after the first trial layouts of run r28,
not before them as intended, and before the layout that was signed off. The
reviewer worked the cases by hand and from the build's logs, and ran no
tool. The findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ER-01
     - serious
     - No test or model covered 1.2: with no bench or model patch yet, a
       2-beat burst with beat 0 at ``wstrb`` 0 and beat 1 full gives 1 on
       the patched RTL, 2 in the model, and the bench passed on both RTLs.
     - The model and bench patches in ``eco/`` count only strobed beats,
       and the patched bench's ``ring`` run checks the cases named, a
       clearing write against beats placed one and two edges before it.
     - ``make eco-bench`` (run ``ring``, cases ``write_count_*``),
       ``make eco-bench-unpatched``
   * - ER-02
     - serious
     - The fault that put 1.1's slave into the patched copy could not
       compile, since the patched top connects ``w_beat_strobed``, and a
       crash is no catch.
     - The fault keeps the port and ties ``w_beat_strobed`` high.
     - the ECO sign-off's faults check
   * - ER-03
     - minor
     - The tail gates on ``wb_head``'s critical ``QN`` net took its setup
       from 71.0 to 58.3 ps, under the top's 60 ps, and no stage failed.
     - The tail gates sit by the counter's logic and take a buffered copy
       of each register (70.1 and 80.8 ps), and the stage fails when a
       watched path falls under 60 ps or its start value.
     - ``flow/dca_top/eco.tcl`` in r28, ``make eco-flat-timing``
   * - ER-04
     - minor
     - The plan cited run r28, which had no record, and its figures were
       not those of the build.
     - The run is recorded, and the plan's table is taken from it.
     - runs/r28
   * - ER-05
     - minor
     - The plan said five cells and six fill cells, where the build added
       55 cells and took out 110 fill cells, and said the chains were
       untouched, where scan steps got delay cells. The frozen table waived
       every fill cell.
     - The plan describes the hold pass and its 50 hold buffers, and that
       the chains keep their order. The frozen table has no exception,
       keeps M8 and M9, bounds removed cells and records the nets routed
       again. Padding only ends that the ECO changed was not taken,
       because the hold finding of 1.1 is fixed at its cause.
     - the ECO sign-off's frozen check and goals, ``make eco-scan-sim``
   * - ER-06
     - minor
     - The interface called ``WRITE_COUNT`` both the strobed beats accepted
       and the beats that write host memory, which differ for a GO-Err
       write.
     - It is worded once, as the strobed beats of well-formed bursts
       accepted.
     - interface, register ring
   * - ER-07
     - minor
     - A beat accepted in the cycle before ``counters_enable`` falls is not
       counted, since the enable is applied twice (already so in 1.1).
     - The interface says that such a beat may or may not be counted.
     - interface, register ring
   * - ER-08
     - minor
     - The 1.1 comment of ``w_beat_taken`` says the beat left the buffer,
       where it entered it, and the patch's reasoning rests on entering.
     - The patch corrects the comment.
     - ``eco/rtl.patch``
   * - ER-09
     - minor
     - The script chose the counter's loads by skipping ``SI`` pins only,
       so a hold buffer between ``QN`` and the next ``SI`` would have moved
       the chain onto the gated event.
     - The script stops if a moved load is a buffer or an inverter.
     - ``flow/dca_top/eco.tcl``, ``make eco-scan-sim``

The reviewer found correct: the flag index in every buffer state (empty,
one beat, a beat taken as one leaves, full, a skipped all-low beat, squash,
one-beat, back-to-back and malformed bursts), both resets with the
unreset strobe flags, the four-state reading after reset, the clearing
write, and the gate structure against the RTL (``QN`` polarity, the tail
from two ``QN``, the AO221). Left unchecked by the reviewer and covered by
runs: the sign-off, shift-mode timing, DRC, LVS, drop, gate and four-state
simulation, the views and the hand-off, and the wires outside the ECO.

In the release run r30 the checks named in the last column passed: the
ECO sign-off's bench, faults, frozen and goals checks, ``make eco-scan-sim``
and ``make eco-flat-timing`` (after the flat timing's port reference was
fixed, as the run records); ``make eco-bench-unpatched`` failed the
patched bench on 1.1's RTL, as it must (``write_count_strobes`` read 12
where 5 was expected).

Review of the spare cells
=========================

The plan's section Spare cells was given, with the requirements, to a
reader who had no part in it, with the task of breaking it by concrete
cases: a metal-only fix that needs a state bit, an inverter pair or a
three-input function in the top's AXI slave region and in the
partition's tag pipeline, fill gaps too short for a cluster, tie nets and
their antennas, spare flops against the scan shift simulation, the
four-state simulation, equivalence and the RTL comparison, and IR drop
and power. The reading came after the partition's first trial insertions
and before the top's, and worked from the section, the scripts, the
partition's first result and both levels' start layouts. Its findings
and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-01
     - medium
     - The 1.2 ECO cannot be redone metal-only: its two strobe flags stand
       5.0 and 6.1 um from ``spare_c3_4``, which held one BUFx4f and a
       BUFx2, so the second 120 um flag wire got a weaker driver or a
       36 um stub to the next cluster.
     - Each cluster holds two BUFx4f in place of a BUFx4f and a BUFx2
       (3 sites more a cluster).
     - the spare-cell maps of both levels
   * - SP-02
     - low
     - The cost table held no shares, and its total area was summed from
       rounded figures.
     - The table is filled from the release run's cell counts.
     - the plan's section Cost, the run's record
   * - SP-03
     - low
     - The timing comparison counted the hold ends under the margin but
       did not name them, so an end that left the list and a new one
       that joined it passed, while the report said no new end.
     - The comparison fails on any end under the margin that the start
       did not have there, or that lies more than 1 ps below its start,
       and a case shows it fail.
     - ``make check-cases`` (case spare stage with a new hold end)
   * - SP-04
     - low
     - Each tie cell drives 17 inputs, not about 14, and tie nets run 10
       to 16 um on M2 to M4, not a few microns on M1 to M3.
     - The plan gives the measured figures; 17 gate inputs within one
       cluster need no fourth tie cell.
     - the partition's layout report, the sign-off's electrical check
   * - SP-05
     - low
     - The count of the top's clusters did not add up (22 + 7 + 1 for
       29), and ``spare_c5_5`` was placed in a channel that holds no
       logic, where it stands in a 4.75 um island of band rows with 30
       crossbar port buffers.
     - The plan counts six strip clusters besides the band's and places
       ``spare_c5_5`` where it stands.
     - the top's layout report and spare-cell map
   * - SP-06
     - low
     - The units of a tile were counted on all its cells, most of which
       are flattened gates and buffers with no unit name, so the shares
       claimed for the partition's own pipeline were unsupported.
     - The stage counts a tile's units on its flops, which keep their
       names, and the plan quotes those shares.
     - the layout reports of both levels
   * - SP-07
     - low
     - A spare flop hung on a leaf later does not cost a few microns
       everywhere: in the partition's lower row the nearest free-running
       leaf is 32.8 and 40.9 um away (gated ones within 1 um), some 6 fF
       on a leaf of 13 to 27 fF, and the plan did not say which clock,
       gating and chain a spare flop joins.
     - The spare-cell map lists each cluster's nearest free-running and
       gated leaf with its clock and gate, and the plan states that a
       spare flop joins the leaf of the logic it serves and that clock's
       chain, with the wire cost where it is tens of microns.
     - the spare-cell maps, the integration notes

The reader found sound, by its own computation from the layouts: the
cluster's cell count, sites and area; the grid figures at 40 and 45 um;
reach, cells and clock leaves for the three cases in the top's AXI slave
region and the partition's tag pipeline; room to legalise every cluster
within 4 um of its anchor, where each anchor has at least 11 free gaps of
an SDFHx1's width; ties that stay within their cluster; the spare flops
against the scan shift simulation (it traces chains from the scan-in
ports), the four-state check (it runs on the RTL), equivalence and the
RTL comparison (the partition's first sign-off proved every point); the
leakage of all 61 clusters (about 0.22 uW at TT) and its effect on drop;
and the partition's unchanged abstract. Left unchecked by the reader: the
top's stage itself (it had run only its survey), whether cutting a used
cell off a tie net could leave other inputs floating, the AO221x1 against
the 1.2 ECO's AO221x2 on its tight path, and routing room for a later
fix on M2 to M4.

The top's first insertion then put five hold ends under the 5 ps margin
on the open tool's extraction (worst ``u_axi.aw_line[1][32]`` at 3.2 ps),
which the stage's comparison caught. The stage now pads the ends that it
moves under the margin, as the plan's section Timing and power says.

In the release run r32 the checks named in the last column passed: the
stage's reports and spare-cell maps of both levels, ``make check-cases``,
and the sign-offs' electrical checks.
