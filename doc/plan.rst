=====================
Glenbrook-DCA plan
=====================

Glenbrook-DCA is the device cache agent of the SmartNIC. It caches host
memory for the NIC over CXL.cache, keeps every line clean, and writes NIC
data through to the host. The NIC side is a 512-bit AXI4 slave and the host
side is the CXL.cache channel set with 64-byte data. Two agents sit on the
NIC, one for each host port.

The block is built in ASAP7 at 800 MHz (1.25 ns) as a top level and four
identical bank partitions, with 45 SRAM macros of the current memory
release. This plan is the specification of its structure, floorplan and
clocking. What the ports and registers do is specified in the
Glenbrook-DCA interface, and the limits come from the Glenbrook-DCA block
implementation specification (sections Targets and Clocks, modes and
interfaces).

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 11 11 7 33 16 11 11

   * - Level
     - Module
     - Copies
     - Units
     - Macros
     - Logic cells (estimate)
     - Placed cells (plan)
   * - top
     - ``dca_top``
     - 1
     - AXI slave, replay queue, arbiter, pending-request table, crossbar,
       CXL port, ring node
     - 9 x fakeregfile_64x64
     - 52,000
     - 64,704
   * - partition
     - ``dca_bank``
     - 4
     - tag pipeline, data array, victim buffer, fill buffer, replacement
       state, tag write buffer, tag sweep
     - 8 x fakeram_256x64, 1 x fakeram7_64x256
     - 24,000 each
     - 14,380 each

The partitions are instances ``u_bank0`` to ``u_bank3`` of one hardened
block, with no parameter override. Every SRAM, clock gate and synchronizer
stands behind a wrapper (``dca_sram_data``, ``dca_sram_tag``,
``dca_sram_merge``, ``dca_clock_gate``, ``dca_sync``), so that the RTL
names no kit cell outside them.

The top's logic estimate was 16,000 cells before the first synthesis,
which gave three times that with the table at its smallest size, all of it
function (see First synthesis below). The top is therefore planned at
52,000 logic cells, and the partition keeps its estimate of 24,000. The
placed cells of each level are planned from its synthesized count (see
Placed cells below), 122,224 over all levels. The requirements' estimate
of about 112,000 placed cells held 40,000 logic cells, and the synthesized
logic alone is 94,000.

The table size ``PRT_ENTRIES`` is the sizing parameter of the top. We
planned 32 entries, and 24 to 32 are allowed. It is set after the first
synthesis to bring the top nearest its estimate, which put it at 24 (see
First synthesis below). A level that stays far from its estimate with the
parameter set is corrected here, never padded or cut.

Addresses and memories
======================

.. list-table:: Byte address
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Use
   * - offset
     - [5:0]
     - Byte in the 64-byte line
   * - bank index
     - [7:6]
     - Hashed with [9:8], [11:10] and [13:12] into the bank number
   * - set
     - [13:8]
     - One of 64 sets in the bank
   * - tag
     - [45:14]
     - 32 bits, kept in the tag word

The bank number is the XOR of the four 2-bit fields of address bits [13:6],
so that power-of-two strides spread over all four banks. Since the set
field holds bits [13:8], the tag, the set and the bank number together give
the whole line address back.

Each bank holds 64 sets of 4 ways of 64-byte lines, 16 KB, so the block
caches 64 KB.

.. list-table:: Memories
   :header-rows: 1
   :widths: 14 16 10 36 10

   * - Memory
     - Macro
     - Count
     - Organisation
     - IR power
   * - Data
     - fakeram_256x64
     - 8 a bank
     - Address {set, way}. Macro k holds bytes 8k to 8k+7 of the line. All
       eight are read or written together
     - 2.5 mW each
   * - Tag and state
     - fakeram7_64x256
     - 1 a bank
     - Address = set. 64 bits a way: tag [31:0], state [33:32] (I 0, S 1,
       E 2, P 3), the rest 0. Way w in bits 64w+63 to 64w. No write mask
     - 3 mW
   * - Merge data
     - fakeregfile_64x64
     - 8 at the top
     - Word = table entry. Macro k holds bytes 8k to 8k+7. Bit-masked
       writes from the byte strobes
     - 1.5 mW each
   * - Byte valid
     - fakeregfile_64x64
     - 1 at the top
     - Word = table entry, bit b set when byte b is valid
     - 1.5 mW

The memory release withdrew the 256x128 shape that the earlier plan used
for the data arrays. We rebank each partition's data array on eight
256x64 macros at the same depth (256 words, one per set and way), the same
512-bit line and the same one-cycle read. The line now returns from eight
macros into one 512-bit output register, which doubles the macro pins and
blockages that the partition has to route. A script of the flow makes a
run-time copy of the ASAP7 platform without fakeram_256x128, and the flow
reads only that copy. No netlist or layout may hold a 256x128 instance.

The 64-word merge macros hold one word per table entry, and words from
``PRT_ENTRIES`` upward are unused, because 64 is the smallest depth of the
masked shape. A write and a read of the same word in one cycle return the
old word, and the design never relies on that case. The pseudo-LRU state
(3 bits a set) is in flops, so a hit writes no tag word. The tag and data
macros have no reset. After reset every bank sweeps its 64 tag words to
invalid before it accepts work.

The kit ships no usable simulation model for fakeram7_64x256 and
fakeregfile_64x64, and its fakeram_256x64 model merges writes with the old
contents. The project therefore has its own models of all three, written
from the LEF pins.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Name
     - Kind
     - Figure
   * - ``clk``
     - Core clock, pin at the south-west corner
     - 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - Register-ring clock, asynchronous to ``clk``
     - 10 ns in both modes
   * - ``rst_n``
     - Core reset, synchronous to ``clk``, active low
     - At least 32 ``clk`` cycles
   * - ``ring_rst_n``
     - Ring reset, synchronous to ``ring_clk``, active low
     - At least 4 ``ring_clk`` cycles
   * - ``func``
     - Functional mode
     - ``scan_en`` = 0
   * - ``shift``
     - Scan shift and capture
     - ``scan_en`` free, 1 to shift, every clock at 100 MHz

``rst_n`` is registered at its pin and again beside each partition's pins,
so that no reset path crosses the die in one cycle. A path straight from
the south-west pin into the partitions missed setup by about 300 ps at the
top's placement. The two stages fit well inside the reset's 32-cycle
minimum.

Every flop is a scan flop, inserted after synthesis, and no chain mixes
``clk`` and ``ring_clk``. Clock gates are the kit's ICG cell behind
``dca_clock_gate``, with the test enable on ``scan_en``. Resets are
synchronous and reach control state only. Data registers have no reset.

Every functional port is registered at the block edge. ``clk``,
``ring_clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not, and
``scan_en`` reaches the scan-mux selects and the clock-gate test enables
through a buffer tree only, because a scanned register on it would drop
``scan_en`` during shift.

The only crossings between ``clk`` and ``ring_clk`` are in the ring node,
through ``dca_sync``.

Scan chains
-----------

The partition has two chains on ``clk`` of 1,880 flops each. They are
stitched after global placement by location, and each starts and ends on
the flop nearest its scan pin. The top has twelve chains. Chains 0 to 7
each run from the top's ``scan_in`` port straight into one partition
chain, as the RTL connects them, so that every partition input keeps the
driver that the RTL gives it and equivalence covers it. From the
partition's ``scan_out`` the chain passes a lockup latch beside the pins,
because the partition clocks its registers later than the top's, then
about 540 top flops, and ends on the top flop nearest its ``scan_out``
port. Chains 8 to 10 hold about 2,420 top flops each, so all ``clk``
chains are within a few flops of each other. Chain 11 holds the ring
node's 269 flops on ``ring_clk``. ``SDFH`` has only an inverted output,
so every stage inverts. The scan ports stand at the south-west corner.

Once the clock tree is built, the order inside each stretch of a chain is
redone along the tree. A stretch is a run of flops joined output to scan
input, so its first and last flops, and with them the scan ports, the
lockup latches and the partition pins, stay where they are. Between them
the flops are taken leaf by leaf, the leaves and the flops in each in
nearest-neighbour order from the stretch's start. Flops on one leaf share
their clock to within a few picoseconds, and a scan flop's clock to
output (36 ps at FF) exceeds its scan-input hold (8 ps) and the 8 ps of
uncertainty, so only a step from one leaf to another can miss hold. Stitched
by location alone, the partition's chains stepped between leaves 2,893
times and the layout padded about 1,400 scan inputs with hold buffers (run
r24). Ordered along the tree they step 211 times.

In functional mode the wire from a ``scan_in`` port to its partition pin
crosses up to about 414 um (to ``u_bank1``), and the partition's ``scan_out`` feeds the top's
latch. The partition's constraints give those pins an input and output
delay of 1,000 ps, so the partition keeps 212 ps for a flop beside its pin,
and the top has 375 ps after the port's 625 ps for the wire.

Pipeline
========

Bank operations travel in two lanes. The NIC lane carries AXI reads, write
beats and replays. The host lane carries snoops, fills, victim moves,
invalidations and victim data. The arbiter issues at most one operation a
lane a cycle, and never two to one bank in a cycle. The table matches the
line addresses of both lanes against all its entries in one cycle.

