================================
Glenbrook-DCA integration notes
================================

Glenbrook-DCA is delivered as one hardened block, ``dca_top``, with its
four bank partitions (``u_bank0`` to ``u_bank3``, one hardened
``dca_bank``) already placed inside it. The SmartNIC carries two copies,
one per host port, and each copy is integrated as a macro with the views
below. The ports and their behaviour are specified in the Glenbrook-DCA
interface, and the floorplan and clocking in the Glenbrook-DCA plan. These
notes give what the chip needs at the boundary of the block.

Hand-off views
==============

``make handoff`` builds one folder for each level under
``build/handoff/``, ``dca_top/`` and ``dca_bank/``. Every view comes from
the final routed layout of that level. The partition folder is delivered
too, because the top netlist holds ``dca_bank`` as a cell and the timing
and layout of the top are made from the partition views.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - View
     - Files
     - Notes
   * - GDS
     - ``LEVEL.gds``
     - The top GDS has the partitions and the SRAMs merged in
   * - Netlist
     - ``LEVEL.v``
     - Routed, with the scan chains stitched and the physical-only cells
       (taps, fill, decaps) left out
   * - LEF
     - ``LEVEL.lef``
     - Abstract with the pins, obstructions up to the routing
       layers and the supply pins
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Each corner written in a session with that corner alone
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - From the final layout. The top parasitics end at the partition
       pins. The three files carry the same nominal RC, because each is
       extracted with the same process corner and the kit's one set of
       extraction rules. The requirement of parasitics at both corners is
       met only in that sense
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc``
     - Stand-alone constraints for ``func`` and ``shift`` at each corner
   * - Kit script
     - ``scripts/make_platform.py``, ``scripts/check_no_256x128.py``
     - Make the ASAP7 platform copy without fakeram_256x128. The first
       imports the name pattern of the second
   * - Spare-cell map
     - ``LEVEL.spare_map.tsv``
     - Release 1.3: every spare and tie cell with its cluster, place and
       the tie cell on each input, and each cluster's nearest clock leaves
   * - Manifest
     - ``manifest.sha256``
     - The SHA-256 of every file above, readable by ``sha256sum -c``

The Liberty views are written from the functional constraints with their
driving cells taken out, so that no port driver, the clock's included, is
counted into the arcs. Figures that rest on the SRAMs' typical-only views
are estimates.

Before the manifest of a level is written, ``make handoff`` searches every
handed-off view of that level, the netlist and the GDS included, for the
withdrawn 256x128 shape, and checks the stand-alone constraints as below.
A level whose views or checks are missing gets no manifest.

Stand-alone constraints
-----------------------

The project's constraints give each port budget against the mean clock
arrival at the registers of the level, which a Tcl library of the sign-off
command measures when the file is read. The handed-off files need no such
library. ``scripts/standalone_sdc.py`` reads each mode once with that
library on the routed level and writes it again with each
``set_input_delay`` and ``set_output_delay`` tied by ``-reference_pin`` to
the register clock pin that the library chose. It chooses a different
register at each corner, so every mode has one file for each corner, and
each file names its reference pin, that pin's early and late clock arrival
and the registers' mean arrival in its header. A tool that wants plain
numbers adds the late arrival to each ``-max`` input delay and the early one
to each ``-min`` input delay, and takes them off the output delays in the
same way. Each file propagates every clock, because the reference pins count
only with the clock tree of the layout.

``make handoff-sdc-check`` times each mode at each corner on the routed
level (netlist, LEF, SPEF and Liberty) twice in OpenROAD, with the project's
constraints and with the stand-alone ones. It fails when the worst setup or
hold slack of the level or of any port differs by more than 1 ps, when the
stand-alone file gives a warning or an error, or when a session cannot run.
After a pass it runs once more at SS on a copy of the functional constraints
with one input delay moved by 2 ps (``tests/cases/standalone_sdc``), and
that run must fail. The per-port comparison is what catches such a change,
because the worst slack of the level lies elsewhere.

Outline and keep-outs
=====================

