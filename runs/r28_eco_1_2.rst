Run r28: the release 1.2 ECO on the routed top
==============================================

The ECO that narrows ``WRITE_COUNT`` to strobed beats, built on release 1.1's routed top in the
working tree (build folder of run r26's layouts) and signed off there once. The layout stage went
through four trials before the one that was kept; each failed one is listed with its cause.

Trials of the gates
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - Result
     - Cause and what followed
   * - Count at the W handshake: one AND2x4 between ``ev_write_q``'s ``D`` net and the strobe flag
       (``axi_wstrb`` OR tree), beside the flag's AND3
     - setup at ``ev_write_q/D`` +16.0 ps at SS on placement estimates (was +338.2)
     - The flag is ready at 1,560 ps of 1,655 ps, 110 um from the register. The RTL patch was
       changed to gate the registered event with the buffer's stored flag instead.
   * - XOR2 and XNOR2 between ``wb_head`` and ``wb_count[0]``, AO22 by the flags, OR2 by the
       counter
     - routed, no rule violation; setup -28.9 ps at SS from ``wb_count[0]`` through the new gates
       into ``write_count[31]``
     - Some 205 um of wire from an SDFHx1 through three gates, ahead of the counter's 720 ps
       increment. The select and the OR became one AO221 by the counter.
   * - AO221 by the counter, tail gates by ``wb_count[0]``
     - setup +21.1 ps at SS from ``wb0_normal``
     - The flag's SDFHx1 drove 120 um of wire. Each flag got a BUFx4f beside its register.
   * - As above with the flag buffers
     - touched paths at least +60.3 ps at SS; after review ``wb_head`` read +58.3 ps
     - The tail gates loaded ``wb_head``'s critical ``QN`` net (review finding ER-03).
   * - Kept: tail gates by the counter, fed by the existing BUFx6f copy of ``wb_head`` and a new
       BUFx4f copy of ``wb_count[0]``
     - touched paths +70.1 ps (``wb_head``, was 71.0) and +80.8 ps (``wb_count[0]``, was 92.3) at
       SS, hold at FF at least +20.1 ps
     - The stage now fails when a watched path falls under 60 ps or its start value.

The kept stage adds six cells and takes out twelve fill cells of their width, moves and resizes no
start cell, and routes 11 nets again (the two loads of the event moved to ``eco_event_n``, the new
nets, and the ``QN`` nets of ``ev_write_q``, ``wb0_normal``, ``wb1_normal`` and ``wb_count[0]`` and
the BUFx6f copy of ``wb_head``, which gained a load), with no routing or antenna violation, in 54 s.

Hold pass
---------

On the open tool's extraction of the ECO'd DEF, 50 ends were under 5 ps at SS or FF, the scan step
``u_axi.rq_data0[444]/SI`` at +0.3 ps among them (the sign-off read +0.2 ps in r27, the router's
own extraction +5.7 ps). Each got one BUFx2 beside its register; none was left for its setup. The
ends by kind:

.. list-table::
   :header-rows: 1

   * - Ends
     - Count
   * - AXI write data and strobe (``u_axi.wb0_data``, ``wb1_data``, ``wb0_strb``), ``D``
     - 23
   * - merge-SRAM write inputs (``u_valid.u_ram``, ``u_merge3.u_ram``)
     - 12
   * - CXL data and AXI address (``u_cxl.hdata_data``, ``u_axi.aw_line``), ``D``
     - 5
   * - scan steps (``SI``) between AXI request, CXL, crossbar and table registers
     - 10

The pass added 50 cells, took out 100 fill cells of their width and routed 100 nets again, with no
violation. Extracted again, the worst hold was +11.9 ps at SS and +4.8 ps at FF (a merge-SRAM
write mask, whose view is typical only), and the worst setup +60.6 ps at SS. In all the ECO adds 56
cells, within the goal of 60.

Sign-off
--------

The ECO's configuration ran once whole, on the layout of the third trial with the hold pass
(``make eco-signoff SIGNOFF_ARGS=--record``, 78.6 minutes): 29 checks passed, among them slack
(setup +59.9 ps, hold +5.0 ps, against +61.0 and +0.2 ps in r27), equiv, rtl, crossings, drc, lvs,
ir, power (257.25 mW) and goals. Two failed:

- ``frozen``: the exception for fill cells matched no change, because the check does not count fill
  cells as start cells. The exception was taken out.
- ``faults``: the fault that put 1.1's slave into the patched copy did not elaborate (finding
  ER-02). It now ties ``w_beat_strobed`` high in the patched copy instead.

The record figures of ``dca_top_eco`` in ``signoff.csv`` come from this run; the layout then
changed by the kept trial, and run r29 signs it off.

Bench
-----

The patched bench adds four cases to the run ``ring``: bursts that mix strobed and unstrobed beats
with an all-low burst and a one-beat all-low burst (5 counted), malformed bursts (none counted),
beats with ``counters_enable`` low (none counted, then one), and a clearing write that meets a
counted beat. The bench drives only the ports, so the last case first finds the ring's access edge:
frames leave the ring master exactly 64 ``clk`` cycles apart, and a sweep of 56 reads, each with one
beat placed an edge later relative to its frame, fits exactly one first access edge. Beats are then
taken two edges and one edge before the clearing write and once after it, and the read that follows
must count 2. Two earlier forms failed: one timed the reads against an unbroken stream of strobed
beats, which stalled (the W channel does not take a beat at every edge, and with the close timer
off the entries never closed); the other watched the register block from the bench, which the
sign-off's design check refuses (``bench/inside``). On the patched RTL the bench passes; on 1.1's
RTL the first three cases fail (``WRITE_COUNT`` reads 12 where 5 is expected), and a register block
that clears to 0 in the clearing cycle fails the last case (it reads 1 where 2 is expected).

Other checks on the ECO'd top (kept layout): ``eco-scan-sim`` flushes all chains and fails with one
cut, ``eco-vt-all`` SLVT 2.4% over all levels, ``eco-cells-all`` passes (119,589 cells at the third
trial), ``eco-channels-all`` and ``eco-no-256x128`` pass, ``eco-four-state`` passes on the patched
RTL, and ``eco-lef-check`` finds the ECO'd abstract equal to 1.1's. The equivalence of the two RTLs
(``eco-rtl-equiv``) differs in exactly the 32 bits of ``WRITE_COUNT``.

.. image:: dca_top_eco_region.png

The picture shows M1 to M4 around the ECO's gates, with the ECO's nets (the gates' and the hold
pass's) highlighted: the merge SRAMs of the top stand in the middle, the AXI slave above them.