.. list-table:: Read hit
   :header-rows: 1
   :widths: 8 10 18 64

   * - Cycle
     - Stage
     - Place
     - Work
   * - 0
     - AR
     - top
     - The AR handshake loads the port register
   * - 1
     - ARB
     - top
     - Arbitration, burst split, bank select
   * - 2
     - PRT
     - top
     - Same-address and same-ID match against every table entry
   * - 3
     - XBR
     - top to partition
     - The request crosses into the partition's request register
   * - 4
     - TRD
     - partition
     - Tag macro address, captured at the end of the cycle
   * - 5
     - TCM
     - partition
     - Tag compare, way select, hit or miss
   * - 6
     - DRD
     - partition
     - Data macro address, captured at the end of the cycle
   * - 7
     - DOUT
     - partition
     - Eight macros into the 512-bit output register
   * - 8
     - RSP
     - partition to top
     - The response crosses, per-side select, R register
   * - 9
     - R
     - top
     - ``axi_rvalid`` with the first beat

A read hit takes 9 cycles from AR accept to first data, and the bound is
10. The tenth cycle is kept for one bank yield to host work and is never
spent on a stage. Two steps are fixed at one cycle each: the tag compare
and way select after the tag read, and the table's same-address match
across all entries. The bound leaves no stage to add.

Tag updates
-----------

The tag macro has no write mask, so every tag write is a read-modify-write
of the whole set word. The operation reads the set in TRD, changes its way
in TCM and parks the new word in the tag write buffer (four entries) until
a cycle with no lookup in TRD. A lookup, or a later read-modify-write of the
same set, takes the newest buffered word for that set in place of the
macro's, and an operation in TCM forwards its new word to the one behind
it.

The top holds one credit for each buffer entry of each bank, four in all,
and gets one back each time the bank reports that an entry has drained.
ALLOC, SNOOP and INVAL each spend a credit and push their set word, changed
or not, so every credit comes back. FILL_GO spends the credit of its
install, which is done by whichever of FILL_DATA and FILL_GO completes the
pair. A FILL_GOI spends its own credit, except for a fill that a snoop
turned into GO-I, which uses the one its FILL_GO paid for. Host work that
is held only by a missing credit gets a one-cycle bubble on its bank, so
that the buffer drains, and host work waits at most 8 cycles at ARB.

Fill data waits in the fill buffer for a cycle in which no data macro is
read. The tag is written after the data, so no lookup can hit a line whose
data is not yet written.

Bank yield
----------

NIC reads have priority at the banks. Host work that has waited two cycles
for its bank, or a bank whose tag write buffer is full, takes that bank for
one cycle. The NIC read that waits stays one cycle at ARB. Each read's
delay is counted from its AR accept, time spent behind older reads
included, and a yield is allowed only while the read at ARB has had no
delay. ``axi_arready`` is lowered for one cycle after a yield so that the
backlog clears. Replays and write beats take the NIC lane from a fresh read
under the same rule, only while that read has had no delay. Together these
keep every read hit within the tenth cycle.

The arbiter reserves each bank's output register and each side's response
data slot when it issues an operation, so host data (victim data, fill data
for a waiting read) never meets a read hit there. Banks 0 and 1 share one
response side and banks 2 and 3 the other. With NIC reads spread by the
hash and a snoop every other cycle, each tag macro is busy about half the
cycles.

Replay
------

Reads are never held in flight. A read whose data cannot be returned in its
slot (R stalled, or an older read of its ID still pending) is dropped at the
top, with every younger read of its ID, into a replay queue at least as deep
as the pipeline. The dropped reads of an ID are issued again only once the
older read of that ID has returned, and no new beat of that ID is issued
meanwhile, so replays never flood the NIC lane. The R path needs only a
two-entry skid buffer. A burst that waits behind a blocked ID leaves the AR
register for the replay queue as one entry, so other IDs keep streaming.
It leaves once the fresh reads of its ID have cleared the pipeline. If a
read waits behind it before then, its last beat is issued as a fresh read
instead, the one exception to the rule above, and is dropped behind them.

A new burst is taken at the AR port only while the replay queue holds a
slot for it and one for the head in front of it, beyond a slot for every
fresh read in flight, and never while the head waits to leave for the
queue. Otherwise ``axi_arready`` is low. A taken read thus never waits
behind one that can neither issue nor park, and the read-hit bound holds
however full the queue is.

Protocol
========

Lines are held in I, S or E, never M. The way chosen for a fill is marked P
(pending) from the miss until its fill completes, and lookups and
replacement skip it. The interface specification gives every message and
response. The points below are the ones that shape the structure.

- Read miss. The miss goes back through the table stage and allocates an
  entry there, or joins the entry that already holds its line. Only the
  oldest pending read of an ID allocates, and a write beat takes an entry
  whenever two or more are free but never the last one, so the read that
  younger ones wait for can always allocate. The bank picks the victim way (an invalid way first, else
  pseudo-LRU), moves a valid victim into a victim slot and reserves a fill
  slot. The top sends RdShared, and CleanEvict for
  a moved victim. GO and data may come in either order. A fill slot is freed
  when its line is installed, or when its data moves to the entry's merge
  word after GO-I, and never waits on read order.
- Write. Beats merge into an entry (masked writes of data and byte-valid
  bits). An entry's first beat writes its whole byte-valid word, so no bit
  survives from the entry's previous use. The entry closes on a full mask,
  on its close timer, or when a read or snoop to its line arrives. After a
  beat joins an open entry, the table reads the entry's byte-valid word back
  in a cycle that the host lane leaves free, and a full word closes the
  entry. When that is, and which later beats merge into the entry, the
  interface specification states (section Requests sent for NIC requests).
  A closed entry invalidates any copy in its bank, waits while a victim
  slot holds the line, and sends RdOwnNoData (full mask) or RdOwn
  (partial). Host data for RdOwn is written under the inverted mask and
  goes ahead of W beats at the merge macros' write port. The entry holds
  the line modified once it has the GO and, after RdOwn, the merged data.
  It then sends DirtyEvict and answers GO_WritePull from the merge macros.
- Snoops are answered from the tag state, the victim and fill slots and the
  table. A modified entry forwards its data. A snoop that finds a RdOwn with
  its GO but not its data waits in the entry, off the H2D request path. A
  snoop that misses the tags and the table never touches a data macro.
- Same address. A new request to a line with a table entry, a victim slot or
  a P way waits behind it, and at most one D2H request is outstanding for a
  line. Snoops and D2H responses and data never wait for a D2H request, so
  H2D requests always drain.

D2H tags are the table entry for RdShared, RdOwn, RdOwnNoData and
DirtyEvict, and 32 plus twice the bank plus the slot for CleanEvict. The
agent relies on five host rules, stated in the interface specification.

Protocol models
---------------

The message protocol and the table pipeline are model-checked in Murphi,
and ``make model`` runs both outside CI, with the reference model's
self-test.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Scope
     - Left out
   * - Messages
     - Two lines sharing one cache way, one read entry with its fill slot,
       one write entry, one victim slot, two NIC reads, one snoop in flight.
       The host is an abstract directory that keeps the host rules, and a
       message that its target does not expect is an error. Data is a
       version number, with at most two writes a run. Checks ownership,
       data, one request a line, B after the data, and liveness. No error,
       about 7 million states in about 3 minutes
     - GO-M (taken as GO-E), same-ID order, bursts, byte strobes, table
       capacity, resets, unexpected messages
   * - Pipeline
     - One bank, two sets of two ways, four lines, the tag word of each set,
       the four-entry tag write buffer with its bypass, drain and credits,
       one fill slot, one victim slot, one read entry and its replay, every
       stage from AR to RSP in step. Checks that no invalidation or install
       is lost, that no lookup hits unwritten data, that host work waits at
       most 8 cycles at ARB and that a read leaves ARB with at most one
       cycle of delay. No error
     - Cut down to 12 NIC reads, 3 snoops and 3 misses after reset, since
       the full model ran past five minutes. Same-ID order, bursts, R
       back-pressure, the pseudo-LRU choice, SnpData, SnpCur, write-entry
       invalidations, victim data and the response slots

Each model was also run with one fix at a time taken out, and each such
copy failed on the fault that the fix is for (SR-01 to SR-05, DR-01,
DR-02, DR-04, DR-07, and data written before the tag).

