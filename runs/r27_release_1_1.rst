Run r27: release 1.1
====================

The release run of Glenbrook-DCA 1.1: a clean clone of commit ``8e12b50`` with an empty build
folder, then::

    make signoff FLOW_THREADS=4 TOP_THREADS=4 BANK_SIGNOFF_CORES=10 TOP_SIGNOFF_CORES=10 SIGNOFF_ARGS=--release
    make handoff HANDOFF_THREADS=4 FLOW_THREADS=4 TOP_THREADS=4

``make signoff`` ran its 15 steps and ended with ``15 passed, 0 failed`` in 5,259 s (87.7 minutes)
of step time; ``make handoff`` then ended with exit 0 in 1,610 s (26.8 minutes).

The layouts of this run equal those of run r26, which built the same layout sources (commit
``09bc4dd``; the commits after it change documents only): the final DEF and netlist of both levels
are byte for byte the same, so every figure below equals r26's. The partition was built here with
4 threads, in r26 with 8.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``bank-gds``, ``bank-views``
     - 91 s, 11 s
     - partition to GDS, views at SS, TT and FF, each corner in a session of its own
   * - ``bank-scan-sim``
     - 3 s
     - both chains flush on the routed netlist; the cut chain fails, as it must
   * - ``bank-signoff``
     - 346 s
     - ``SIGNOFF PASS dca_bank: 28 passed`` with ``--release``; record 14 of 14 within 2%
   * - ``top-gds``, ``top-views``
     - 471 s, 42 s
     - top to GDS, views at SS, TT and FF
   * - ``top-scan-sim``
     - 9 s
     - all 12 chains flush (256 bits each, 0 mismatches); the cut chain fails, as it must
   * - ``top-signoff``
     - 4,205 s
     - ``SIGNOFF PASS dca_top: 30 passed`` with ``--release``; record 17 of 17 within 2%
   * - ``vt-all``
     - 1 s
     - SLVT top 4.3%, partition 0.1%, all levels 2.4% (limit 35%)
   * - ``cells-all``
     - 1 s
     - 119,534 placed cells, -2.2% against the derived 122,224; 45 SRAM macros
   * - ``no-256x128``
     - 31 s
     - no 256x128 shape in 15 netlists, layouts and views
   * - ``channels-all``
     - 4 s
     - channels 10.818 um and plain, aspect 1.401 to 1, die 114,335 um2
   * - ``flat-timing``
     - 28 s
     - ``func`` setup +44.2 ps at SS, hold +3.9 ps at FF; ``shift`` setup +4,265.0 ps, hold +3.9 ps
   * - ``clock-skew``
     - 15 s
     - insertion 571.6 ps at SS and 350.5 ps at FF, skew 79.9 ps and 44.3 ps, over 26,655 pins
   * - ``four-state``
     - 1 s
     - no control output unknown after reset

The excerpts of both sign-off reports are in ``runs/signoff/``, written by
``scripts/signoff_excerpt.py`` from the run's output and ``report.json``.

Before and after
----------------

Release 1.0 is run r24; its counts by class and power by group are run r25's, on the same
layouts. Cell classes come from ``make cell-classes`` on each level's final DEF, power from the
sign-off's instance table of the workload run at TT.

.. list-table:: Placed cells by class
   :header-rows: 1

   * - Class
     - ``dca_bank`` 1.0
     - ``dca_bank`` 1.1
     - ``dca_top`` 1.0
     - ``dca_top`` 1.1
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

Over all levels (four partitions and the top): 119,534 placed cells against 139,276 (target at
most 120,000: met), and 2,605 hold cells against 21,820, 88% fewer (target at least 75%: met). In
1.1 the partition's hold cells end at SRAM inputs (274) and flops (47); the top's at flops (856),
other logic on the way to a flop (405) and SRAM inputs (60).

.. list-table:: Power at TT on the workload run (mW)
   :header-rows: 1

   * - Group
     - ``dca_bank`` 1.0
     - ``dca_bank`` 1.1
     - ``dca_top`` 1.0
     - ``dca_top`` 1.1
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
   * - Instance table total
     - 24.07
     - 23.92
     - 56.17
     - 56.07
   * - Sign-off total (top with four partitions)
     - 47.07
     - 46.92
     - 257.95
     - 257.25

The sign-off total adds the SRAM power that the configuration gives for IR (23.00 mW a partition,
13.50 mW at the top) to the instance table. Power: 257.25 mW against 257.95 mW (target not above
258 mW: met).

