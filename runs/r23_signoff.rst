Run r23: both levels signed off on the 1.40 to 1 outline
========================================================

Both levels were built to GDS and their views from an empty build folder at commit ``165f553``
(``make bank-gds bank-views FLOW_THREADS=4``, then ``make top-gds top-views FLOW_THREADS=4
TOP_THREADS=4``), and each level's whole sign-off ran with ``--record``. The sources differ from
run r22 by the removal of M4 to M5 supply vias within 0.3 um of an SRAM pin edge (the cause of
r22's top DRC failure), the route repair margins of 60 ps setup and 10 ps hold on the top's own
timing, SLVT buffers on the partition clock trunk, and the top's synthesis with black-box
partitions in every build.

Layout
------

The partition has 17,240 cells, as in r18 and r22, and its global route ends 86 tracks over the
adjusted capacity with no edge short of its raw tracks. Its mean register clock arrival after the
tree is 286.1 ps at SS (151.1 ps at FF), and its detailed route ends with 0 violations.

The top's global route ends 1,429 tracks over the adjusted capacity on 1,385 gcell edges, with no
edge short of its raw tracks (M6 750, M4 514, M2 109, M7 53). Detailed routing ends with 0
violations. The band cut count on the placed top (``make top-cuts``) puts the worst cut at
x = 127.5 um, 4,124 nets against 1,779 usable M4 and M6 tracks, with 52 of 80 cuts over. That count
takes every net whose pins lie on both sides of a cut, wherever it is routed, so it only ranks the
cuts; the global and detailed routes above are the judge.

The route repair stage on the extracted detailed route (``flow/route_eco.tcl``, the flow's
extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slew misses (limit 320 ps)
     - 14
     - 0
   * - Worst slew
     - 356.0 ps
     - 305.5 ps
   * - Setup WNS / TNS at SS
     - -14.6 / -39.8 ps
     - +54.2 / 0 ps
   * - Hold WNS at SS / FF
     - -13.5 / -17.3 ps
     - +11.3 / +9.7 ps
   * - Hold TNS at FF
     - -933.4 ps
     - 0
   * - Cells / buffers
     - 69,749 / 18,191
     - 70,316 / 18,758 (567 added, 248 resized, 628 nets routed again)
   * - Routing violations
     - 0
     - 0

Sign-off
--------

``signoff run signoff/dca_bank.toml --record -j 4`` (1,468 s)::

    PASS  slack        setup/func/SS 0.037153 ns, scan_in[0] to trd_ref[5]$_DFF_P_/SI
                       hold/func/FF 0.001418 ns, req_fill_data[58] to u_fill_buffer.g_slot[1].line[58]$_DFF_P_/D
    PASS  ir           drop/VDD 0.185 % (at most 0.5), drop/VSS 0.18314 %
    PASS  drc          3 of 3 items passed; the deck ran on 42 of the die's 209 windows
    PASS  mutants      all 90 %, 27 of 30; control 95 %, 19 of 20 (the design's own bench)
    PASS  coverage     lines 100 %, branches 100 %
    SIGNOFF PASS dca_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/dca_top.toml --record -j 10`` (3,642 s)::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        setup/func/SS 0.054706 ns, cxl_h2d_req_valid to u_cxl.snp_second_line[21]$_DFFE_PP_/D
                       hold/func/FF 0.006055 ns, u_cxl.rq_write[1]$_DFFE_PP_/QN to u_cxl.hdata_data[392]$_DFF_P_/SI
    PASS  ir           drop/VDD 1.4329 % (at most 1.5), drop/VSS 1.3316 %; 682 and 671 feed points
    PASS  drc          3 of 3 items passed; the deck ran on 238 of the die's 1189 windows
    PASS  mutants      all 96.667 %, 29 of 30; control 90 %, 18 of 20
    PASS  goals        read hit 9 cycles, 51.2 GB/s, die 1.1433e+05 um2 (at most 1.1435e+05)
    SIGNOFF PASS dca_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. The partition's rows no longer carry the
bench figures, which its configuration no longer measures.

Own checks
----------

All nine passed on this build (``scripts/run_steps.sh``): scan shift simulation of the partition
(2 chains) and of the top (12 chains, 256 bits each, 0 mismatches; the cut chain fails as it
must), SLVT (top 6.3%, partition 0.1%, all 3.2%), placed cells (139,276 against the derived
143,152, -2.7%), no 256x128 (15 files), channels and aspect (10.818 um, plain; band 35.1%), flat
timing (``func`` setup +34.2 ps at SS, hold +7.5 ps at FF; ``shift`` hold +7.5 ps at FF), clock
insertion and skew (562.2 ps and 60.4 ps at SS, 344.2 ps and 45.2 ps at FF, over 26,655 pins), and
the four-state reset check.

Hand-off
--------

``make handoff HANDOFF_THREADS=4`` on this build wrote both folders with their manifests in
21.5 minutes. The top's stand-alone constraints match the project's at every one of 2,545 ports
in both modes at SS, TT and FF (worst port gap 0.000 ps), and the copy with one input delay moved
by 2 ps fails, as it must.