The first versions of the models found these faults in the rules, and the
rules were changed as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Id
     - Counterexample
     - Rule
   * - MP-1
     - A snoop passes a RdOwnNoData at the host and is answered RspIHitI.
       The GO-E follows and the device holds the line modified, while the
       late RspIHitI tells the host that the device holds nothing.
     - Host rule 3 covers every GO-type message: none for a line while a
       snoop of it is pending.
   * - MP-2
     - A read gets GO-I and its data, a host core then writes the line, and
       a second read joins the entry and returns the old data.
     - No read joins an entry after its GO-I or GO-Err. It waits for the
       entry to be freed and looks up again.
   * - MP-3
     - A full write loses its line to SnpInv before DirtyEvict (SR-04). A
       partial write of the same line sends RdOwn, and the host answers with
       memory data before the forwarded data has arrived, so the first
       write's bytes are lost.
     - Host rule 5: a request for a line is answered only once the host
       holds the data of every earlier snoop response and pull of that line.
   * - MP-4
     - A GO_WritePull is in flight when a SnpInv of the same line arrives.
       The device forwards the line and then answers the pull bogus, and the
       host receives modified data for a line it has already closed.
     - Host rule 1 covers every GO-type message: no snoop of a line while
       one of them is in flight.
   * - PL-1
     - A snoop miss, an ALLOC answered RETRY and a FILL_DATA that does not
       install each spent a credit but changed no word, and the credit never
       came back.
     - Every credited operation pushes its set word into the tag write
       buffer, changed or not, so its credit returns through the drain.
   * - PL-2
     - A replay given the bank at every yield kept a SnpInv waiting more
       than 8 cycles.
     - A replay takes the bank only through the normal yield rule.
   * - PL-3
     - A run of tag-writing operations used up the credits, and host work
       waited for the drain, which needs a cycle with no lookup.
     - A full tag write buffer takes the bank for one cycle, and host work
       waits at most 8 cycles at ARB, the credit round trip included.
   * - PL-4
     - The install needs the set word for its read-modify-write, and no
       operation was named to read it.
     - Whichever of FILL_DATA and FILL_GO completes the pair installs. It
       reads the set word in TRD, pushes the new word at TCM and writes the
       data macros in its own DRD cycle.

Each finding has a directed case in the testbench: ``mp1_snoop_before_nodata_go``,
``mp2_read_after_goi_core_write``, ``mp3_rdown_after_forward`` and
``mp4_snoop_after_writepull`` in the races run, and ``pl1_credit_return``,
``pl2_snoop_beside_replays``, ``pl3_tag_write_run`` and
``pl4_install_either_order`` in the second_review run. MP-1, MP-3 and MP-4
were faults of the host rules, so their cases run the counterexample's
scenario with a host that keeps the rules and check the agent's answer.

Register ring
=============

The ring passes 32-bit words with a valid on ``ring_clk``. A frame is a
header (hop count, read or write, register address) and a data word. The
node whose hop count has reached zero takes the frame and puts its answer
in place. Its ring path is 6 ``ring_clk`` cycles deep for every word, which
is enough for the whole access to the core registers, and frames must be at
least 8 ``ring_clk`` cycles apart. The node crosses to ``clk`` with a
four-phase request and acknowledge through ``dca_sync``, holding address and
data stable while the request is up. The ring side also sees ``rst_n``
through a synchronizer, and an access that overlaps a core reset is answered
not ready. After its own reset each side waits until it sees the other idle.
The register that holds read data has no reset and is loaded only by an
access, so a core reset after the acknowledge cannot change the answer. The
registers are the control word (close timer, counter enable), the status
word (tag sweep done), four event counters and the error log.

Partition interface
===================

The partition's request is registered inside it at the end of XBR, and its
response leaves its output register exactly four cycles later for every
operation, whether or not it returns data. Encodings are in ``dca_pkg``.

.. list-table:: ``dca_bank`` ports
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan enable and the partition's two chains
   * - ``req_valid``
     - in
     - 1
     - An operation is issued this cycle
   * - ``req_op``
     - in
     - 4
     - ``BANK_*`` operation
   * - ``req_set``, ``req_tag``
     - in
     - 6, 32
     - Set and tag of the line
   * - ``req_snoop``
     - in
     - 3
     - Snoop opcode for ``BANK_SNOOP``
   * - ``req_state``
     - in
     - 2
     - Granted state for ``BANK_FILL_GO`` and ``BANK_FILL_GOI``
   * - ``req_slot``
     - in
     - 1
     - Fill or victim slot
   * - ``req_ref``
     - in
     - 8
     - Opaque tag, returned on ``rsp_ref``
   * - ``req_fill_data``
     - in
     - 512
     - Shared fill bus, read by ``BANK_FILL_DATA``
   * - ``rsp_valid``, ``rsp_op``, ``rsp_ref``
     - out
     - 1, 4, 8
     - Response to the operation issued four cycles earlier
   * - ``rsp_status``
     - out
     - 4
     - ``BST_*`` status
   * - ``rsp_line_state``
     - out
     - 2
     - State found (I, S or E)
   * - ``rsp_slot``
     - out
     - 1
     - Fill slot reserved by an allocation, or the slot the operation named
   * - ``rsp_victim_slot``, ``rsp_victim_addr``
     - out
     - 1, 40
     - Victim slot and line address of a moved victim, for CleanEvict
   * - ``rsp_bogus``
     - out
     - 1
     - Victim data is stale (slot was snooped)
   * - ``rsp_data``
     - out
     - 512
     - Line from the output register
   * - ``rsp_install``, ``rsp_install_slot``
     - out
     - 1, 1
     - A fill was installed this cycle, and its slot
   * - ``rsp_tagbuf_free``
     - out
     - 1
     - One tag write buffer entry drained this cycle (credit return)
   * - ``rsp_ready``
     - out
     - 1
     - Tag sweep finished, the bank accepts operations

.. list-table:: Operations
   :header-rows: 1
   :widths: 20 80

   * - ``req_op``
     - What the bank does and returns
   * - ``BANK_READ``
     - Lookup (P ways never hit). HIT with the line and its state, and the
       pseudo-LRU updated, or MISS.
   * - ``BANK_ALLOC``
     - Lookup again, and on a hit as READ. On a miss it chooses a victim
       among the ways not in P. RETRY when there is no such way, no free
       fill slot, or a valid victim and no free victim slot. Otherwise it
       marks the way P with the new tag, reserves a fill slot (ALLOC, with
       the slot) and, for a valid victim, moves tag and data to a victim
       slot (ALLOC_EVICT, with the victim slot and line address). Writes the
       tag.
   * - ``BANK_SNOOP``
     - On a tag hit, SnpInv takes the line to I, SnpData takes E to S and
       SnpCur changes nothing, and the status is HIT with the old state. A
       victim slot that holds the line is marked snooped (VICTIM_HIT). A
       granted but uninstalled fill is turned into GO-I by SnpInv, or from E
       to S by SnpData (FILL_HIT, with the granted state). Anything else is a
       MISS. A snoop never reads a data macro. Writes the tag.
   * - ``BANK_INVAL``
     - Invalidates the line if held and not P. VICTIM_HIT if a victim slot
       holds the line (the top waits and retries), else HIT or MISS. Writes
       the tag.
   * - ``BANK_FILL_DATA``
     - Writes the fill bus into the named fill slot. OK.
   * - ``BANK_FILL_GO``
     - Marks the slot granted with the given state. Once the slot has data
       and GO, the bank writes the eight data macros in a cycle with no data
       read, then the tag (S or E) through the tag write buffer, then pulses
       ``rsp_install`` and frees the slot. OK.
   * - ``BANK_FILL_GOI``
     - GO-I, a fill turned GO-I by SnpInv, or GO-Err: returns the slot's data
       (DATA), or nothing for GO-Err (OK), frees the way (P to I) and the
       slot.
   * - ``BANK_VICTIM_PULL``
     - Returns the victim slot's data with ``rsp_bogus`` set if it was
       snooped, and frees the slot. DATA.
   * - ``BANK_VICTIM_DROP``
     - Frees the victim slot. OK.

The bank does not know its own number. It returns the victim's tag and set
in ``rsp_victim_addr``, and the top completes the line address from the bank
number before it sends CleanEvict.

Floorplan
=========

.. code-block:: text

              north edge: AXI pins on M7 over the centre
   +-------------------+--+-------------------+------+
   | u_bank0 (MX)      |  | u_bank1 (R180)    |      |
   |                   |  |                   | east |
   |          pins ----+  +---- pins          | strip|
   +-------------------+--+-------------------+      | east edge:
   | ring, merges | table, AXI | crossbar | CXL port | CXL pins on M6
   +-------------------+--+-------------------+      |
   |          pins ----+  +---- pins          |      |
   |                   |  |                   |      |
   | u_bank2 (R0)      |  | u_bank3 (MY)      |      |
   +-------------------+--+-------------------+------+
    clk pin at the south-west corner

- The die is 400.248 x 285.660 um (1.40 to 1, wide side north, 114,335
  um2). The area set at RTL freeze, 114,347 um2, is the ceiling. The
  outline script takes that area and the aspect of 1.40, rounds the band
  down to whole row pairs (272 rows, 73.44 um), makes the height two
  partition rows and the band, takes the width in whole sites from the
  area, and gives what is left past the columns to a strip of top area
  along the east edge (26.784 um, of which 24.8 um carries rows).
- The partitions stand in the quadrants, each with its pin edge against the
  band and its pin group at the inner end, next to the crossbar: ``u_bank0``
  MX and ``u_bank2`` R0 in the west column at the west edge, ``u_bank1``
  R180 and ``u_bank3`` MY in the east column. The vertical gap between the
  columns is a plain channel of 10.8 um, widened by part of a site until the
  mirrored copies' pins meet the top's M3 tracks.