The block is a rectangle, wide side north, at the area set at RTL freeze,
which never grows. The outline below is the one of the released layout.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Die
     - 400.248 x 285.660 um, 114,335 um2, 1.40 to 1
   * - Area ceiling
     - 114,348 um2
   * - Partition (``dca_bank``)
     - 181.332 x 106.110 um
   * - West column, ``u_bank0`` and ``u_bank2``
     - x from 0
   * - East column, ``u_bank1`` and ``u_bank3``
     - x from 192.150 um
   * - Plain channel between the columns
     - 10.818 um
   * - Top band, full width
     - y from 106.110 to 179.550 um (73.44 um)
   * - East strip of top area
     - x from 373.482 to 400.248 um (26.766 um), full height

The top cells stand only in the band and the east strip, a 2 um row halo
clear of the partitions. The channel between the columns holds no row and
no cell. The partitions are hard macros, and the top may cross them on M6
and M7 only, where no repeater can stand.

The block routes its signals up to M7 and uses M8 and M9 for its supply
grid over the whole die. The chip connects to the block only at its pins
and on its M9 supply straps. It routes no wire of its own over the block
below M8, and on M8 and M9 only its supply, which joins the block's straps.

Partition placement
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Instance
     - Quadrant
     - Orientation
     - Pin edge and pin group
   * - ``u_bank0``
     - north-west
     - MX
     - south edge, group at its east end
   * - ``u_bank1``
     - north-east
     - R180
     - south edge, group at its west end
   * - ``u_bank2``
     - south-west
     - R0
     - north edge, group at its east end
   * - ``u_bank3``
     - south-east
     - MY
     - north edge, group at its west end

Every partition faces the band with its pin edge and the crossbar at the
band's centre with its pin group. A partition may stand R0, MX, MY or R180,
because all its pins lie on one vertical layer. A copy mirrored about its
vertical axis keeps its pins on the top's M3 tracks only where its origin
plus its width is twice the track offset, modulo the 0.036 um pitch, so the
east column is moved east by whole sites until that holds.

Pins and routing layers
=======================

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 36

   * - Level
     - Pins
     - Edge
     - Layer
     - Placement
   * - top
     - ``axi_*`` (1,246)
     - north
     - M7
     - Every fourth track over 319 um at the centre. Address, ID and
       handshake bits west of the data, then the W and R byte lanes west to
       east in the order of the merge macros
   * - top
     - ``cxl_*`` (1,204)
     - east
     - M6
     - Every second track over 154 um centred on the band. Host and device
       data bits interleaved, the request and response fields at the band's
       middle
   * - top
     - ``ring_*``, ``ring_clk``, ``ring_rst_n`` (68)
     - west
     - M6
     - Every second track over 9 um centred on the band
   * - top
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (27)
     - south
     - M7
     - From 0.1 to 4.3 um at the south-west corner, ``clk`` nearest the
       corner, each on a track clear of ``u_bank2``'s supply straps
   * - partition
     - every signal pin but ``clk`` (1,153)
     - north
     - M3
     - Every track from x = 137.85 to 179.33 um, 2 um from the east corner,
       control pins first, then request and response data bits interleaved
       with the highest bits eastmost
   * - partition
     - ``clk``
     - north
     - M3
     - Middle of the edge

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Signals
     - Clock
     - Supply
   * - partition
     - M2 to M5
     - M4 and M5
     - M1 and M2 rails, M5 straps
   * - top
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, M5 straps in the band, M8 and M9 over the die

Ports and budgets
=================

Budgets are the delay outside the level, counted from the mean clock
arrival at the registers of the level, with 0 as the early value, so that hold
is checked against a zero-delay outside path. The partition's ``req_*``
inputs are the one exception: the top owes them 30 ps after the mean before
a request may change, and the top's hold checks at the partition pins hold
it to that. Every functional input is
registered and every functional output comes straight from a flop, so the
chip sees one register on each side. Every input is driven by
BUFx4_ASAP7_75t_R in the constraints, and every output carries 5 fF, or
10 fF on the CXL outputs.

.. list-table:: Top ports in ``func``
   :header-rows: 1
   :widths: 34 16 20 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``axi_*`` (AXI4 slave)
     - ``clk``
     - 440 ps
     - 440 ps
   * - ``cxl_*`` (CXL.cache)
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``
     - ``clk``
     - 625 ps
     -
   * - ``scan_en``
     - ``clk``
     - held at 0
     -
   * - ``scan_in[0]`` to ``[10]``, ``scan_out[0]`` to ``[10]``
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``ring_clk``
     - 625 ps
     - 625 ps