.. list-table:: Timing, clock, drop and routing
   :header-rows: 1

   * - Figure
     - 1.0 (r24)
     - 1.1 (r27)
   * - Partition setup at SS (``func``)
     - +37.2 ps (``scan_in[0]``)
     - +5.7 ps (``scan_in[0]`` to ``trd_ref[5]``, the scan input budget)
   * - Partition setup at SS, worst path from no scan port
     - not recorded
     - +61.7 ps (``tcm_set[2]`` to ``u_tag_buffer.g_entry[1].word[122]``)
   * - Partition hold at SS, FF
     - +9.3 ps, +1.4 ps (``req_fill_data[58]``)
     - +7.4 ps (``req_fill_data[464]``), +5.7 ps (a scan step in the victim buffer, ``QN`` to ``SI``)
   * - Top setup at SS (``func``)
     - +54.7 ps
     - +61.0 ps (``u_bank2/rsp_status[1]`` to ``u_replay.beats[7][8]``)
   * - Top hold at SS, FF
     - +10.8 ps, +6.1 ps
     - +5.7 ps (``cxl_h2d_data_data[495]``), +0.2 ps (a scan step, ``u_axi.rq_data1[449]`` to
       ``u_axi.rq_data0[444]``, ``SI``)
   * - Flat setup at SS, hold at FF (``func``)
     - +34.2 ps, +7.5 ps
     - +44.2 ps, +3.9 ps
   * - Clock insertion at SS and FF
     - 562.2 ps, 344.2 ps
     - 571.6 ps, 350.5 ps (limit 600 ps)
   * - Clock skew at SS and FF, SRAM offsets included
     - 60.4 ps, 45.2 ps
     - 79.9 ps, 44.3 ps (limit 100 ps)
   * - IR drop, partition VDD and VSS
     - 0.185%, 0.183%
     - 0.185%, 0.183% (limit 0.5%)
   * - IR drop, top VDD and VSS
     - 1.433%, 1.332%
     - 1.432%, 1.331% (limit 1.5%)
   * - Global route overflow, partition
     - 86 tracks
     - 11 tracks
   * - Global route overflow, top
     - 1,429 tracks (750 on M6)
     - 812 tracks (469 on M6)
   * - SLVT over all levels
     - 3.2%
     - 2.4% (limit 35%)
   * - Read-hit latency, hit throughput
     - 9 cycles, 51.2 GB/s
     - 9 cycles, 51.2 GB/s
   * - Mutants caught (all, control), top and partition
     - 29/30, 18/20; 27/30, 19/20
     - 29/30, 18/20; 27/30, 19/20
   * - Die, outline, channels
     - 114,335 um2, 1.401 to 1, 10.818 um
     - the same

Figures against the README
--------------------------

Each row of the README's targets table was compared with this run's reports (the sign-off
``report.json`` of each level, the step logs and ``make cell-classes``): setup and hold of both
levels, flat timing, SLVT, insertion and skew, IR drop, latency and throughput, the no-256x128
check, outline and channels, placed and hold cells, coverage, mutants and power. All agree.

Hand-off
--------

Both folders, ``build/handoff/dca_bank/`` and ``build/handoff/dca_top/``, were written with their
manifests of 17 files each (GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, the stand-alone
constraints of both modes at the three corners, and the two platform scripts); ``sha256sum -c`` on
both manifests passed (17 of 17 files each). The no-256x128 check passed on the 15 handed-off files
of each level. The stand-alone constraints match the project's in both modes at SS, TT and FF with
a worst port gap of 0.000 ps (1,154 ports of the partition, 2,545 of the top)::

    dca_bank func   SS  setup     5.2091     5.2091  hold     7.4497     7.4497   1154 ports, worst port gap 0.000 ps
    dca_bank func   FF  setup   115.6759   115.6759  hold     6.3777     6.3777   1154 ports, worst port gap 0.000 ps
    dca_top  func   SS  setup    55.6039    55.6039  hold    12.2398    12.2398   2545 ports, worst port gap 0.000 ps
    dca_top  func   FF  setup   277.1347   277.1347  hold     3.9449     3.9449   2545 ports, worst port gap 0.000 ps
    dca_top  shift  FF  setup  4578.0981  4578.0981  hold     6.6707     6.6707   2545 ports, worst port gap 0.000 ps

The copy of each level's functional constraints with one input delay moved by 2 ps failed the
comparison at SS, as it must (11 findings at each level). The partition's views at each corner
were written in a session of their own, without the driving cell of the constraints, so the fast
view carries the fast clock-to-output.

Unchecked or thin
-----------------

- The top's hold at FF is +0.2 ps, on a scan step between two AXI request registers (``QN`` to
  ``SI``), which ``func`` times too. The flow repairs hold to 5 ps on its own extraction; the
  sign-off's reads lower there. It is met, and the thinnest margin of the release.
- The partition's worst setup, +5.7 ps, is the scan input's budget; from no scan port the worst is
  +61.7 ps.
- The skew figure counts the planned SRAM offsets (35 ps in the partition, 20 ps at the top).
- Every figure through an SRAM rests on the typical-only SRAM views and is an estimate.
- The sign-off DRC ran on sampled windows, 42 of the partition's 209 and 238 of the top's 1,189.
  The kit has no LVS deck.
- Placed cells, 119,534, are 6.7% above the requirements' estimate of about 112,000: the top's
  10,982 fanout and repeater buffers (944 on ``axi_wdata``, 627 on ``cxl_h2d_data_data``, 423 on
  ``scan_en``) follow from the floorplan's port-to-band distances (run r26).