- A copy mirrored about its vertical axis keeps its pins on track only if
  they all lie on one vertical layer, so every partition pin is on M3. For
  a copy at x0, mirrored, a pin at x stands at x0 + w - x, which is on the
  grid (0.036 um pitch, 0.009 um offset) when x0 + w is 0.018 um modulo
  0.036 um. The top's partition script checks every pin after placing.
- The band (73.44 um) runs across the die between the partition rows. Its
  west end holds the ring node, its centre the AXI slave, the table and the
  arbiter, and the crossbar stands in front of the four pin groups at the
  middle of the die. The nine merge macros stand in one row at the band's
  mid-height, centred between the west edge and the westernmost partition
  pin. East of the pin groups (run r19) the row took M1 to M4 out of the
  band where the CXL channels and the east crossbar meet, and the cut there
  reached 5,497 nets against 1,779 usable M4 and M6 tracks; west of them
  (run r20) the trial global route's crowded area fell from 13% to 3% of
  the die. The east half of the band carries the CXL port's logic.
- The east strip (26.784 um wide, full height) holds the CXL port's
  registers beside their pins. It is top area, a row halo clear of the east
  column, and not a channel.
- Partitions route up to M5. The top routes up to M7 and may cross the
  partitions on M6 and M7, where no repeater can stand, so no such wire is
  longer than about 150 um.
- The AXI pins lie on M7 over the north edge, above the AXI slave. The CXL
  pins lie on M6 on the east edge around the band's middle. The ring pins
  lie on the west edge at the band, and the clock, reset and scan pins on
  M7 at the south-west corner.
- Fill data goes to all four banks on one shared 512-bit bus, and response
  data is merged per side (banks 0 and 1 north, 2 and 3 south).

Cuts across the band
--------------------

A vertical cut through the band is crossed on the horizontal layers M2, M4
and M6. The floorplan counts the nets that span each cut every 5 um of the
band on M4 and M6 tracks, from the placed pins and the netlist, and records
the counts with the run (``make top-cuts``). The count takes every net
whose pins lie on both sides, so cells spread along the band count against
every cut between them. The judge of a floorplan is the trial global route
after placement (``make top-routability``) and the flow's global route,
whose overflow and crowded areas are recorded with each run.

Pin groups
----------

A partition has 1,154 signal pins. With a pin on every M3 track (0.036 um)
the group takes 41.5 um of the pin edge, at its east end. Every M3 track
under the group then carries a pin's wire down, so the port buffers and
the wires that turn west from them need the rows under the group: a partial
placement blockage keeps those 8.1 um at 25% of the sites. Packed in one
line under the pins, the buffers had left the group's west end at 148% of
its horizontal tracks in the partition's global route.

Power
=====

- The partitions have M1 and M2 rails and M5 straps, and the M5 straps are
  their supply pins. The straps are 0.312 um wide on a 5.4 um pitch, set
  from the drop along a strap over a data macro.
- The top has M1 and M2 rails and M5 straps in the band, and M8 and M9
  straps over the whole die, 2.0 um wide (the layers' widest) on a 6 um
  pitch for each net, since M8 and M9 have the same 0.4 ohm a square as
  the lower layers. The M9 straps are the top's supply pins, where the
  bumps land. Via stacks join the M8 straps to the partitions' M5 pins and
  to the band's M5 straps, which stop 2 um short of the partitions. With
  the partitions' pins on M5 as well, straps at the edge had stood over
  them (run r11); the halo is kept, and the strip's straps run at full
  height.
- The merge macros' M4 supply pins join M5 straps of their own, 1.08 um
  apart over each macro, and the partition macros' M4 pins join the
  partition's M5 straps.
- Static IR drop is at most 2% of the supply on each rail over both levels,
  since their drops add. We give each partition 0.5% and the top 1.5%
  (3.5 mV and 10.5 mV of the 0.7 V typical supply).
- The top's analysis is fed at bump sites on a regular pitch over M9, never
  over every strap. Bumps stand on a 40 um grid in a VDD and VSS
  checkerboard, and each 16 um pad feeds the straps of its net that it
  covers along the whole chord over them. The top reads 1.433% on VDD and
  1.332% on VSS (run r23).
- A partition's analysis is fed only at the top's via sites on its M5 pins,
  so that the drop along its straps counts in its own share. The routed
  partition reads 0.185% there (run r23).

.. list-table:: Power for IR analysis
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Each
     - Count
     - Total
   * - fakeram_256x64
     - 2.5 mW
     - 8 a partition
     - 20 mW a partition
   * - fakeram7_64x256
     - 3 mW
     - 1 a partition
     - 3 mW a partition
   * - fakeregfile_64x64
     - 1.5 mW
     - 9 at the top
     - 13.5 mW
   * - Macros of the block
     -
     -
     - 105.5 mW

Logic power comes from the workload run on the final netlist. We expect
about 8 mW of logic a partition, so a partition draws about 31 mW and
44 mA, an estimate until that run.

Clock tree
==========

- The ``clk`` pin is at the south-west corner. The trunk runs from it up
  over ``u_bank2`` on M7 (about 110 um, no repeater) to the band's west end,
  then along the band to its centre with repeaters in the band only.
- From the centre the tree branches symmetrically, west and east to the
  middle of each column, then north and south to the four partition clock
  pins at the middle of their pin edges.
- SRAM clock pins hang on the register tree, not on a separate macro tree.
  Each is taken from the tree level that brings it nearest a planned
  arrival ahead of the registers' mean at SS (35 ps in the partition,
  20 ps at the top, SRAM clock schedule below), so that the clock schedule
  meets most of the SRAM inputs' hold.
- The targets are at most 600 ps of insertion delay and at most 100 ps of
  skew over every register and macro clock pin of all five instances, at
  each corner. The budget read of the design review estimated 440 to 530 ps
  of insertion at the slow corner.