In ``shift`` every port of the top has 5 ns in and out, the ring ports and
chain 11 against ``ring_clk`` and all others against ``clk``. ``scan_en`` is
timed only there, with 5 ns in and an early 0, to every scan-mux select and
clock-gate test enable.

.. list-table:: Partition ports in ``func``
   :header-rows: 1
   :widths: 34 16 20 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``req_*`` (569 bits, crossbar to bank)
     - ``clk``
     - 700 ps (early 30 ps)
     -
   * - ``rsp_*`` (578 bits, bank to crossbar)
     - ``clk``
     -
     - 650 ps
   * - ``rst_n``
     - ``clk``
     - 625 ps
     -
   * - ``scan_en``
     - ``clk``
     - held at 0
     -
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``clk``
     - 1,000 ps
     - 1,000 ps

In ``shift`` every port of the partition has 5 ns in and out against
``clk``, and ``req_*`` keeps its early 30 ps. ``scan_en`` is timed only
there, as at the top. The crossbar budgets give the top the long part of the 1,212 ps
stage, as the plan derives. The scan pins leave 250 ps to the partition,
because the top drives ``scan_in`` straight from its scan-in ports and takes
``scan_out`` to a lockup latch, and those wires cross the die in ``func``
as well.

Both levels carry 38 ps of setup and 8 ps of hold uncertainty, 5% early and
late derates on cells and nets, and 10% on the SRAM arcs. ``clk`` and
``ring_clk`` meet only in the ring node. Paths between them are bounded to
one ``clk`` period in ``func`` (one shift period in ``shift``) without clock
latency, and have no hold check.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Clock
     - Entry
     - Use
   * - ``clk``
     - Top pin at the south-west corner (M7). Partition pin at the middle
       of its pin edge (M3)
     - Core clock, 800 MHz in ``func`` and 100 MHz in ``shift``
   * - ``ring_clk``
     - Top pin on the west edge at the band (M6)
     - Register ring, 100 MHz in both modes, asynchronous to ``clk``. It
       clocks only the ring node

- The trunk of ``clk`` climbs over ``u_bank2`` on M7 to the band, runs along
  the band with repeaters in top area only, and branches to the four
  partition clock pins.
- The clock tree of the block has at most 600 ps of insertion delay and
  100 ps of skew over every register and SRAM clock pin of all five
  instances, at each corner. The chip balances its tree to the insertion
  given in the Liberty of the block.
