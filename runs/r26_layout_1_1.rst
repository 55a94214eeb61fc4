Run r26: the layouts of release 1.1
===================================

Release 1.0 placed 139,276 cells, 21,820 of them hold buffers (run r25). Run r26 is the layout of
both levels at commit ``09bc4dd`` (the top with 4 threads, the partition with 8, which gave the same
13,634 cells as 4), their whole sign-offs with ``--record``, and the project's own checks. The changes follow the causes that run r25 found.

Causes and fixes
----------------

- Scan inputs. The chains were stitched by location before the clock tree existed, so a chain
  stepped from one leaf of the tree to another 2,893 times in each partition, and every step could
  miss hold by the skew between the leaves. ``flow/scan_order.tcl`` now orders each stretch of a
  chain leaf by leaf once the tree is built, keeping the stretch's ends: 211 steps between leaves
  remain in the partition and 658 at the top (from 5,672).
- Padding of ends that met hold. The repair kept 10 ps of hold and also padded ends that already
  met it, which took most of the buffers (the partition's repair after global routing kept adding
  buffers from a worst slack of +5.6 ps to +13.6 ps). It now keeps 5 ps at SS and FF and pads only
  the ends under the margin.
- Fill-buffer inputs. The partition's ``req_*`` inputs had an early input delay of 0 against the
  mean arrival, where the top's own path gives 56 ps, and 589 fill-buffer inputs were padded. The
  early budget is now 30 ps in both modes, which the top's hold checks at the partition pins hold
  the top to.
- Scan enable. The flow timed hold from ``scan_en``, which both sign-off modes hold constant, and
  padded 965 scan-enable pins of the top.
- SRAM inputs. The SRAMs are clocked ahead of the registers: 35 ps in the partition and 20 ps at
  the top, the largest offsets that kept the skew over all five instances under 100 ps (trial
  layouts: 45 ps at both levels gave 116.4 ps, 45 and 20 ps gave 100.2 ps). The inputs that the
  offset leaves short are padded, 274 cells a partition and 60 at the top.
- Delay cells. Hold repair may take ``HB3xp67`` and ``HB4xp67`` (25 and 34 ps at FF).
- Level balance. With the trunk balanced to the partition's own 286 ps, the flat timing found the
  partitions' registers 25 ps later than the top's, which cost the top's output ports that much
  hold against the mean of all five instances (flat hold -1.2 ps at FF). The trunk is balanced to
  311 ps.

The route repair of the top also changed. Its buffering step for setup, when taken back, left the
wires of 2,470 nets removed, and their reroute round the band lost 66 ps of setup and left two
slew violations in one trial layout. The step now runs as a trial that is undone, wires and all,
unless it gains.

Fanout and repeater trees
-------------------------

The top's fanout and repeater buffers, traced back to the net they serve: 944 on ``axi_wdata``,
627 on ``cxl_h2d_data_data``, 423 on ``scan_en``, 88 on ``axi_wstrb``, and under 30 on any other
net. The AXI and CXL data inputs run from the north and east edges to their registers in the band
(up to 110 um and more), with the driver that the port budgets set outside, so their repeaters
follow from the floorplan. The scan-enable tree serves some 11,800 scan-enable pins. Most of the
rest are small trees of setup repair on many nets. One trial left the netlist alone during the
timing-driven global placement, whose repairs at an overflow of 0.3 kept 10,762 buffers: the
repair after placement then added 10,861 buffers in 5,090 nets, as many, and the detailed route
ended with a short, so the trial was dropped. The band's global route overflow fell from 1,429
tracks over the adjusted capacity (750 on M6) to 812 (469 on M6), since fewer buffers stand in
the band.

Cells by class
--------------

``make cell-classes`` on the final DEF of each level.

.. list-table::
   :header-rows: 1

   * - Class
     - ``dca_bank`` r24
     - ``dca_bank`` r26
     - ``dca_top`` r24
     - ``dca_top`` r26
   * - Synthesized logic
     - 10,690
     - 10,688
     - 50,595
     - 51,066
   * - Port and scan
     - 1,270
     - 1,270
     - 351
     - 351
   * - Fanout and repeaters
     - 1,065
     - 1,100
     - 11,779
     - 10,982
   * - Timing repair
     - 0
     - 0
     - 914
     - 532
   * - Clock buffers
     - 249
     - 255
     - 721
     - 746
   * - Hold buffers
     - 3,966
     - 321
     - 5,956
     - 1,321
   * - Placed cells
     - 17,240
     - 13,634
     - 70,316
     - 64,998