- The partition's own tree has its mean register clock arrival at 287 ps
  at SS (155 ps at FF) with its pins on M3, by its tree report in run r26.
  In place, with the partition's clock pin driven by the trunk and the
  trunk balanced to 286 ps (run r23's figure), the flat timing of run r26
  found the copies' registers 25 ps later than the top's, so the trunk is
  balanced to 311 ps behind the partition clock pins. That leaves about
  210 ps for the top's trunk and branches to the partition clock pins,
  whose buffers are SLVT, and the top's own registers are balanced to the
  same arrival. Over all five instances on the routed layout the latest
  register or SRAM clock pin is reached in 571.6 ps at SS (350.5 ps at
  FF), with 79.9 ps of skew at SS (44.3 ps at FF), the SRAM offsets
  included (run r26).
- ``ring_clk`` enters on the west edge and clocks only the ring node.

SRAM clock schedule
-------------------

An SRAM input is launched by a flop on the register tree and captured at
the SRAM clock pin. With the pin at the registers' mean arrival, the hold
check at FF reads

.. code-block:: text

   launch clock (early, 0.95) + clock to output + logic
     >= SRAM clock (late, 1.05) + 8 ps + 20 ps (typical-only view) + 50 ps hold

A scan flop's clock to output is 36 to 42 ps at FF and the write-data
select adds 15 to 35 ps, so the 78 ps on the right leave the longest input
about 16 ps short and the shortest about 42 ps short once the clock's
variation is counted. Run r24 padded them with 852 hold buffers in each
partition and 457 at the top. We clock every SRAM early instead, by an
offset d at SS, which the tree gives at FF scaled by 0.53 (151.1 ps
against 286.1 ps of mean arrival in the partition of run r23). Hold-free
inputs would need d of about 85 ps, more than the skew cap allows, so the
schedule takes the largest offset that stays under the cap and the hold
repair pads the inputs that still fail.

- Skew. The cap spans every register and SRAM clock pin of all five
  instances. Trial layouts at SS (late arrivals) had the top's registers
  from 505.7 to 574.5 ps and the partitions' from 530.5 to 566.5 ps, so
  the earliest SRAM could stand no earlier than about 474 ps. With
  d = 45 ps at both levels the spread was 116.4 ps, and with 45 ps in the
  partition and 20 ps at the top 100.2 ps. We take d = 35 ps in the
  partition and d = 20 ps at the top, which gave 79.9 ps at SS and 44.3 ps
  at FF (run r26).
- Hold at FF. The partition's SRAM inputs gain 19 ps and the top's 11 ps.
  The SRAM inputs left short are padded; ``make cell-classes`` counts
  them (274 hold cells a partition and 60 at the top in run r26, against
  852 and 457 in release 1.0).
- Setup of the write, address and enable paths at SS. These lose d. Their
  worst slack at placement was 239 ps in the partition, and the merge
  macros' inputs are driven from the table's registers beside them, so
  35 and 20 ps are well within both.
- Setup of the read paths at SS. These gain d. The tag read into the
  compare, the longest stage, had 175 ps.
- Hold of the read paths at FF. The SRAM's clock to output is 218 ps,
  196 ps early with the derate, far above any skew.
- Scan shift. The SRAMs are on no chain, and the shift mode uses the same
  tree, so its hold at the SRAM inputs gains the same offset.
- Partition views at the top. The offset is inside the partition. Its
  views carry the internal timing from pin to register and from register
  to pin, which the offset leaves alone.

The clock tree scripts find every SRAM clock pin by its master. In the
partition each pin gets a buffer beside its channel and one up the tree,
placed at the level whose arrival at SS comes nearest the registers' mean
less d. At the top the pin's buffer stands beside the nearest leaf driver,
and its input is taken from that driver's feed or a level above, again
nearest the mean less d. The tree report lists each pin's arrival at both
corners, and ``make clock-skew`` measures the spread with the SRAMs in.

Verification
============

The interface specification and the transaction-level reference model
(``model/``) are the references for the RTL. The self-checking testbench is
written from the specification, not from the RTL, and drives only the ports
of ``dca_top``.
It has a NIC model, a host model that keeps the five host rules, a ring
master and a scoreboard. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - Read hits at one a cycle over all banks with a snoop every other
       cycle. Prints ``FIGURE read_hit_latency_cycles`` and
       ``FIGURE hit_throughput_gbps``, and gives the activity for power
   * - ``traffic``, ``stress``
     - Random reads, writes and snoops, then with back-pressure and bursts
   * - ``races``
     - Snoops at each step of a miss, a write and an eviction, a snoop to
       one of a bank's two granted fill slots, reads in the last free
       entries beside a table of held writes
   * - ``ordering``
     - Same-ID bursts, R and B back-pressure, the close timer at 0, masks
       that several beats fill and the beats of the line that follow them,
       several masks filled while closing entries hold the byte-valid port,
       in entries 0 to 8 and again with 10 to 13 entries held below them
   * - ``errors``
     - GO-I, GO-Err on reads and writes, malformed bursts, unexpected H2D
       messages, H2D data just before and after the GO-Err of its request,
       a forwarding snoop to every entry that a write can take
   * - ``ring``
     - Every register, the counters, the least frame spacing
   * - ``resets``
     - Each reset alone in mid-traffic and at its minimum length, both
       together, an access in the first cycle after each, and each reset in
       each cycle of a ring transfer
   * - ``review``, ``second_review``
     - One directed case for each finding of the design review that a
       simulation can show

Besides the sign-off command, the project's own scripts run a scan shift
simulation through every chain, a four-state simulation that checks that
no control output is unknown after reset, flat timing across both levels,
the SLVT share of each level, the floorplan rules (utilization, keep-outs,
pin sides, macro orientation, routing layers, scan flops), the channel
widths and band cuts, and the absence of fakeram_256x128.

The partition has a bench of its own, ``dca_bank_tb``, which is its design
bench: at a release its mutants count by that bench alone. The top never
reads a bank's ``rsp_ref`` or ``rsp_op``, or bits [1:0] of
``rsp_victim_addr``, so the top's bench could catch at most 24 of the
partition's 30 drawn mutants. The partition's bench checks every answer
field in every cycle (held while ``rsp_valid`` is low, as the interface
specification settles), and its ``workload`` run keeps the two-to-one mix
of read hits and snoops at the most one partition port sustains (read,
snoop, read, idle), about twice one bank's share of the top's workload, so
its power errs high. The top's bench stays on as the partition's extra
bench.

Surviving mutants, with both levels above the bars (the partition 27 of 30
and 19 of 20 in control logic by its own bench, the top 29 of 30 and 18 of
20 in run r37):

- In the partition: bit 1 of the victim line-address hash
  (``rsp_victim_addr[1:0]``, which the top rebuilds from its bank number
  and the interface leaves open), ``way_open[2]`` in replacement (it
  changes the victim only when ways 2 and 3 are both pending, which needs
  both fill slots, so the allocation retries anyway), the tag SRAM's chip
  enable held high (it adds only reads in cycles with no lookup, whose data
  nothing uses), and in control logic the data-macro read on a miss (it
  loads ``rsp_data`` in an answer that carries no data).
- In the top, reached by no test: the replay queue's bank hash for slot 7
  and its burst merge (they change only order and timing), and the error
  bit of table entry 23 set by every response in ``W_OWN_WAIT``. Entries
  are taken lowest first and a write never takes the last free one, so
  entry 23 only ever holds reads.

Sizes and margins
=================

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Size
     - Count
     - Area
   * - fakeram_256x64
     - 16.72 x 42.0 um
     - 8
     - 5,618 um2
   * - fakeram7_64x256
     - 33.25 x 46.8 um
     - 1
     - 1,556 um2
   * - Standard cells (24,000)
     -
     -
     - about 3,200 um2
   * - Total at 54% utilization
     -
     -
     - 19,210 um2

The partition's core area at 54% is 19,210 um2 (about 19,300 um2 with its
taps). Its width is set by the row of data macros: eight macros of 16.72 um,
four pin channels of 8.64 um, three gaps of 2.16 um between pairs and 2.16 um
at each end make 179.1 um. The height is the larger of the area over that
width (107.3 um) and the macro stack (2.16 + 42.0 + 10.8 + 46.8 + 2.16 =
103.9 um, with 10.8 um between the data macros and the tag macro for the
output register). With a margin of 1.08 um at each edge the partition is
about 181.3 x 109.5 um. Its height is a whole number of double rows (0.54
um) and its width a whole number of sites (0.054 um), so the MX copies keep
the rail order and the site grid.

Top band
--------

The band holds nine merge macros (8.36 x 28.0 um, 234 um2 each, 2,107 um2)
and about 3,500 um2 of cells. Its height is the largest of three figures:

- area: the cells at 45% utilization and the macro row with its halos and
  channels, over the die width, about 33 um,
- the merge macro row: 28 um, its halos and two rows of cells on each side,
  about 33 um,
- the east cut: the 1,204 CXL wires at 27.3 usable M4 and M6 tracks a
  micron, 44 um.

These give a band of 44 um, set by the CXL channels. The east half of the
band needs more than that for its crossbar traffic, as the cut counts show,
so the band height stays open until that cut is resolved. The band is sized
again at RTL freeze from the synthesized area plus the hold buffers and
repeaters, and from the recorded cut counts.

Die
---

The architecture's first estimate was about 92,000 um2, near 360 x 256 um.
Two figures found since make it larger: the row of facing data macros sets
the partition width at 181.3 um, and the CXL channels need a band of 44 um.
With a plain channel of 10.8 um the die is 2 x 181.3 + 10.8 = 373.5 um wide
and 2 x 109.5 + 44 = 263 um high, about 98,000 um2 at 1.42 to 1. This is
the planned outline, to be confirmed at RTL freeze from the synthesized
areas and the band's cut. The outline is not enlarged after that.

First synthesis
---------------

The first synthesis of each level gave cell counts far from the plan, in
opposite directions. The partition holds far fewer cells than planned, and
the top far more, mainly in its wide data registers around the table, the
crossbar and the ports. The top gave 58,834 cells with 32 table entries and
52,295 with 24, the smallest size allowed and so the nearest to the
estimate, so ``PRT_ENTRIES`` is 24. The sizes above are derived again from
the synthesized areas at RTL freeze, as the requirements ask, and not by
padding or cutting logic. The estimate of 16,000 cells for the top (18,000
by a count of its register list) did not hold, and the plan's figures for
the band follow the synthesized area from here on.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Planned cells
     - First synthesis
   * - Partition
     - 24,000
     - 10,717 (3,760 flops, 2,003 um2 with scan)
   * - Top, 32 entries
     - 16,000 (18,000 by register count)
     - 58,834 (about 7,800 um2)
   * - Top, 24 entries
     - 16,000
     - 52,295

Placed cells
------------

A level places more cells than it synthesizes, and almost all of the
difference is buffering that the layout needs at the slow corner and for
hold. We plan each level's placed standard cells as

.. code-block:: text

   placed = S + P + R + C + H

- S is the synthesized standard cells, macros and partitions aside.
- P is the port and scan cells: a buffer on each of the partition's
  signal ports, a buffer on each top input that meets logic, tie cells
  split to their fanout limit, lockup latches and scan-out buffers.
- R is the repeaters at SS. Every net of more than 8 loads gets a tree of
  buffers of 8 loads each, counted on the synthesized netlist with
  ``scan_en`` at every scan flop, and every net longer than 150 um at global
  placement gets one repeater for each 150 um. At SS a BUFx4 reaches the
  320 ps slew limit at 150 to 180 um of wire on the kit's average RC, and
  150 um is also the longest wire that the top runs over a partition.
- C is the clock buffers: one leaf buffer for every 20 sinks of a clock,
  1.25 buffers in the tree for each leaf buffer, one buffer for each SRAM
  clock pin, and the top's trunk and branches to the partitions (19).