- Inside the partition the registers' mean clock arrival behind its clock
  pin is 276.0 ps at SS, 195.0 ps at TT and 149.5 ps at FF on the routed
  layout with its parasitics (the headers of the stand-alone constraints of
  run r34's hand-off). The tree report of run r26, whose tree releases 1.1
  to 1.4 keep, gave 287 ps at SS and 155 ps at FF before routing.

Resets
======

Both resets are synchronous and active low. At power-up both are asserted
together, and afterwards either can be asserted alone. While the logic
behind a port is in reset, that port accepts no transfer and asserts no
valid.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 32 ``clk`` cycles (40 ns)
     - The cache (each bank sweeps its 64 tag words to invalid after the
       reset), the pending-request table, the victim and fill slots, every
       queue, ``CONTROL`` (to its reset value), the counters and ``ERRLOG``
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - The 6-cycle ring path of the node and the ring side of the handshake.
       The core and its registers are not affected

- ``rst_n`` passes a register at its pin and another beside each
  partition's pins, so the logic enters and leaves reset two cycles after
  the pin. The ring side sees it through a synchronizer, which the 32-cycle
  minimum covers in every phase of the two clocks.
- After ``rst_n`` rises, the AXI and CXL ports stay not ready until all four
  banks have swept their tags, and ``STATUS`` then reads 0x1F. A transfer
  can first complete at the 68th ``clk`` edge after the first one that
  samples ``rst_n`` high.
- ``rst_n`` must be asserted only together with a reset of the CXL link,
  which discards every message in flight. A core reset with messages in
  flight and no link reset loses coherence.
- The read-data hold register of the ring node has no reset, and the tag
  and data SRAMs have none either.

Scan
====

Every flop is a scan flop (SDFH, which has only an inverted output, so every
stage inverts). ``scan_en`` is high for shift and low for function and
capture. It is not registered inside the block and reaches the scan muxes
and clock-gate test enables through a buffer tree only, so the chip drives
it directly. Shift runs at 100 MHz on both clocks.

A chain through a partition keeps the top's scan-in port as the driver of
the partition's scan input, so that equivalence covers every partition
input. It runs from the scan-in port into the partition, out of the
partition through a lockup latch beside its pins, and on through top flops
to the scan-out port. The latch (``scan_lockup_<chain>_out``,
DLLx1_ASAP7_75t_R on ``clk``) is there because the partition's own tree
clocks its flops later than the top's. Each partition chain starts and ends
on the flop nearest its scan pin. Every chain of the top ends on a top flop
beside the south-west scan pins, and chains 8 to 10 also start on one there,
so the scan ports see a short path in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 52 24

   * - Chain
     - Clock
     - Path
     - Flops
   * - 2b, 2b+1
     - ``clk``
     - ``scan_in`` port, ``u_bank<b>`` chain 0 or 1, lockup latch, top
       flops, ``scan_out`` port (b = 0 to 3)
     - 1,880 in the partition, 539 in the top (532 in chain 7)
   * - 8 to 10
     - ``clk``
     - ``scan_in`` port, top flops, ``scan_out`` port
     - 2,419
   * - 11
     - ``ring_clk``
     - ``scan_in[11]``, the flops of the ring node, ``scan_out[11]``
     - 269

There are 12 chains and 8 lockup latches. No chain mixes the two clocks,
and no chain ends on the first stage of a synchronizer. The chain lengths
of the top above come from the stitch of the released layout and change
with the placement.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure
   * - Supply nets
     - ``VDD`` and ``VSS``
   * - M8 and M9 straps (top)
     - 2.0 um wide, 1.0 um apart, 6 um pitch for each net over the whole
       die, ``VDD`` centred at 3.3 um plus a multiple of 6 um from the
       die's lower left corner and ``VSS`` 3 um further
   * - Block supply pins
     - The M9 straps
   * - Bumps
     - 40 um grid in a ``VDD`` and ``VSS`` checkerboard, 16 um pads, each
       pad joining every M9 strap of its net under it (10 x 7 bumps, 682
       ``VDD`` and 671 ``VSS`` feed points)
   * - Partition supply pins
     - M5 straps, 0.312 um wide, 0.096 um apart, 5.4 um pitch
   * - Partition via sites
     - Via stacks from the top M8 straps down to the partition M5 strap
       pins where they cross, every 6 um along each strap
   * - Static IR drop, 2% of the supply on each rail over both levels
     - 1.5% (10.5 mV) in the top, fed at the bumps, and 0.5% (3.5 mV) in
       each partition, fed at the via sites

The partition's own analysis takes its via sites every 6 um along each M5
strap, ``VDD`` from 3.3 um and ``VSS`` from 6.3 um in its own frame, which
is where the top's straps cross the south copies. The north copies are
flipped, so there the same straps cross 2.94 um lower in the partition's
frame, at the same pitch. The drop in the chip grid down to the block M9
comes on top of the 2%. The whole sign-off runs read 1.433% on
``VDD`` and 1.332% on ``VSS`` in the top and 0.185% and 0.183% in the
partition (runs r23 and r24).

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 24 22

   * - Macro
     - Size
     - Count
     - Timing view
     - IR power
   * - fakeram_256x64
     - 16.72 x 42.0 um
     - 8 a partition, 32
     - Typical only, estimate
     - 2.5 mW each
   * - fakeram7_64x256
     - 33.25 x 46.8 um
     - 1 a partition, 4
     - Typical only, estimate
     - 3 mW each
   * - fakeregfile_64x64
     - 8.36 x 28.0 um
     - 9 in the top
     - Typical only, estimate
     - 1.5 mW each
   * - ``dca_bank``
     - 181.332 x 106.110 um
     - 4 in the top
     - SS, TT and FF from its routed layout, with its SRAMs' estimates
       inside
     - 23 mW of SRAMs and its logic

The 45 SRAMs draw 105.5 mW for the IR analysis, and logic power comes from
the workload run on the final netlist. The SRAM views are typical only, so
the constraints derate their arcs by 10% at every corner and every figure
that rests on them is an estimate. The kit's 218 ps clock to output becomes
240 ps late and 196 ps early; the derate leaves the 50 ps setup and hold
checks as they are. The SRAMs are clocked ahead of the registers of their
level (35 ps at SS in the partition, 20 ps at the top), which the skew
figures include.

The block uses three SRAM shapes of the current release. The withdrawn
fakeram_256x128 is not used. The flow reads a run-time copy of the ASAP7
platform with that shape removed from every view, made by the handed-off
``make_platform.py``, and the chip must use the same release of the three
shapes. The simulation models of the three macros are the project's own,
written from their LEF pins.

Release 1.2
===========

Release 1.2 changes one register: ``WRITE_COUNT`` counts only the W beats
of well-formed bursts that carry at least one strobe (the interface,
register ring). It is made as an ECO on release 1.1's routed top, so for
integration:

- Unchanged: the LEF abstract (outline, pins, pin order, obstructions),
  which ``make eco-lef-check`` finds equal to 1.1's line for line; the
  ports, clocks, resets, scan chains and their order, power grid and bump
  sites; the partition and all of its views.
- Changed: the top's GDS, netlist, Liberty and SPEF, and its stand-alone
  constraints, which are written again from the ECO'd layout. The ECO adds
  six cells for the counter and 50 BUFx2 buffers on hold ends of the top
  (AXI write data, CXL data inputs, merge-SRAM write inputs and ten scan
  steps), each in place of fill cells of its own width. No start cell
  moved or changed size. The hand-off of run r30 matched the stand-alone
  constraints to the project's on all 2,545 ports to 0.000 ps in both
  modes at SS, TT and FF.
- ``make handoff`` hands off the ECO'd top; ``make handoff RELEASE=1.1``
  hands off release 1.1's top from the same tree.

Release 1.3
===========

Release 1.3 puts spare-cell clusters into the base layers of both levels,
so that a fix found after the base layers are made can be a metal-only
change. Its function is release 1.2's. For integration:

- Unchanged: the LEF abstracts of both levels (outline, pins, pin order,
  obstructions), which ``make bank-spare-lef-check`` and
  ``make top-spare-lef-check`` find equal to release 1.1's line for line;
  the ports, clocks, resets, scan chains and their order, the power grid
  and bump sites, whose special wiring ``make bank-spare-grid-check`` and
  ``make top-spare-grid-check`` find unchanged; the timing views' arcs
  beyond the figures of the new layouts.
- Changed: the GDS, netlist, Liberty and SPEF of both levels and their
  stand-alone constraints, written again from the 1.3 layouts, and a
  spare-cell map for each level. The partition holds 8 clusters and the
  top 29, each of 20 spare cells (INVx1 twice, INVx2, BUFx4f twice,
  NAND2x1 and NOR2x1 twice each, NAND3x1, AOI21x1, OAI21x1, AOI22x1,
  OAI22x1, XOR2x1, XNOR2x1, AO221x1, AO22x1 and SDFHx1 twice, all RVT)
  and 3 TIELOx1. The top also has three BUFx2 hold cells named
  ``hold13_*``. No start cell moved or changed size. The hand-off of run
  r32 matched the stand-alone constraints to the project's on all 1,154
  partition ports and 2,545 top ports to 0.000 ps in both modes at SS, TT
  and FF.
- Release 1.3's hand-off is made at its commit, ``57745de``.

A metal-only fix uses the spare cells as follows:

- Every spare cell, tie cell and tie net is named ``spare_c<column>_<row>``
  followed by the cell's kind and index, and the spare-cell map lists
  them with the cell, the lower-left corner, the orientation and the tie
  cell that holds each input. Every input of a spare cell is tied low and
  every output is open.
- The fix takes the spare cells of the nearest cluster, cuts their inputs
  from the tie nets (the other inputs stay tied), and connects them with
  new wires on the routing layers. No cell or fill cell may move, so the
  result is checked against the 1.3 layout with the ``base_layers`` item
  of the sign-off's frozen table.
- A spare flop is an SDFHx1 whose ``CLK``, ``D``, ``SE`` and ``SI`` are
  tied. A fix that gives it a function joins its ``CLK`` to a leaf of the
  clock and gating of the logic it serves (the map gives each cluster's
  nearest free-running and gated leaf, with its clock and gate) and
  stitches it into that clock's scan chain. In the partition's lower row
  the nearest free-running leaf lies 32.5 um and 41.0 um away from two
  clusters, which costs that leaf several picoseconds.
- The frozen check of the fix's own sign-off counts each cell that the
  fix takes as a change of the logic, and each flop as one of the clock
  tree; its ``[frozen]`` table lists the cells taken, with its reason.

Release 1.4
===========

Release 1.4 repairs five rules of the Glenbrook-DCA interface: a write
entry whose mask several beats fill, H2D data against the GO-Err of its
request, read acceptance behind a read that cannot issue, the scope of
SLVERR after a GO-Err, and the order that ``ERRLOG`` keeps. Its shift mode
times ``scan_en``. The top is laid out again from the repaired RTL, and the
partition is built from the same RTL by the same flow as in release 1.3.
For integration:

- Unchanged: the ports, pins, pin order and LEF abstracts of both levels,
  which ``make bank-spare-lef-check`` and ``make top-spare-lef-check`` find
  equal to release 1.1's line for line; the outline, clocks, resets, power
  grid and bump sites; the partition's layout figures and views; the
  spare-cell mix, naming and map format.
- Changed: the top's GDS, netlist, Liberty, SPEF, stand-alone constraints
  and spare-cell map, all from the new layout. The top's cells, placement
  and scan chains follow the new layout (12 chains and 8 lockup latches as
  before, stitched along the new placement), and its 29 spare clusters
  stand at new sites.
- At the ports: an open write entry closes once its mask is full, so B
  responses no longer wait for the close timer there; ``axi_arready`` is
  also low while a read could not be served within the read-hit bound;
  only bursts with a beat in a refused entry get SLVERR; data before the
  GO-Err of its request is discarded without a log; ``ERRLOG`` keeps the
  first message by handshake order. The interface specification gives the
  rules.
- ``scan_en`` is held at 0 in ``func`` and timed in ``shift`` only, with a
  5 ns input budget and an early 0 at 100 MHz, to every scan-mux select and
  clock-gate test enable of both levels. Run r34 measured setup from ``scan_en`` of +3.77 ns at SS at the top and +4.48 ns in the partition, hold +5.3 ps at FF in the partition, and over both levels flat a delay from the port of 147.7 to 1,231.4 ps at SS (79.9 to 648.1 ps at FF) to 27,140 pins.
- The hand-off of run r34 matched the stand-alone constraints to the
  project's on all 1,154 partition ports and 2,545 top ports to 0.000 ps in both modes at SS, TT and FF.

Open items
==========

Release 1.4 is signed off: its release run r34 (commit ``6411be0``; the tag ``v1.4`` is
still to be made on it) ended SIGNOFF PASS on both levels with the release bars, and its hand-off
views and spare-cell maps come from that run. Release 1.3 (commit ``57745de``, run r32), release
1.2 (commit ``b4c0292``, run r30), release 1.1 (commit ``8e12b50``, run r27) and release 1.0
(commit ``fe848e2``, run r24) were signed off the same way; their tags are still to be made too.
Nothing stands in the project's pending list. What the figures rest on, and where the margins are thin:

- The SRAM timing views are typical only, derated by 10% at every corner, so every timing and power
  figure through an SRAM is an estimate.
- The sign-off DRC samples windows. The kit has no LVS deck: the layout's metal and vias are
  traced to the cells' pins, and the partition to its pins at the top.
- The top's hold at FF is +5.1 ps alone and +5.2 ps over both levels flat; the
  partition's is +5.3 ps in ``shift`` (from ``scan_en``). The top's drop on ``VDD`` is 1.432% of
  its 1.5% share.
- The top's port budgets count from a register of the top nearest the mean clock arrival of the
  top's registers, which the stand-alone constraints name at each corner. The partitions'
  registers are clocked later (their mean lies some 30 ps later at FF); the budgets do not count
  them.
- Equivalence and the RTL comparison run with ``scan_en`` at 0; the scan shift simulation flushes
  every chain of the routed netlists.
- The placed total of release 1.4 is 122,001 cells: 120,598 functional (top 66,062, partition
  13,634 four times), 7.7% above the requirements' estimate of about 112,000 and 1.3% under the
  plan's derivation of 122,224, and 1,403 spare and tie cells (top 667, partition 184 four times).
- A metal-only fix that gives a spare flop a function in the partition's lower row pays a leaf
  branch of up to 41 um, several picoseconds on that leaf.
