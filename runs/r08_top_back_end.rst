r08 to r11: the top's scan, placement repair, clock tree and routing
====================================================================

The top's twelve scan chains are stitched after global placement, and the placed design now gets
the flow's timing repair before the clock tree. The worst paths at global placement all came from
one register, ``u_cxl.rq_out_valid``, through the D2H response room into the arbiter (r08, 2,004
failing endpoints), and from ``u_cxl.dreq_valid_q`` into the D2H request register. Both were
taken off the arbiter's path in the RTL (commit f2f7460), and the assertion that checks the new
registered count holds in all twelve bench runs.

::

    r08 before the RTL change:   u_cxl.rq_out_valid -> u_cxl.snp_uqid[4]   -192.8 ps (global placement)
    r09 global placement:        h_kind[5][0] -> u_replay.state[5][0]      -228.3 ps, TNS -35,394 ps
    r09 after placement repair:  cxl_d2h_rsp_ready -> rsp_room[2]          +73.2 ps, TNS 0

The clock tree keeps the merge SRAMs and the partitions off the register tree. The SRAMs join it
at the level nearest the registers' mean arrival. The partitions get a trunk from the clock port
along the band to its centre, which branches to the two pin columns and then to the four pins.
A first trunk that ran east from the corner reached the west partitions 80 ps before the east ones
(169 against 249 ps); the symmetric trunk reaches all four within 1.1 ps. With the platform's
clock buffers the register tree had 559 to 566 ps of latency at the slow corner; with LVT buffers
of x12 and x16 it has 415 to 437 ps, and two buffers at its root bring the top's registers to the
partitions' 517 ps (pin arrival plus their own 282 ps).

The first global route (r10) left 83,771 gcell edges short of tracks. Spreading the AXI pins to
every fourth M7 track, a band of 24% instead of 35% (94 um instead of 68 um), a placement density
of 0.40 and a layer adjustment of 0.15 took that to 13,501, which detailed routing cut to 1,508
violations and 25 open nets. Of these, 1,393 lay in 40 um at the middle of the north band edge,
where the AXI address and ID inputs, with their buffers and hold cells, met the north-west
partition's pin group and the channel. With those pins moved west of the byte lanes the route
ended with 43 violations (r11), all on M6 at the south partitions' edge under the M8 strap that
crosses it, three of them shorts that stopped extraction. Rerouting the nets named in the report
did not change them, so M6 is kept out of that strap's width at the partition edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow (gcell edges)
     - Detailed route violations
   * - r10
     - band 35%, AXI on every second track, adjustment 0.25
     - 83,771
     - not run
   * - r10
     - adjustment 0.15
     - 29,785
     - not run
   * - r10
     - band 24%, density 0.40, AXI on every fourth track
     - 13,501
     - 1,508 and 25 open nets
   * - r11
     - AXI address, ID and handshake pins west of the lanes
     - 415
     - 43 (3 shorts)