- H is the hold cells that the clock schedule, the scan order and the
  port budgets leave (Timing margins below). In the partition they are
  the SRAM inputs that the 35 ps offset leaves short, about one input in
  three, and about one cell for every five steps of a chain between leaves
  of the tree. At the top they are the AXI and CXL input bits, whose
  outside minimum of 0 at the top's mean leaves each short by its flop's
  hold and the 8 ps uncertainty (about one cell a bit), and a few SRAM
  inputs. The rates are measured on the layouts of run r26.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 34 22 22 22

   * - Input
     - ``dca_bank``
     - ``dca_top``
     - Source
   * - Synthesized standard cells (S)
     - 10,708
     - 51,581
     - synthesis of the frozen RTL
   * - Port and scan cells (P)
     - 1,149 port buffers, 119 ties, 2 scan-out buffers
     - 290 input buffers, 41 ties, 8 lockup latches, 12 scan-out buffers
     - placement
   * - Fanout buffers at 8 loads a buffer
     - 1,705
     - 10,480
     - synthesized netlist
   * - Repeaters on nets over 150 um
     - 124
     - 212
     - global placement
   * - Clock sinks
     - 3,760 on ``clk``
     - 11,562 on ``clk``, 269 on ``ring_clk``
     - synthesized netlist
   * - SRAM clock and trunk buffers
     - 18
     - 18 and 19
     - clock tree scripts
   * - SRAM input pins
     - 856 (eight data macros of 74, the tag macro's 264), 0.32 hold cells each
     - 1,278 (nine merge macros of 142), 0.05 hold cells each
     - macro views, run r26
   * - Scan steps between leaves, input bits
     - 211 steps, 0.22 hold cells each
     - 1,317 AXI and CXL input bits, 0.94 hold cells each
     - clock tree hook, synthesized netlist, run r26

.. list-table:: Planned placed cells
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - ``dca_bank``
     - ``dca_top``
   * - Synthesized (S)
     - 10,708
     - 51,581
   * - Port and scan (P)
     - 1,270
     - 351
   * - Repeaters (R)
     - 1,829
     - 10,692
   * - Clock buffers (C)
     - 253
     - 778
   * - Hold cells (H)
     - 320
     - 1,302
   * - Placed cells
     - 14,380
     - 64,704

Over all levels that is 64,704 + 4 x 14,380 = 122,224 placed cells. Every
figure is an estimate. The clock rates are measured: the partition's tree
has 182 leaf buffers for 3,760 flops, and a tree of the top on the new
outline 580 for 11,562 flops. The fanout rule is the coarsest input. It
gives the partition 1,705 buffers where its routed layout has 1,100, and
the top 10,480 where its routed layout has about 11,000.

Release 1.0 planned five hold buffers on each SRAM input, 21,410 over all
levels, and placed 21,820 hold buffers, so the total of 139,276 cells
matched a plan of 143,152 while the buffers stood elsewhere: most on scan
and data inputs of flops (run r25). Release 1.1 removes them at their
causes, and the hold term now counts what is left. The placed-cell check
(``make cells-all``) holds each level's final or placed count to its plan
within 10%, and the total with it.

RTL freeze and outline
----------------------

The RTL is frozen at commit ``6d32be0``. From there on an RTL change needs a
reason from a report, a review or a failing test. The two changes made just
before the freeze came from the top's placement report: the D2H response
room is registered a cycle ahead of the arbiter, and the D2H request
register follows the table's candidate while it is empty. The freeze commit
itself starts the check of the first change after the first reset, because
gate simulation from an all-ones start failed it before any reset; the
synthesized netlist is unchanged by that.

The outline follows from the partitions and the band:

- The partition is 181.332 x 106.110 um. At 54% its cells would fit a lower
  core, but the macro stack (103.9 um) sets the height, so it stands at
  49.3% at the outline and 52.7% routed.
- The die width is two partitions and a plain channel of 10.8 um: 373.464 um.
- The band is sized from the synthesized cell area at 24% utilization,
  93.96 um. At 35% (68 um) the routed top's global route left 29,785 gcell
  edges short of tracks, because the top holds three times the planned
  logic and all AXI, CXL and partition buses end in the band.
- The die is 373.464 x 306.180 um, 114,347 um2, at 1.22 to 1 with the wide
  side north. This misses the planned 1.4 to 1 and 98,000 um2. The outline
  is not enlarged from here on.

Port budgets of the top
-----------------------

Budgets are the delay outside the block, counted from the mean clock
arrival at the port registers. The block keeps the rest of the period less
the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``axi_*``
     - ``clk``
     - 440 ps
     - 772 ps, for up to 110 um of wire from the north edge to the band
   * - ``cxl_*``
     - ``clk``
     - 625 ps
     - 587 ps, for the short way from the east edge into the band
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 5.96 ns
   * - ``rst_n``, ``scan_*`` in ``func``
     - ``clk``
     - 625 ps
     - 587 ps
   * - Every port in ``shift``
     - ``clk``, ``ring_clk``
     - 5 ns
     - 4.96 ns

Port budgets of the partition
-----------------------------

The crossbar side of the partition is a register-to-register path that
spans two levels. A request is launched from a top register in XBR and
captured in the partition's request register at the end of that cycle. A
response leaves the partition's output register in RSP and is captured at
the top at the end of that cycle. Of the 1,212 ps that remain after setup
uncertainty we give the top the long part, because it carries the wire
along the band and the response select.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Path
     - Top
     - Partition
     - Work in the partition's share
   * - ``req_*`` into the request register
     - 700 ps
     - 512 ps
     - Input buffer, up to about 40 um of wire, setup
   * - ``rsp_*`` from the output register
     - 650 ps
     - 562 ps
     - Clock to output, the output register's wire to the pin, output
       buffer
   * - ``rst_n`` into the reset register beside the pins
     - 625 ps
     - 587 ps
     - Input buffer and the reset register
   * - ``scan_in`` into the chain's first flop
     - 1,000 ps
     - 212 ps
     - Input buffer and the first flop beside the pin
   * - ``scan_out`` from the chain's last flop
     - 1,000 ps
     - 212 ps
     - Clock to output of the last flop beside the pin, output buffer

The partition's constraints carry these as input delay 700 ps and output
delay 650 ps against the mean clock arrival, and 1,000 ps on the scan pins.
The early value is 0 but on the ``req_*`` inputs, which take 30 ps in both
modes. This is a budget of the crossbar cycle like the late one: the top
owes the partition 30 ps after the mean arrival before a request may
change at the pins. A request leaves a crossbar register on the same
balanced tree through a driver and the band's wire, and run r24 measured
56 ps on the earliest request into ``u_bank0`` at FF. With 0, the
partition padded 589 fill-buffer inputs with hold buffers that the top's
own path already covered. The top's hold checks at the partition pins,
against the partition's views at SS and FF, hold the top to the budget,
and the flat timing covers the whole path with both levels' clocks.

Timing margins
--------------

- Uncertainty is 38 ps for setup and 8 ps for hold, so a stage has 1,212 ps.
- Cells and nets carry 5% on-chip variation, early and late.
- The SRAM views are typical only, so every SRAM arc carries 10%, and every
  SRAM figure is an estimate. Their 218 ps clock to output becomes 240 ps
  late and 196 ps early. The derate scales delays, not checks, so their
  50 ps setup and hold stand as given. The layout's hold repair adds 20 ps
  of uncertainty at their clock pins instead, 28 ps in all with the 8 ps of
  the clock.
- The fakeram inputs need about 50 ps of hold at every corner. The SRAM
  clock schedule meets most of it by clocking the macros ahead of the
  registers (35 ps in the partition and 20 ps at the top, at SS), and the
  hold repair pads only the inputs that still fail.
- The layout repairs hold to 5 ps at FF and SS on its own estimates, and
  pads only the ends under that margin: ends that meet it get nothing
  more. In release 1.0 the repair kept 10 ps and also padded ends that
  already met it, which took most of the 21,800 hold buffers of all
  levels. Hold is judged on the extracted route by the sign-off timing
  at SS and FF with the 8 ps uncertainty, and at the top also by the
  route repair on the extracted route, which keeps the same 5 ps.
- Hold repair takes the RVT delay cells ``HB3xp67`` and ``HB4xp67`` (some
  25 and 34 ps at FF) beside the buffers, so that an end far short of hold
  takes fewer cells. The smaller delay cells stay barred, because they give
  no more than a ``BUFx2`` (13 ps).
- The flow times the shift paths in the functional mode with ``scan_en``
  left free, so that the chains get their hold repair. It leaves out hold
  from ``scan_en`` itself, which it would time from the ideal clock there
  (965 scan-enable pins of the top padded in release 1.0). The shift mode's
  sign-off times ``scan_en`` from its early budget of 0 after the
  registers' mean arrival, and the top's hold pass after the route reads
  those constraints and pads every scan-enable pin under 5 ps. The
  partition's shortest ``scan_en`` path holds without it.
- The longest stage is the tag compare: about 240 ps from the tag macro,
  the buffer bypass, the 32-bit compare, the way select and the P check,
  about 530 ps in all with variation, against 1,212 ps. The data read to
  the output register is about 300 ps.
- Setup is closed at SS, 0.63 V, 100 C, and hold at SS and FF.
- SLVT cells are at most 35% of the cells of each level and of all levels.

Release 1.2 ECO
===============

Release 1.2 narrowed ``WRITE_COUNT`` to the W beats that carry at least
one strobe. It was made as an ECO on the routed top of release 1.1, with
the RTL, model and bench changes as patches in ``eco/``, and the
partitions kept their 1.1 databases and views. Since release 1.4 those
changes stand in ``rtl/``, ``model/`` and ``tb/`` and the top is laid out
from the RTL. The ECO's patches and scripts (``eco/``,
``flow/dca_top/eco.tcl`` and ``eco_image.tcl``) stay in the tree outside
the build, and run at commit ``ec393f3``. This section describes release
1.2.

RTL patch
---------