Over all levels: 119,534 placed cells (139,276 in r24), 2,605 hold cells (21,820, 88% fewer). The
partition's hold cells end at SRAM inputs (274) and flops (47). The top's end at flops (856,
mostly behind the AXI and CXL inputs, whose outside minimum is 0), other logic on the way to a flop
(405) and SRAM inputs (60).

Timing, clock and power
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r26
   * - Partition setup at SS (``func``)
     - +37.2 ps
     - +5.7 ps (``scan_in[0]`` into its chain's first flop)
   * - Partition setup at SS, worst path from no scan port
     - not recorded
     - +61.7 ps (``tcm_set[2]`` to ``u_tag_buffer.g_entry[1].word[122]``)
   * - Partition hold at FF
     - +1.4 ps (``req_fill_data[58]``)
     - +5.7 ps (``u_victim_buffer.g_slot[1].line[361]`` to ``g_slot[0].line[361]``)
   * - Partition hold at SS
     - +9.3 ps
     - +7.4 ps (``req_fill_data[464]``)
   * - Top setup at SS (``func``)
     - +54.7 ps
     - +61.0 ps (``u_bank2/rsp_status[1]`` to ``u_replay.beats[7][8]``; the path first
       named here was not this layout's worst, as the sign-off's report.json shows)
   * - Top hold at FF
     - +6.1 ps
     - +0.2 ps (``u_axi.rq_data1[449]`` to ``u_axi.rq_data0[444]``)
   * - Flat setup at SS, hold at FF
     - +34.2 ps, +7.5 ps
     - +44.2 ps, +3.9 ps
   * - Insertion at SS and FF
     - 562.2 ps, 344.2 ps
     - 571.6 ps, 350.5 ps
   * - Skew at SS and FF, SRAMs included
     - 60.4 ps, 45.2 ps
     - 79.9 ps, 44.3 ps
   * - IR drop, partition VDD and VSS
     - 0.185%, 0.183%
     - 0.185%, 0.183%
   * - IR drop, top VDD and VSS
     - 1.433%, 1.332%
     - 1.432%, 1.331%
   * - Global route overflow of the top
     - 1,429 (750 on M6)
     - 812 (469 on M6)
   * - Power at TT, workload run
     - 258 mW
     - 257 mW

Power by group at TT (mW), from the sign-off's table of each level as in run r25:

.. list-table::
   :header-rows: 1

   * - Group
     - ``dca_bank`` r24
     - ``dca_bank`` r26
     - ``dca_top`` r24
     - ``dca_top`` r26
   * - SRAM macros (Liberty)
     - 20.83
     - 20.82
     - 39.90
     - 39.90
   * - Registers
     - 1.12
     - 1.13
     - 7.58
     - 7.59
   * - Clock tree
     - 0.69
     - 0.72
     - 3.98
     - 4.06
   * - Combinational logic
     - 0.57
     - 0.58
     - 1.72
     - 1.79
   * - Fanout and repeater buffers
     - 0.33
     - 0.37
     - 2.90
     - 2.72
   * - Hold buffers
     - 0.31
     - 0.07
     - 0.07
     - 0.01
   * - Port and scan cells
     - 0.23
     - 0.23
     - 0.01
     - 0.01
   * - Table total
     - 24.07
     - 23.92
     - 56.17
     - 56.07
   * - SRAM power given for IR
     - 23.00
     - 23.00
     - 13.50
     - 13.50
   * - Partitions
     -
     -
     - 4 x 47.07
     - 4 x 46.92
   * - Sign-off total
     - 47.07
     - 46.92
     - 257.95
     - 257.25

Unchecked or thin
-----------------

- The top's hold at FF is +0.2 ps, the thinnest margin of the release. The flow repairs hold to
  5 ps on its own extraction, and sign-off's reads a few picoseconds lower on the AXI request
  registers.
- The skew figure counts the planned SRAM offsets. Over the registers alone it is smaller.
- Every figure that passes through an SRAM rests on the typical-only SRAM views and is an estimate.

Sign-off
--------

Both whole sign-offs ran with ``--record`` on these layouts and wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dca_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dca_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   dca_top figures: setup_slack_ns=0.060964 hold_slack_ns=0.000222 power_mw=257.25 cell_area_um2=9438.4

The partition's run took 9.6 minutes at ``-j 14`` and the top's 54 minutes at ``-j 12``. The own
checks passed on the same layouts: scan shift of both levels (every chain flushed, the cut chain
fails as it must), SLVT, no 256x128, channels and aspect, flat timing, clock insertion and skew,
placed cells (119,534 against the derived 122,224, -2.2%) and the four-state check.
