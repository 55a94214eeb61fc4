==========================
Glenbrook-DCA interface
==========================

Glenbrook-DCA (module ``dca_top``) is a device cache agent that lets the
NIC read and write host memory coherently. The NIC reaches it as an AXI4
slave with 512-bit data. The agent caches host lines in the states I, S and
E over CXL.cache and writes every NIC write through to the host, so the
device never holds a modified line for longer than it takes to evict it.
This note gives what can be seen at the block's ports and registers. It is
the reference for the testbench and the reference model. The structure
behind the ports is in the Glenbrook-DCA plan.

Conventions used throughout:

- Every channel uses valid and ready. A transfer happens at a rising edge
  of its clock where both are high. A sender holds valid and the payload
  stable until the transfer, and the agent expects the same of the NIC and
  the host.
- A line is 64 bytes. Its line address is byte address bits [45:6].
- Cycle counts are in ``clk`` cycles unless ``ring_clk`` is named.
- ``PRT_ENTRIES`` is the number of table entries, 24 (24 to 32 allowed).
  It changes only which CQIDs the agent uses.

Ports
=====

Every functional input is registered in the first flop it meets, and every
functional output is driven straight from a flop of its clock. ``clk``,
``ring_clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are the exceptions.
Widths are in bits.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - none
     - Core clock, 800 MHz (1.25 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous. Asserted only together with a
       reset of the CXL link. At least 32 cycles long
   * - ``ring_clk``
     - in
     - 1
     - none
     - Register-ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Ring reset, active low, synchronous. At least 4 ``ring_clk`` cycles
       long
   * - ``scan_en``
     - in
     - 1
     - none
     - Scan shift enable. Held at 0 in function
   * - ``scan_in``
     - in
     - 12
     - ``clk``, ``ring_clk``
     - Scan chain inputs (chain 11 on ``ring_clk``, the rest on ``clk``)
   * - ``scan_out``
     - out
     - 12
     - ``clk``, ``ring_clk``
     - Scan chain outputs, same numbering

AXI4 slave
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``clk``
     - Write address handshake
   * - ``axi_awid``
     - in
     - 6
     - ``clk``
     - Write burst ID, returned on ``axi_bid``
   * - ``axi_awaddr``
     - in
     - 46
     - ``clk``
     - Byte address of the first beat
   * - ``axi_awlen``
     - in
     - 8
     - ``clk``
     - Beats minus one (0 to 63 accepted)
   * - ``axi_awsize``
     - in
     - 3
     - ``clk``
     - Beat size, 6 (64 bytes) accepted
   * - ``axi_awburst``
     - in
     - 2
     - ``clk``
     - Burst type, INCR (``2'b01``) accepted
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``clk``
     - Write data handshake
   * - ``axi_wdata``
     - in
     - 512
     - ``clk``
     - One line of write data, byte b in bits 8b+7 to 8b
   * - ``axi_wstrb``
     - in
     - 64
     - ``clk``
     - Byte strobes, bit b enables byte b
   * - ``axi_wlast``
     - in
     - 1
     - ``clk``
     - Last beat of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``clk``
     - Write response handshake
   * - ``axi_bid``
     - out
     - 6
     - ``clk``
     - ID of the burst answered
   * - ``axi_bresp``
     - out
     - 2
     - ``clk``
     - OKAY or SLVERR
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``clk``
     - Read address handshake
   * - ``axi_arid``
     - in
     - 6
     - ``clk``
     - Read burst ID, returned on ``axi_rid``
   * - ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - in
     - 46, 8, 3, 2
     - ``clk``
     - As for the write address channel
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``clk``
     - Read data handshake
   * - ``axi_rid``
     - out
     - 6
     - ``clk``
     - ID of the burst the beat belongs to
   * - ``axi_rdata``
     - out
     - 512
     - ``clk``
     - One line of read data
   * - ``axi_rresp``
     - out
     - 2
     - ``clk``
     - OKAY or SLVERR, per beat
   * - ``axi_rlast``
     - out
     - 1
     - ``clk``
     - Last beat of the burst

CXL.cache
---------

Each H2D and D2H message is one transfer. Addresses on these channels are
line addresses.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cxl_d2h_req_valid``, ``cxl_d2h_req_ready``
     - out, in
     - 1, 1
     - ``clk``
     - D2H request handshake
   * - ``cxl_d2h_req_opcode``
     - out
     - 5
     - ``clk``
     - RdShared, RdOwn, RdOwnNoData, CleanEvict or DirtyEvict
   * - ``cxl_d2h_req_cqid``
     - out
     - 6
     - ``clk``
     - Device tag of the request, echoed by the host's GO and data
   * - ``cxl_d2h_req_addr``
     - out
     - 40
     - ``clk``
     - Line address
   * - ``cxl_d2h_rsp_valid``, ``cxl_d2h_rsp_ready``
     - out, in
     - 1, 1
     - ``clk``
     - D2H snoop response handshake
   * - ``cxl_d2h_rsp_opcode``
     - out
     - 5
     - ``clk``
     - Snoop response
   * - ``cxl_d2h_rsp_uqid``
     - out
     - 12
     - ``clk``
     - UQID of the snoop answered
   * - ``cxl_d2h_data_valid``, ``cxl_d2h_data_ready``
     - out, in
     - 1, 1
     - ``clk``
     - D2H data handshake
   * - ``cxl_d2h_data_uqid``
     - out
     - 12
     - ``clk``
     - UQID of the snoop (forwarded data) or of the GO_WritePull (pulled
       data)
   * - ``cxl_d2h_data_bogus``
     - out
     - 1
     - ``clk``
     - The data is not valid and must not be written to memory
   * - ``cxl_d2h_data_data``
     - out
     - 512
     - ``clk``
     - One line
   * - ``cxl_h2d_req_valid``, ``cxl_h2d_req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - H2D snoop handshake
   * - ``cxl_h2d_req_opcode``
     - in
     - 3
     - ``clk``
     - SnpData, SnpInv or SnpCur
   * - ``cxl_h2d_req_addr``
     - in
     - 40
     - ``clk``
     - Line address
   * - ``cxl_h2d_req_uqid``
     - in
     - 12
     - ``clk``
     - Host tag of the snoop
   * - ``cxl_h2d_rsp_valid``, ``cxl_h2d_rsp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - H2D response handshake
   * - ``cxl_h2d_rsp_opcode``
     - in
     - 4
     - ``clk``
     - GO, GO_WritePull or GO_WritePull_Drop
   * - ``cxl_h2d_rsp_state``
     - in
     - 4
     - ``clk``
     - Granted state, read with GO only
   * - ``cxl_h2d_rsp_cqid``
     - in
     - 6
     - ``clk``
     - CQID of the request answered
   * - ``cxl_h2d_rsp_uqid``
     - in
     - 12
     - ``clk``
     - Host tag, used as the UQID of the data that answers a GO_WritePull
   * - ``cxl_h2d_data_valid``, ``cxl_h2d_data_ready``
     - in, out
     - 1, 1
     - ``clk``
     - H2D data handshake
   * - ``cxl_h2d_data_cqid``
     - in
     - 6
     - ``clk``
     - CQID of the request the data answers
   * - ``cxl_h2d_data_data``
     - in
     - 512
     - ``clk``
     - One line

Ring
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A ring word is present on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - Ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A ring word is present on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - Ring word to the next node

The ring has no ready. A word is transferred in every ``ring_clk`` cycle in
which its valid is high.

Encodings
=========

The encodings are those of the package ``dca_pkg``.

.. list-table:: D2H requests (``cxl_d2h_req_opcode``)
   :header-rows: 1
   :widths: 25 15 60

   * - Request
     - Code
     - CQID
   * - RdShared
     - ``5'b00011``
     - Table entry, 0 to ``PRT_ENTRIES`` - 1
   * - RdOwn
     - ``5'b00010``
     - Table entry
   * - RdOwnNoData
     - ``5'b00101``
     - Table entry
   * - DirtyEvict
     - ``5'b01010``
     - Table entry
   * - CleanEvict
     - ``5'b01001``
     - 32 + 2 x bank + victim slot (32 to 39)

.. list-table:: D2H snoop responses (``cxl_d2h_rsp_opcode``)
   :header-rows: 1
   :widths: 25 15 60

   * - Response
     - Code
     - Data message
   * - RspIHitI
     - ``5'b00100``
     - none
   * - RspVHitV
     - ``5'b00110``
     - none
   * - RspIHitSE
     - ``5'b00101``
     - none
   * - RspSHitSE
     - ``5'b00001``
     - none
   * - RspIFwdM
     - ``5'b01111``
     - one, with the snoop's UQID
   * - RspVFwdV
     - ``5'b10110``
     - one, with the snoop's UQID

.. list-table:: H2D messages
   :header-rows: 1
   :widths: 30 20 50

   * - Message
     - Field
     - Code
   * - SnpData
     - ``cxl_h2d_req_opcode``
     - ``3'b001``
   * - SnpInv
     - ``cxl_h2d_req_opcode``
     - ``3'b010``
   * - SnpCur
     - ``cxl_h2d_req_opcode``
     - ``3'b011``
   * - GO
     - ``cxl_h2d_rsp_opcode``
     - ``4'b0100``
   * - GO_WritePull
     - ``cxl_h2d_rsp_opcode``
     - ``4'b0101``
   * - GO_WritePull_Drop
     - ``cxl_h2d_rsp_opcode``
     - ``4'b1000``
   * - GO state I, S, E, M, Err
     - ``cxl_h2d_rsp_state``
     - ``4'b0011``, ``4'b0001``, ``4'b0010``, ``4'b0110``, ``4'b0100``

Every other snoop or response code is unexpected. AXI responses are OKAY
(``2'b00``) and SLVERR (``2'b10``).

The bank of a line is hashed from its line address (``line``) as
``line[1:0] ^ line[3:2] ^ line[5:4] ^ line[7:6]``, so byte-address strides
that are powers of two spread over all four banks. The bank number appears
only in the CQID of a CleanEvict.

AXI behaviour
=============

Accepted bursts
---------------

The agent serves INCR bursts of 64-byte beats (``axsize`` 6) of 1 to 64
beats, starting on a 64-byte boundary and not crossing a 4 KB boundary.
Beat k of a burst addresses the line at the start address plus 64 k. Every
other burst is malformed:

- A malformed read returns ``arlen`` + 1 beats with SLVERR and zero data,
  with ``axi_rlast`` on the last.
- A malformed write accepts all ``awlen`` + 1 beats and returns one SLVERR.
- Neither touches the cache, the table, the host or the event counters.

``axi_wready`` is asserted only for beats of a burst whose AW has been
accepted. A W beat with all strobes low is accepted and writes nothing. The
agent counts the beats of a burst from ``axi_awlen``, and a burst whose
``axi_wlast`` does not fall on its last beat is outside this specification.

Read data and ordering
----------------------

- Beats of one ID return in the order of their addresses and bursts, with
  ``axi_rlast`` on the last beat of each burst.
- Beats of different IDs may interleave and may return out of order.
- A beat returns OKAY with the line's data, or SLVERR with zero data when the
  host answered its line's RdShared with GO-Err.

Write response
--------------

- One B response per accepted AW, in AW order across all IDs.
- OKAY once every beat of the burst has been written to the host (its
  DirtyEvict pulled) or found not to need it (all strobes low), and no
  earlier burst is still unanswered.
- SLVERR for a malformed burst, and for a burst that has a line whose
  ownership request the host answered with GO-Err. The other lines of such
  a burst are still written.
- At most 15 accepted bursts wait for their B response, besides one whose
  response is on the B channel, and ``axi_awready`` is low while 15 do.

Same line from the NIC
----------------------

- A read accepted after the B response of a write to the same line returns
  the written bytes, or newer host data.
- A read that overlaps a write to its line returns either the old line or
  the new line, whole, never a mixture of the two.
- Where two writes write the same byte, the later AW's byte wins.

Latency and throughput
----------------------

The read-hit latency is counted from the rising edge at which the AR
handshake completes to the first rising edge at which ``axi_rvalid`` is high
with the first beat of that burst.

- With no other request, W beat or H2D message in flight it is exactly 9
  cycles.
- For a burst whose first beat hits the cache it is at most 10 cycles, as
  long as ``axi_rready`` is high from the AR handshake to the first beat and
  no older read of the same ID is still outstanding. The tenth cycle covers
  one bank yield to host work. Later beats that hit follow at one a cycle.
- After a cycle in which a bank was yielded to host work, ``axi_arready`` is
  low for one cycle. It is also low while a read taken then could not issue
  within the 10-cycle bound, because the replay queue is full or the read
  ahead of it can neither issue nor park.
- Read hits are accepted at one beat a cycle, 64 bytes each (51.2 GB/s at
  800 MHz), while the host sends a snoop every other cycle.
- While a burst of one ID waits on a miss, read hits of other IDs keep at
  least 95% of that rate (48.6 GB/s), as long as at most six further bursts
  of the waiting ID were accepted behind the miss. Each further burst takes
  a replay slot and lowers the rate by about 6.4 GB/s. From the fifteenth
  the replay queue is full and ``axi_arready`` stays low until the miss is
  answered. Every read hit that is accepted keeps the 10-cycle bound.

CXL.cache behaviour
===================

Requests sent for NIC requests
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - NIC request and state of its line
     - D2H request
   * - Read, line held in S or E
     - none (hit)
   * - Read, line not held
     - RdShared, once per line whatever the number of reads waiting
   * - Read, replaced way holds a valid line
     - CleanEvict for that line, besides the RdShared. An invalid way is
       filled first. Which valid way is replaced is free, but never the way
       of the set's latest read hit or fill
   * - Write, table entry closed with all 64 byte-valid bits set
     - RdOwnNoData
   * - Write, table entry closed with a partial mask
     - RdOwn
   * - Write, ownership granted (and, after RdOwn, host data merged)
     - DirtyEvict, unless a snoop has taken the line first

Every write is written through. A write entry closes when its mask is full,
when its close timer expires, or when a read or a snoop to its line arrives.
A beat with all 64 strobes set closes its entry as the table takes it. A
mask that several beats fill closes the entry four cycles after the table
takes the filling beat, once the table has read the entry's byte-valid word
back, or later while that read waits for its port, which closing entries and
RdOwn data use first, or for its turn among other entries whose words wait
to be read. Beats of the line that the table takes until then merge into the
entry, the later beat's bytes winning, and get their B responses when it
retires. Counted by W handshakes on a quiet design, beats of the line up to
four cycles after the filling beat merge, and one five or more cycles after
it waits until the entry is freed and takes a new entry. The close timer
starts when the table takes the entry's first beat, never before that beat's
W handshake, and expires ``CONTROL.close_timer`` cycles later. A change of
``close_timer`` applies to entries whose first beat the table takes after
it. An entry taken in the first cycle after the change is timed only if the
new value is not 0, and then with the old value (0 counting as 65,536). On
closing the entry invalidates any copy of the line in its bank. If the line
sits in a victim slot, the entry waits until the slot is freed before it
sends its ownership request. With ``close_timer`` at 0 a partial write
closes only on a full mask, a read or a snoop, and its B response waits
until then.

After RdOwn, the host's data is merged under the inverse of the byte-valid
mask, so the NIC bytes stay. The line counts as modified only once the GO
and, after RdOwn, the merged data are both in.

There is never more than one D2H request outstanding for a line.

Snoop responses
---------------

The table gives the response to each snoop in each state of its line, and
the state after it. A snoop never reads a data macro. Forwarded data comes
from the table entry's merge words.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - State of the line
     - SnpInv
     - SnpData
     - SnpCur
   * - Not held, no request outstanding
     - RspIHitI
     - RspIHitI
     - RspIHitI
   * - S in the cache
     - RspIHitSE, to I
     - RspSHitSE, stays S
     - RspVHitV, stays S
   * - E in the cache
     - RspIHitSE, to I
     - RspSHitSE, to S
     - RspVHitV, stays E
   * - RdShared sent, no GO yet
     - RspIHitI
     - RspIHitI
     - RspIHitI
   * - GO-S or GO-E received, not yet installed
     - RspIHitSE, fill turned into GO-I
     - RspSHitSE, granted E becomes S
     - RspVHitV, no change
   * - GO-I received (data goes to waiting reads only)
     - RspIHitI
     - RspIHitI
     - RspIHitI
   * - In a victim slot (CleanEvict pending or not yet sent)
     - RspIHitSE, slot marked snooped
     - RspIHitSE, slot marked snooped
     - RspVHitV, slot marked snooped
   * - Write entry before its GO (open, closing, or ownership requested)
     - from the cache state as above, an open entry closes
     - from the cache state as above, an open entry closes
     - from the cache state as above, an open entry closes
   * - GO-E or GO-M received for RdOwn, host data not yet merged
     - waits in the entry, then as the next row
     - waits in the entry, then as the next row
     - waits in the entry, then as the next row
   * - Modified in a write entry (before or after DirtyEvict)
     - RspIFwdM with the merged line, line lost
     - RspIFwdM with the merged line, line lost
     - RspVFwdV with the merged line, stays modified
   * - Lost to an earlier snoop after DirtyEvict, or GO_WritePull received
     - RspIHitI
     - RspIHitI
     - RspIHitI

A write entry that has lost its line to a snoop completes as follows.

- Lost before DirtyEvict: it sends no DirtyEvict. Its share of the write
  response is released once the snoop response and the forwarded data have
  both been accepted on D2H, and the entry is then freed.
- Lost after DirtyEvict: the GO_WritePull that follows is answered with the
  entry's line and ``cxl_d2h_data_bogus`` set, and the entry is then freed.

A snoop that finds the GO but not yet the host data of a RdOwn is parked in
its table entry, so that later snoops and H2D responses keep flowing. It is
answered as soon as the data has been merged.

Handling of H2D responses and data
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Outstanding request
     - Message
     - Action
   * - RdShared
     - GO-S or GO-E
     - The fill is granted. Once its data is in as well, the line is
       installed in the granted state and the waiting reads return by a
       lookup.
   * - RdShared
     - GO-I
     - Nothing is installed. The data, when it arrives, goes to the reads
       that joined the entry before the GO, and the way is freed.
   * - RdShared
     - GO-Err
     - The waiting reads return SLVERR, the way and the entry are freed, and
       no data is expected.
   * - RdShared
     - data
     - Held in the bank's fill slot until the GO has come, then used as
       above.
   * - RdOwn
     - GO-E or GO-M
     - Ownership granted. The line is modified once the data is merged.
   * - RdOwn or RdOwnNoData
     - GO-Err
     - The burst's B response becomes SLVERR, the entry's NIC bytes are
       discarded and the entry is freed.
   * - RdOwn
     - data
     - Merged under the inverse of the byte-valid mask.
   * - RdOwnNoData
     - GO-E or GO-M
     - Ownership granted, the line is modified.
   * - DirtyEvict
     - GO_WritePull
     - The entry's line goes out on D2H data with the UQID of the
       GO_WritePull, bogus if the line was lost to a snoop. The entry's share
       of the B response is released once the data is accepted, and the
       entry is freed.
   * - CleanEvict
     - GO_WritePull
     - The victim line goes out on D2H data with the UQID of the
       GO_WritePull, bogus if the slot was snooped, and the slot is freed.
   * - CleanEvict
     - GO_WritePull_Drop
     - The slot is freed.

GO and data for a read or an ownership request may come in either order,
each at most once. Data that arrives before the GO-Err of its request is
expected and is not logged, and data that arrives after it is unexpected.
Data and a GO-Err accepted in the same cycle count as data first.

Every other H2D message is unexpected, among them:

- a snoop or response code not listed under Encodings,
- a CQID with nothing outstanding (including ``PRT_ENTRIES`` to 31 and 40 to
  63),
- a second GO for a request, or a GO state not listed for its request (GO-M
  for RdShared, GO-S or GO-I for RdOwn and RdOwnNoData),
- a GO for an eviction, a GO_WritePull_Drop for a DirtyEvict, or a
  GO_WritePull or GO_WritePull_Drop for a read, an ownership request or a
  DirtyEvict that was not sent,
- data for a request that expects none (RdOwnNoData, DirtyEvict, CleanEvict,
  a request answered with GO-Err) or a second data message.

An unexpected message is accepted, dropped and logged in ``ERRLOG``, and it
changes no other state. An unexpected snoop gets no response.

Flow control
------------

The agent answers every snoop, and accepts H2D responses and data, without
waiting for any D2H request to be accepted. H2D snoops therefore always
drain, as long as the host accepts D2H responses and data. Each H2D channel
takes at most one message every two cycles, which is enough for a snoop
every other cycle.

An H2D response accepted before a snoop takes effect before that snoop, so
a snoop that follows a GO finds the line in the state the GO gave it. The
order of messages across D2H channels is free. In particular a snoop
response and its forwarded data may be sent in either order. The order of
D2H requests for different lines is free too, also for reads of one ID.

Host rules
----------

The agent is correct only with a host that keeps these five rules. The
testbench's host model keeps them. A GO-type message below is a GO, a
GO_WritePull or a GO_WritePull_Drop.

1. The host sends no snoop for a line while a GO-type message that it has
   sent for that line is still in flight. The snoop follows only once that
   message has been delivered on the H2D response channel.
2. The host has at most one snoop pending for a line. A snoop is pending
   until its D2H response, and its forwarded data if any, has been accepted.
3. The host sends no GO-type message for a line while a snoop of that line
   is pending, that is, until it holds the agent's responses and forwarded
   data for all its snoops of that line.
4. ``rst_n`` is asserted only together with a reset of the CXL link, which
   discards every message in flight in both directions. The host forgets all
   outstanding device requests at that moment.
5. The host answers a request for a line only once it holds the data of
   every earlier snoop response and pull of that line. The agent cannot see
   when its forwarded or pulled data reaches memory, so it cannot hold a
   later request back until then.

The agent also relies on the data that the host sends for a RdShared or a
RdOwn being current as of the GO that answers it.

Meeting on one address or resource
==================================

The table gives the outcome wherever two requests can meet, or states that
their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Reads of one ID, any lines
     - Return in order.
   * - Reads of different IDs
     - Order free, beats may interleave. A miss has no latency bound, and
       misses of different IDs are served in no fixed order.
   * - Reads that miss on one line
     - One RdShared. Later reads join the first one's table entry and all
       return from the one fill. A read that finds the entry after its GO-I
       or GO-Err has arrived does not join. It waits until the entry is
       freed and looks up again, so it misses and sends a new RdShared.
   * - Read and write, same line
     - A read that finds an open write entry closes it. The read waits
       until the write has retired and then looks up again, so it misses and
       returns the host's line with the write in it.
   * - Write and write, same line
     - Beats merge into one open entry, the later beat's bytes winning.
       A beat whose line has a closed entry waits until that entry is freed,
       and ``axi_wready`` may stay low meanwhile.
   * - Write to a line with a read entry or a victim slot
     - The beat waits until the entry or the slot is freed.
   * - Read to a line in a victim slot
     - Waits until the slot is freed, then looks up again and misses.
   * - NIC read and snoop, same line
     - A read hit issued before the snoop reaches the bank returns the line.
       A read issued after a SnpInv misses and fetches the line again.
   * - Snoop to a fill that is granted but not installed
     - SnpInv turns the fill into GO-I. Its data returns only to reads
       accepted before the snoop, and nothing is installed. Later reads look
       up again and miss.
   * - Snoop to a write entry
     - As in the snoop table. Only a RdOwn with GO but no data makes the
       snoop wait, and then only in the entry.
   * - Same bank, NIC and host work
     - NIC reads go first. Host work that has waited two cycles, or a bank
       whose tag write buffer is full, takes the bank for one cycle, and only
       when the NIC read in front has had no delay yet. ``axi_arready``
       drops for one cycle after such a yield.
   * - Same table entry
     - An entry serves one line. Reads join it while it waits for its fill,
       and writes join it while it is open. A read entry and a write entry
       never hold the same line. A write beat never takes the last free
       entry, and a read allocates only as the oldest pending read of its
       ID, so the read that younger ones wait for can always allocate.
   * - Victim slots (two a bank)
     - A miss that must evict a valid line while both slots are busy waits
       and retries. A slot is freed by its GO_WritePull or
       GO_WritePull_Drop.
   * - Fill slots (two a bank)
     - A miss with both slots busy waits and retries. A slot is freed when
       its line is installed, when its data is handed to the entry (GO-I),
       or at GO-Err.
   * - Tag write buffer (four entries a bank)
     - No tag update is lost. A lookup or a later update of the same set
       sees the newest buffered word for that set.
   * - Response slots
     - Each bank's output register and each side's response path are
       reserved when an operation is issued, so read data, victim data and
       fill data never meet there.
   * - Merge macros' write port
     - Host data for a RdOwn goes first, W beats wait.

Register ring
=============

The ring passes 32-bit words with a valid. A frame is two words in
consecutive ``ring_clk`` cycles, a header and then a data word.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:24]
     - hop
     - Nodes still to pass before the addressed one
   * - [23]
     - write
     - 1 write, 0 read
   * - [22]
     - response
     - 0 request, 1 answer
   * - [21]
     - not_ready
     - Answer only. The access was not made, or a core reset overlapped it
   * - [20]
     - error
     - Answer only. No register at the address
   * - [19:16]
     - reserved
     - 0
   * - [15:0]
     - address
     - Register word address

A node takes a request whose hop is 0. It passes other requests with the hop
decreased by one, and passes answers and the data words of frames it does
not take unchanged. A taken frame leaves the node as its answer: the header
with the same address and write bit, the response bit set and hop 0, and a
data word that holds the read data, or the written data for a write.
``ring_out_data`` is 0 whenever ``ring_out_valid`` is low.

Every word, taken or passed, leaves the node exactly 6 ``ring_clk`` cycles
after it entered. Headers of successive frames must be at least 8
``ring_clk`` cycles apart. The answer is built in place, so the access to
the core registers, which crosses to ``clk`` and back, has to finish while
the frame is in the node. The core side takes at most five ``clk`` cycles
from the request to the acknowledge, so the acknowledge is back through its
synchronizer in time for the answer header in every phase of the two
clocks. The handshake is idle again 8 ``ring_clk`` cycles after the header,
which sets the least spacing. A frame for this node that arrives sooner
after one that made an access is answered not_ready and makes no access. A
frame answered with the error bit and without not_ready counts as an access
here.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CONTROL
     - RW
     - 0x0001_0010
     - [15:0] ``close_timer`` in ``clk`` cycles, 0 disables the timer.
       [16] ``counters_enable``
   * - 0x0001
     - STATUS
     - RO
     - 0
     - [3:0] tag sweep done, one bit a bank. [4] all banks done
   * - 0x0002
     - HIT_COUNT
     - RO
     - 0
     - Read beats returned by a tag lookup that hit, including reads that
       return by a lookup once their fill is installed
   * - 0x0003
     - MISS_COUNT
     - RO
     - 0
     - Fills allocated for read misses, one for each RdShared
   * - 0x0004
     - SNOOP_COUNT
     - RO
     - 0
     - Snoops answered (unexpected snoop codes are not counted)
   * - 0x0005
     - WRITE_COUNT
     - RO
     - 0
     - W beats of well-formed bursts accepted that carry at least one
       strobe
   * - 0x0006
     - ERRLOG
     - RW
     - 0
     - [0] valid. [2:1] channel (0 snoop, 1 response, 2 data). [6:3]
       opcode (0 for data). [12:7] CQID (0 for a snoop). [31:24] number of
       unexpected messages, saturating at 255

``WRITE_COUNT`` counts a W beat as it is accepted, if its burst is
well-formed and at least one of its strobes is set. In release 1.1 it also
counted the accepted beats with all strobes low. A beat accepted within one
``clk`` cycle of a change of ``counters_enable`` may or may not be counted.

Bits not listed read as 0. The counters count only while
``counters_enable`` is 1 and wrap at 2\ :sup:`32`. A write of any value to
a counter clears it, and an event in the cycle of the clearing write leaves
the count at 1. A write to ``STATUS`` is ignored.

``ERRLOG`` keeps the fields of the first unexpected message after it was
cleared and counts every one. Messages count in the order of their
handshakes, and messages of one cycle on different channels in the order
snoop, response, data. A write of any value clears it, and a message
in the cycle of the clearing write becomes the first of the new log.

An address above 0x0006 is answered with the error bit set, reads 0 and
changes nothing. A read answered not_ready returns 0. A write answered
not_ready returns its data word unchanged and may or may not have been
made, so software repeats it. The register that holds read data for the
answer has no reset and is loaded only by an access.

Resets
======

Both resets are synchronous and active low. At power-up both must be
asserted together, and afterwards either can be asserted alone. While the
logic behind a port is in reset, that port accepts no transfer and asserts
no valid.

Core reset alone
----------------

``rst_n`` reaches the logic through two registers, so the logic enters
reset two cycles after the pin and leaves it two cycles after the pin. A
transfer can still complete at the first three rising edges at which
``rst_n`` is sampled low, and the reset then discards it. From the fourth
such edge, and after ``rst_n`` rises until every bank has finished its tag
sweep, these hold:

- ``axi_awready``, ``axi_wready``, ``axi_arready``, ``cxl_h2d_req_ready``,
  ``cxl_h2d_rsp_ready`` and ``cxl_h2d_data_ready`` are 0.
- ``axi_bvalid``, ``axi_rvalid`` and every ``cxl_d2h_*_valid`` are 0.

After ``rst_n`` rises each bank writes all 64 tag words to invalid, one a
cycle. The ports become ready once all four banks have finished, and
``STATUS`` then reads 0x1F. A transfer can first complete at the 68th
``clk`` edge after the first one that samples ``rst_n`` high. A core reset
empties the cache, the table, the victim and fill slots and every queue,
returns ``CONTROL`` to its reset value and clears the counters and
``ERRLOG``. Requests that were outstanding on CXL are forgotten, which is
safe only because of host rule 4.

The ring keeps passing frames during a core reset, and the node sees
``rst_n`` through a synchronizer. Counting from the ``ring_clk`` edge that
captures a frame's header:

- The frame is answered normally if ``rst_n`` is high from 40 ns before
  that edge until the answer header is sent.
- The frame is answered not_ready if a ``clk`` edge that samples ``rst_n``
  low comes more than one ``ring_clk`` period and less than three
  ``ring_clk`` periods less one ``clk`` cycle after that edge (10 ns to
  28.75 ns).
- Between these cases either answer can occur. An access acknowledged just
  before the reset returns the values it found, because the read-data hold
  register has no reset.

Ring reset alone
----------------

While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and words arriving on
``ring_in`` are dropped. A word that is inside the node at any ``ring_clk``
edge with ``ring_rst_n`` low is lost, and so is a data word whose header was
dropped. A frame whose header reaches the node at the first edge after the
release is served normally. The core and its registers are not affected,
and a write whose frame was lost may or may not have been made. After the
reset each side of the node waits until it sees the other side idle before
a new access starts, and the core side ignores a request still high from
before its own reset.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 32 ``clk`` cycles (40 ns)
     - The ring side sees the registered ``rst_n`` through a two-flop
       synchronizer on ``ring_clk``. An assertion of four ``ring_clk``
       periods is sampled low in every phase of the two clocks, so the ring
       side always sees the reset and answers the accesses it overlaps
       not_ready. The two reset registers in front of the logic take two of
       the 32 cycles.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - Clears the node's 6-cycle ring path and the ring side of the
       handshake. The node's header and data phase has no reset, and at the
       least frame spacing any four consecutive ring cycles hold an idle
       word, which realigns it.

Both resets may be asserted at any time, alone or together, in any cycle of
a ring transfer. The first transfer after a reset is accepted at the first
cycle in which the port is ready again.

Partition response port
=======================

Each bank partition (``dca_bank``) answers an operation on its ``rsp_*``
port four cycles after the request, as the plan's section "Partition
interface" gives. The answer fields are ``rsp_op``, ``rsp_ref``,
``rsp_status``, ``rsp_line_state``, ``rsp_slot``, ``rsp_victim_slot``,
``rsp_victim_addr``, ``rsp_bogus``, ``rsp_data``, ``rsp_install`` and
``rsp_install_slot``. They are defined in every cycle, including those in
which ``rsp_valid`` is low:

- While ``rsp_valid`` is low, ``rsp_install`` is 0 and every other answer
  field keeps the value it had in the last cycle in which ``rsp_valid`` was
  high.
- From the first rising edge at which ``rst_n`` is sampled low until the
  first answer after the reset, every answer field but ``rsp_data`` is 0.
  ``rsp_data`` has no reset and is undefined until an answer loads it.
- ``rsp_valid``, ``rsp_ready`` and ``rsp_tagbuf_free`` are 0 while ``rst_n``
  is low.

Review rules
============

These rules came from a second reading of the plan. They are stated here
because each one is visible at the ports.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Case
     - Rule
   * - SR-01
     - A victim slot hit by any snoop is marked snooped. The data that
       answers its later GO_WritePull has ``cxl_d2h_data_bogus`` set, so a
       stale clean line never overwrites newer host data.
   * - SR-02
     - A SnpInv that finds a fill granted with GO-S or GO-E but not yet
       installed is answered RspIHitSE and turns the fill into GO-I. The
       fill's data goes only to reads accepted before the snoop, nothing is
       installed, and later reads miss.
   * - SR-03
     - Snoops that invalidate lines of different sets of one bank in
       consecutive cycles all take effect. Later reads of those lines miss.
   * - SR-04
     - A write entry that forwards its line to SnpInv or SnpData before it
       sent DirtyEvict sends no DirtyEvict. Its share of the write response
       is released once the snoop response and data have been accepted.
   * - SR-05
     - A read hit waits at most one cycle for host work, counted from its AR
       handshake, so it never takes more than 10 cycles. ``axi_arready`` is
       low for one cycle after a bank yield.