The patch (``eco/rtl.patch``) leaves the event register ``ev_write_q``
as it is. That register still captures every beat of a well-formed burst
that the W channel hands over, gated by ``counters_enable``. What changes
is what the ring registers see: ``ev_write_q`` AND the strobe flag of the
beat that it counts.

The strobes are taken from the write buffer, not from ``axi_wstrb``. Each
buffer place stores the flag ``wb_normal`` (legal burst and any strobe
set) with its beat, in the same clock edge that sets ``ev_write_q``. The
beat went to the tail's place, and the tail then moved on by one, with or
without a beat leaving in that cycle. In the cycle in which ``ev_write_q``
is high, the flag of its beat is therefore ``wb_normal[!wb_tail]``, which
``dca_axi_slave`` gives on a new internal output, ``w_beat_strobed``. The
count is cycle for cycle the one that a count at the W handshake with the
live strobes would give, so the clearing write, ``counters_enable`` and the
wrap behave as in 1.1.

Counting at the handshake would put ``axi_wstrb`` on a path to
``ev_write_q``. After the port repeaters and the 64-input OR tree, the flag
is ready at 1,560 ps of the 1,655 ps that ``ev_write_q`` allows at SS, and
the register stands about 110 um from the flag's logic: with one gate
placed there the slack was 16 ps on placement estimates, against the
60 ps that top paths keep for flat timing. The registered flag leaves that
path alone.

The patch adds no port of the block, no register and no clock. An
equivalence run between the 1.1 RTL and the patched RTL shows that only the
next state of the ``WRITE_COUNT`` register differs (``make eco-rtl-equiv``).

Model and bench
---------------

The reference model counts only beats with a strobe set (``eco/model.patch``). The patched bench
(``eco/tb.patch``) adds four cases to the run ``ring``, since the bench already has the twelve runs
that the sign-off allows: mixed and all-low bursts, malformed bursts, beats with
``counters_enable`` low, and a clearing write that meets a counted beat. The bench drives only the
ports, and the ring's access step is not visible there. Ring frames leave the master exactly 64
``clk`` cycles apart, since the clocks are locked, so a sweep of reads, each with one beat placed an
edge later than the last, finds the access edge of the first frame. Beats are then taken two edges
and one edge before the clearing write's access and once after it, and the read that follows must
count 2. The bench must fail on 1.1's RTL (``make eco-bench-unpatched``, and the ECO
configuration's fault that holds ``w_beat_strobed`` high).

Gates
-----

The layout script (``flow/dca_top/eco.tcl``) finds the registers by query
and adds six cells, all RVT:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Cell
     - Type
     - Function and place
   * - ``eco_write_event``
     - AO221x2
     - ``ev_n | tail & wb0_n | tail_n & wb1_n``, the complement of the gated
       event, beside the counter's logic
   * - ``eco_write_tail``, ``eco_write_tail_n``
     - XOR2x1, XNOR2x1
     - ``wb_head ^ wb_count[0]`` and its complement, beside the AO221
   * - ``eco_write_count``
     - BUFx4f
     - a copy of ``wb_count[0]``'s ``QN``, beside that register
   * - ``eco_write_flag0``, ``eco_write_flag1``
     - BUFx4f
     - a copy of each strobe flag's ``QN``, beside its register

The flops have only ``QN``, so the AO221 gives the gated event's
complement, which is what the counter's logic took from ``ev_write_q``
before. Its two functional loads (the ``C`` input of one OR3 and the ``A``
input of another) move to the AO221's output. The script stops if one of
them is a buffer or an inverter, which could lead on to an ``SI`` pin. The
``SI`` load of ``ev_write_q``'s ``QN`` stays, so the chain shifts the
register as before.

The tail's path runs on into the counter's 32-bit increment, some 720 ps
of logic at SS, so it has the least slack to give. The tail gates
therefore sit beside the AO221, and their inputs arrive over buffered
wires: ``wb_head``'s ``QN`` through the existing BUFx6f copy of it with the
most setup slack, ``wb_count[0]``'s through a new BUFx4f. Loaded directly,
the head's critical ``QN`` net lost 13 to 24 ps of setup, and
``wb_count[0]``'s SDFHx1 lost 80 ps. The strobe flags are the smallest
scan flops, 120 um from the counter, and each drives its wire through a
BUFx4f. The stage fails when a path through a watched register falls
below the top's 60 ps, or below its start value where that was lower.

Each cell takes the nearest run of fill cells within 20 um of its anchor,
preferring a run of exactly its width, so that no gap is filled again.
Every start cell keeps its place and size. The nets whose pins changed
lose their wires and are routed again incrementally, and the router
keeps every other wire.

Hold pass
---------

Release 1.1's top held 5 ps of hold on the flow's estimate, but the
sign-off read 0.2 ps at FF on a scan step (``u_axi.rq_data1[449]`` QN to
``u_axi.rq_data0[444]`` SI). Both extract with the same rules, and R and C
agree within 1% per net. The sign-off's extraction puts each coupling
capacitance at the far end of a long wire piece, so its long clock wires
run about 40% slower. On this path the capture branch gained 8.7 ps and
the launch branch 4.5 ps, which took 4.1 ps of the margin, and the flow's
larger capacitance on the data net another 1.2 ps. Swapping the two
parasitic files between the two timing sessions moved the whole gap with
them.

The ECO's second stage (``flow/dca_top/eco_hold.tcl``) therefore judges
hold on the open tool's extraction of the DEF (``eco_extract.tcl``), which
reads 0.3 ps on that path. Every end under 5 ps at SS or FF gets one
BUFx2 ahead of its pin, beside its register, where its setup has 90 ps to
give. In the build of run r28 that is 50 ends: AXI write data and CXL
data inputs, merge-SRAM write masks and scan steps between AXI request
registers, none of them on the ECO's own paths. The scan steps keep their
chain order. The stage extracts the result once more and reports. Release
1.1's route repair is left as it is, so that make still rebuilds 1.1's
layout.

Timing of the new paths
-----------------------

The paths through the registers that the gates load, on the flow's
extraction before and after the gate stage (run r28):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths through
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``ev_write_q``
     - 323.0 to 263.0
     - 86.4 to 81.9
     - 32.8 to 30.3
   * - ``wb0_normal``, ``wb1_normal``
     - 151.4, 165.8 to 138.9, 156.2
     - 71.8, 44.5 to 81.6, 51.1
     - 21.1, 16.2 to 26.5, 20.1
   * - ``wb_head``
     - 71.0 to 70.1
     - 43.4 to 43.4
     - 20.5 to 20.5
   * - ``wb_count[0]``
     - 92.3 to 80.8
     - 40.3 to 45.0
     - 16.6 to 20.2

The setup figures count from the top's own register arrivals, as the
top's flow does, and keep the 60 ps that the flow holds for flat timing.
In the shift mode of release 1.2's constraints ``scan_en`` was held at 1,
so the new gates lay on no timed path into a flop there: their paths ended
at ``D`` pins that the case analysis turned off.

At the sign-off of the release run r30, the counter's worst setup path
starts at ``wb_head`` and runs through the tail gates and the AO221 into
``write_count[31]`` with +126.2 ps at SS (in 1.1, +339.1 ps from
``ev_write_q``); hold into the counter is +37.4 ps at FF, as in 1.1, and
the top's worst paths are +61.0 ps of setup and +5.0 ps of hold at FF in
both modes.

What is frozen
--------------

The ECO's sign-off configuration (``signoff/dca_top_eco.toml``) compares
the final layout with release 1.1's final top and keeps its ports, pin
shapes, pin order, outline, clock tree and placement, and the wires of M8
and M9, which carry only the power grid. Fill cells are not start cells
to the check, so the runs taken out need no exception. The netlist and the
logic are not kept, since the function changes, and the signal layers are
not kept, since the new nets are routed on them. The goals bound the
cells added to 60 and the cells moved, resized and removed to none, and
record the nets routed again.

Spare cells
===========

Clusters of spare cells stand in the base layers of both levels, put into
each level's routed database by a scripted stage (since release 1.3). A
fix found after the base layers are made can then be a metal-only change,
which keeps every cell and fill cell in its place and uses only cells that
the base already holds. The stage changes no logic, port, pin or clock.
The figures below are release 1.3's, on the partition of release 1.1 and
the ECO'd top of release 1.2; release 1.4's are in its run records.

Cluster mix
-----------

The mix follows what a fix in this block has needed. The 1.2 ECO took an
XOR2, an XNOR2, an AO221 and three BUFx4f buffers for a counter's event.
A typical late fix gates or qualifies an enable, inverts a polarity,
selects between two sources or adds a state bit. One cluster holds these
cells, all RVT and of small drive, with one stronger buffer for a long
wire:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - INVx1
     - 2
     - a polarity change, or an inverter pair for delay
   * - INVx2
     - 1
     - an inverter with more drive, or the select's complement of a mux
   * - BUFx4f
     - 2
     - a copy of a loaded net, or a driver for a wire of up to about
       120 um, two of them as the 1.2 ECO's two flag wires needed
   * - NAND2x1, NOR2x1
     - 2 each
     - gating and qualifying terms
   * - NAND3x1
     - 1
     - a three-input term
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - and-or terms with their complement
   * - XOR2x1, XNOR2x1
     - 1 each
     - parity, compare and toggle terms, as in the 1.2 ECO
   * - AO221x1
     - 1
     - the 1.2 ECO's select-and-OR in one gate
   * - AO22x1
     - 1
     - a two-input multiplexer, with its select and complement
   * - SDFHx1
     - 2
     - a state bit, the design's own scan flop
   * - TIELOx1
     - 3
     - the cluster's tie cells

That is 20 spare cells and 3 tie cells, 2.90 um2 and 199 sites (10.7 um
of row) a cluster. The x1 gates avoid the ``xp`` sizes, which the layout
flow does not use, so a fix may take any spare cell without a new
exception.

Grid
----

The 1.2 ECO's flag registers stood 120 um from the counter, and each of
their wires needed a buffer of its own. A spare gate more than about
40 um from its loads costs a fix a similar wire. We therefore start from
clusters at most 50 um apart wherever rows hold logic.

The stage (``flow/spare.tcl``) cuts each level's core into equal tiles
no larger than 40 um on a side. A tile that holds at least 30 logic cells
(not fill, decap, tap or tie cells) gets a cluster, anchored at its logic
cell nearest the tile's centre, so that an anchor always lies in rows
among the logic it serves. Tiles over macros only, or over the
partitions in the top, hold no logic and get no cluster. The stage
reports each cluster's anchor, its count of logic cells and the units
that hold them, and two figures: the largest distance from any logic cell
to its nearest anchor, and from any anchor to its nearest neighbour.

A 45 um tile gave the top 31 clusters, one of them 50.6 um from its
nearest neighbour at the band's west end, where the tile rows split the
band unevenly. With 40 um tiles the band holds two rows of clusters
along its length and every figure falls well inside the 50 um, so we
keep 40 um at both levels:

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 24 24

   * - Level
     - Tiles
     - Clusters
     - Logic cell to nearest anchor
     - Anchor to nearest anchor
   * - Partition
     - 5 by 3 of 35.8 by 34.6 um
     - 8
     - at most 32.5 um
     - at most 34.8 um
   * - Top
     - 11 by 8 of 36.4 by 35.7 um
     - 29
     - at most 26.3 um
     - at most 36.2 um

In the partition the bottom row of tiles holds the eight data macros and
no logic. Two rows of four clusters stand above them. Synthesis keeps
unit names only on flops, so the stage counts a tile's units on its
flops. The lower row (y = 53 to 56 um) lies in the output register's
band above the data macros: the tag buffer and replacement state at the
west end, then the victim and fill buffers and the data array's lane
registers. The upper row (y = 87 to 88 um) lies beside the tag macro,
among the tag buffer (65% of the flops of ``spare_c1_2``) and the victim
and fill buffers. The west column's few cells are served from x = 55 um.

In the top, 22 clusters stand in two rows along the band (y = 125 and
160 um), one every 36.4 um. By their flops, they serve the ring node at
the west end, the AXI slave and its write buffer, the CXL port's data
path and the crossbar at the middle, the replay queue, and the
pending-request table at the east end. The two easternmost of them and
six more, one every 35.7 um from the south to the north edge, stand in
the east strip among the table's entries and the CXL port's registers.
One more (``spare_c5_5``) stands in a 4.75 um island of band rows at the
band's north edge (x = 184.4 to 189.1 um), which holds 30 of the
crossbar's port buffers to the north partitions. It comes from the rule,
since the tile's edge cuts the band's top rows there, and is kept: it
lies 21.9 um from its nearest neighbour and serves those buffers. The
hand-off's spare-cell map lists every cluster with its place.

Placement and ties
------------------

The stage takes out the fill, creates each cluster's cells in a small
block of rows around its anchor, locks every start cell and legalises
only the new cells, within 8 um of the anchor in x and y. Each cell
takes free sites of its own width, so the stage needs no gap as long as a
whole cluster, and the fill goes back into what is left. The stage fails,
naming the cluster, when a cell lands outside its square, and fails when
a start cell moved, changed or went, or a cell other than a spare or tie
cell was added.

Every input of a spare cell, the flops' ``CLK``, ``D``, ``SE`` and
``SI`` included, is tied low by one of its own cluster's three TIELOx1
cells, in turn. A cluster has 51 inputs, so each tie cell drives 17
within its cluster and no tie net leaves its cluster. Outputs are left open. Every
spare cell, tie cell and tie net is named ``spare_c<column>_<row>_``
followed by the cell's kind, and the checks and the hand-off find them
by the prefix ``spare_``. The spare gates are marked do-not-touch, so
that no later repair takes them. The flops are not, because the tree
builder refuses a marked flop.

A tie net runs 10 to 16 um on M2 to M4 (the partition's first run), all
gate inputs of one cluster, and the tie cell's diffusion discharges it.
The stage runs the router's antenna check. A metal-only fix that takes a
spare cell cuts its inputs off the tie net and leaves the rest of the net
tied.

Spare flops and the clock
-------------------------

The spare flops' clock pins are tied low, not hung on the nearest leaf
net. The released trees then keep their sinks, loads and skew. The frozen
check counts each added flop as a change of the clock tree, so the
exception for the spare prefix covers the 16 flops of the partition and
the 58 of the top, and no other change of the tree is allowed. Hung on
leaf nets now, the two flops of each cluster would add sinks to every
release from now on, for a state bit that may never be used.

A metal-only fix that uses a spare flop joins its ``CLK`` to a leaf of the
clock and gating of the logic it serves, and stitches it into that
clock's chain. The spare-cell map gives each cluster's nearest flop on a
free-running leaf and behind a clock gate, with the leaf net, its clock
and its gate. Most clusters have both within 17 um. In the partition's
lower row the nearest free-running leaf is 32.5 um (``spare_c3_1``) and
41.0 um (``spare_c4_1``) away, while gated leaves lie within 1 um. At
about 0.15 fF a micron, a 41 um branch and a 0.5 fF pin add some 6 fF to
a leaf of 13 to 27 fF, which moves that leaf's arrival by several
picoseconds. The fix's own sign-off judges it. The insertion delay and
skew of 1.3 are those of the start, and the own skew check shows them.

The spare flops are on no scan chain. The scan shift simulation flushes
the same chains as before, and the floorplan and scan check names the
spare flops by their prefix and fails on any other flop that is on no
chain. A fix that gives a spare flop a function stitches it into a chain
in the same change.

Timing and power
----------------

Spare cells drive nothing and their inputs are constant, so they lie on
no timed path. The new tie nets can move neighbouring wires when the
router makes room for them. The stage therefore extracts its start and
its result with the same open-tool extraction that the 1.2 hold stage
judges on, times both with the same views. In the top's first run the rerouted
neighbours put five hold ends under the 5 ps margin, the worst
``u_axi.aw_line[1][32]`` at 3.2 ps. Each end that the stage puts under
the margin, new or more than 1 ps below its start, therefore gets one
BUFx2 ahead of its pin where setup has 90 ps to give
(``flow/spare_hold.tcl``), as in the 1.2 hold stage. Ends that the start
already had under the margin are the release's own and stay. The result
is extracted again, and the stage fails when a worst setup or hold slack
at either corner falls more than 1 ps below the start's, or when an end
under the margin is new or more than 1 ps below its start. Its report
gives the ten worst hold ends of each clock at FF of the start and of
the result, and the sign-offs of 1.2 and 1.3 give theirs.

With all inputs tied, a spare cell only leaks. The sign-off's power check
gives the power of each level before and after, and the static drop
follows it.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Spare cells
     - Tie cells
     - Area (um2)
     - Share of placed cells
   * - Partition (one copy)
     - 160
     - 24
     - 23.2
     - 1.33% of 13,818
   * - Top
     - 580
     - 87
     - 84.1
     - 1.01% of 65,724
   * - All levels (four partitions)
     - 1,220
     - 183
     - 177.0
     - 1.16% of 120,996

The top's stage also adds three BUFx2 hold cells, which count as
functional cells (65,057 in the top). The figures are those of run r32,
the release run of 1.3.

The sign-off's power on the workload run at TT is 46.92 mW for the
partition and 257.25 mW for the block, as in releases 1.1 and 1.2 to the
hundredth of a milliwatt. With every input tied, a spare cell only leaks;
the design review's section on the spare cells estimates about 0.22 uW
for all 61 clusters at TT.

Main flow's hold step
---------------------

The main flow's post-route hold repair judges on the router's own
extraction, which reads long clock wires about 40% fast against the
sign-off (section Release 1.2 ECO, Hold pass). Release 1.1's top read
+5.7 ps on the scan step ``u_axi.rq_data1[449]`` to
``u_axi.rq_data0[444]`` in the flow, +0.3 ps on the open tool's
extraction and +0.2 ps at the sign-off. Since release 1.4 the top's route
ends with a hold pass on the open tool's extraction, the ECO's hold pass
made a stage of the flow: one ``BUFx2`` beside each end under 5 ps in
``func``, then the same for the ends from ``scan_en`` under the shift
mode's sign-off constraints. The partition keeps the route repair's hold
step, which its sign-off passes with +5.7 ps at FF.
