Runs
====

Each row is a run that decided something. Timing is the slow corner (SS) in functional mode unless
stated, in ps; hold is the worst at the fast corner (FF). Figures at placement use ideal clocks.
The commit is the one whose sources the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_bank_placement.rst>`_
     - dca_bank
     - b74c7f4
     - placement
     - +103
     - 0
     - +5
     - 0.099 (GPL), 6 of 1.46 M (GRT)
     - not run
     - die 19,241 um2, 13,024 cells
   * - `r02 <r02_bank_signoff.rst>`_
     - dca_bank
     - b412929
     - GDS, whole sign-off
     - +120
     - 0
     - +8
     - 15 tracks (GRT)
     - 0
     - die 19,241 um2, 18,206 cells
   * - `r03 <r03_top_placement.rst>`_
     - dca_top
     - 6d4f2bf
     - global placement
     - -307
     - -44,100
     - not run
     - 0.099 (GPL)
     - not run
     - die 107,087 um2, 75,863 cells
   * - `r04 <r03_top_placement.rst>`_
     - dca_top
     - 81d5be1
     - global placement
     - -178
     - -6,956
     - not run
     - 0.100 (GPL)
     - not run
     - die 104,667 um2, 67,991 cells
   * - `r05 <r05_top_timing.rst>`_
     - dca_top
     - 38c5e7c without the two functional fixes
     - global placement
     - -170 (non-scan -86)
     - -2,774
     - not run
     - 0.099 (GPL)
     - not run
     - die 104,869 um2, 68,479 cells
   * - `r06 <r05_top_timing.rst>`_
     - dca_top
     - 38c5e7c
     - global placement
     - -207
     - -10,352
     - not run
     - 0.099 (GPL)
     - not run
     - die 104,667 um2, 67,904 cells
   * - `r07 <r02_bank_signoff.rst>`_
     - dca_bank
     - f0a0742
     - GDS, whole sign-off
     - +120
     - 0
     - +8
     - 15 tracks (GRT)
     - 0
     - die 19,241 um2, 18,206 cells
   * - `r08 <r08_top_back_end.rst>`_
     - dca_top
     - 521ecc5 (RTL of 38c5e7c)
     - global placement, scan stitched
     - -193
     - -137,374
     - not run
     - 0.100 (GPL)
     - not run
     - die 104,667 um2
   * - `r09 <r08_top_back_end.rst>`_
     - dca_top
     - 521ecc5
     - placement with timing repair
     - +73.2 (GP -228.3)
     - 0
     - not run
     - 0.099 (GPL)
     - not run
     - die 114,347 um2, 68,272 cells
   * - `r10 <r08_top_back_end.rst>`_
     - dca_top
     - 521ecc5
     - detailed route (stopped)
     - not run
     - not run
     - not run
     - 13,501 (GRT)
     - 1,508, 25 open nets
     - die 114,347 um2
   * - `r11 <r08_top_back_end.rst>`_
     - dca_top
     - ec45bb5
     - routed, GDS, whole sign-off
     - see r11
     - see r11
     - see r11
     - 491 (GRT)
     - 43 (3 shorts)
     - die 114,347 um2
   * - `r12 <r11_top_signoff.rst>`_
     - dca_bank
     - e47dd98
     - bench, gate simulation, IR and mutants again
     - (r07)
     - (r07)
     - (r07)
     - (r07)
     - (r07)
     - IR 0.209%, mutants 26 of 30
   * - `r13 <r13_top_clean_route.rst>`_
     - dca_top
     - 3048cb0
     - routed, GDS, sign-off stopped
     - (r15)
     - (r15)
     - (r15)
     - 518 (GRT)
     - 0
     - IR 1.35%, skew 182 ps (flat)
   * - `r14 <r13_top_clean_route.rst>`_
     - dca_top
     - 91d628c
     - routed, GDS, sign-off stopped
     - -0.3 (flat)
     - -0.3 (flat)
     - +5.0 (flat)
     - (r15)
     - 0
     - skew 74.5 ps (flat)
   * - `r15 <r13_top_clean_route.rst>`_
     - dca_top
     - e548925
     - routed, GDS, whole sign-off
     - +33.2
     - 0
     - +9.4
     - 410 (GRT)
     - 0 (router), DRC pass
     - die 114,347 um2, 96,874 cells, IR 1.35%
   * - `r16 <r13_top_clean_route.rst>`_
     - dca_bank
     - 2f78185
     - whole sign-off, SIGNOFF PASS
     - (r07)
     - (r07)
     - (r07)
     - (r07)
     - 0, DRC pass
     - IR 0.18%, mutants 26 of 30
   * - `r17 <r13_top_clean_route.rst>`_
     - dca_top
     - 9c1bc54
     - whole sign-off of r15's layout with --record
     - +33.2
     - 0
     - +9.4
     - (r15)
     - 0, DRC pass
     - open: size, equiv, rtl
   * - `r18 <r18_new_outline.rst>`_
     - dca_bank
     - fae099c
     - routed, GDS, whole sign-off
     - +37.2
     - 0
     - +1.4
     - 22 (GRT)
     - 0, DRC pass
     - pins on M3; 17,240 cells, IR 0.185%; open only on the record
   * - `r19 <r18_new_outline.rst>`_
     - dca_top
     - 0ddda75
     - detailed routing, stopped
     - -75 (GRT)
     - not run
     - not run
     - 13,654 (GRT)
     - 509,454 after one pass
     - die 114,335 um2 (1.40 to 1), merge row east
   * - `r20 <r18_new_outline.rst>`_
     - dca_top
     - 0ddda75
     - detailed routing, gave up
     - not run
     - not run
     - not run
     - 599 (GRT)
     - 75,397
     - merge row west
   * - `r21 <r18_new_outline.rst>`_
     - dca_top
     - 0ddda75
     - detailed routing, stopped
     - not run
     - not run
     - not run
     - 663 (GRT)
     - 4,126 after seven passes
     - rows cleared in front of the pin groups
   * - `r22 <r18_new_outline.rst>`_
     - dca_top
     - fae099c
     - routed, GDS, whole sign-off
     - +11.2 (flat)
     - 0
     - +4.2 (flat)
     - 667 (GRT)
     - 0, DRC fail (M4.S.2, M4.W.3)
     - route repair stage; 69,712 cells, IR 1.38%
   * - `r23 <r23_signoff.rst>`_
     - dca_bank
     - 165f553
     - routed, GDS, whole sign-off, recorded
     - +37.2
     - 0
     - +1.4
     - 86 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS; 17,240 cells, IR 0.185%
   * - `r23 <r23_signoff.rst>`_
     - dca_top
     - 165f553
     - routed, GDS, whole sign-off, recorded
     - +54.7 (+34.2 flat)
     - 0
     - +6.1 (+7.5 flat)
     - 1,429 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS; 70,316 cells, IR 1.433%
   * - `r24 <r24_release.rst>`_
     - dca_bank
     - fe848e2
     - release: clean checkout to GDS, whole sign-off with --release
     - +37.2
     - 0
     - +1.4
     - 86 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS (release); figures equal r23
   * - `r24 <r24_release.rst>`_
     - dca_top
     - fe848e2
     - release: clean checkout to GDS, whole sign-off with --release, hand-off
     - +54.7 (+34.2 flat)
     - 0
     - +6.1 (+7.5 flat)
     - 1,429 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS (release); own scripts 15 of 15
   * - `r25 <r25_baseline.rst>`_
     - both
     - fe848e2
     - count of r24's layouts by class, power by group
     - +37.2 / +54.7
     - 0
     - +1.4 / +6.1
     - 86 / 1,429 (GRT)
     - as r24
     - 139,276 cells, 21,820 of them hold buffers; 258 mW
   * - `r26 <r26_layout_1_1.rst>`_
     - dca_bank
     - 09bc4dd
     - routed, GDS, whole sign-off, recorded
     - +5.7 (+61.7 from no scan port)
     - 0
     - +5.7
     - 11 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS; 13,634 cells, 321 hold cells
   * - `r26 <r26_layout_1_1.rst>`_
     - dca_top
     - 09bc4dd
     - routed, GDS, whole sign-off, recorded
     - +61.0 (+44.2 flat)
     - 0
     - +0.2 (+3.9 flat)
     - 812 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS; 64,998 cells, 1,321 hold cells, 257 mW
   * - `r27 <r27_release_1_1.rst>`_
     - dca_bank
     - 8e12b50
     - release run of 1.1 from a clean clone, whole sign-off with ``--release``, hand-off
     - +5.7 (+61.7 from no scan port)
     - 0
     - +5.7
     - 11 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS; layout equal to r26; 13,634 cells
   * - `r27 <r27_release_1_1.rst>`_
     - dca_top
     - 8e12b50
     - release run of 1.1 from a clean clone, whole sign-off with ``--release``, hand-off
     - +61.0 (+44.2 flat)
     - 0
     - +0.2 (+3.9 flat)
     - 812 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS; layout equal to r26; 119,534 cells over all levels, 257 mW
   * - `r28 <r28_eco_1_2.rst>`_
     - dca_top (ECO)
     - a373234
     - ECO of release 1.2 on 1.1's routed top: four trial layouts of the gates, the hold pass, one
       whole sign-off of the ECO's configuration on a trial layout
     - +59.9 (sign-off, trial layout)
     - 0
     - +5.0 (sign-off, trial layout)
     - 0 (incremental route)
     - 0
     - SIGNOFF FAIL (frozen exception unmatched, fault did not elaborate; both mended); 56 cells added
   * - `r29 <r29_release_1_2.rst>`_
     - dca_top (ECO)
     - 37c5a94
     - release run of 1.2 from a clean clone; ended by the session during the ECO'd top's sign-off
     - +44.2 flat (1.1)
     - 0
     - +3.9 flat (1.1)
     - 0
     - not reached
     - partition and 1.1 top SIGNOFF PASS with --release; ECO'd top's sign-off not finished
   * - `r30 <r30_release_1_2.rst>`_
     - dca_bank
     - 31b8335
     - release run of 1.2 from a clean clone, whole sign-off with ``--release``, hand-off
     - +5.7 (+61.7 from no scan port)
     - 0
     - +5.7
     - 11 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS; layout equal to r26; 13,634 cells
   * - `r30 <r30_release_1_2.rst>`_
     - dca_top (1.1)
     - 31b8335
     - release run of 1.2, release 1.1's top, whole sign-off with ``--release``
     - +61.0 (+44.2 flat)
     - 0
     - +0.2 (+3.9 flat)
     - 812 (GRT)
     - 0, DRC pass
     - SIGNOFF PASS; layout equal to r26
   * - `r30 <r30_release_1_2.rst>`_
     - dca_top (ECO)
     - 31b8335, flat timing at b4c0292
     - release run of 1.2, the ECO'd top, whole sign-off with ``--release``, own checks, hand-off;
       flat timing failed in the first pass (port reference) and passed after its fix
     - +61.0 (+44.2 flat)
     - 0
     - +5.0 (+5.0 flat)
     - 0 (incremental route)
     - 0, DRC pass
     - SIGNOFF PASS, frozen 8 of 8, goals 7 of 7; 56 cells added, 151 nets rerouted; 119,590 cells
       over all levels, 257 mW
   * - `r31 <r31_spare_cells.rst>`_
     - dca_bank (1.3)
     - d549e00 to 59a6aee
     - spare stage on release 1.1's partition; first sign-offs of ``dca_bank_spare``: netlist
       name clash of tie cells and nets, frozen M5 failed on a moved signal via, then 29 of 30
       (no record row)
     - +5.0
     - 0
     - +5.7
     - 0 (incremental route)
     - 0, DRC pass
     - 8 clusters, 184 cells added, 55 nets rerouted (all traced); 13,818 placed cells
   * - `r31 <r31_spare_cells.rst>`_
     - dca_top (1.3)
     - d549e00 to 59a6aee
     - spare stage on release 1.2's top: first insertion put five hold ends under 5 ps, the hold
       pass padded three in the second; sign-off stopped after frozen, equivalence and LVS passed
     - +60.2 (flow), +52.5 flat
     - 0
     - +5.0 (+5.0 flat)
     - 0 (incremental route)
     - not reached
     - 29 clusters, 670 cells added, 482 nets differ; 120,996 placed cells over all levels
   * - `r32 <r32_release_1_3.rst>`_
     - dca_bank (1.3)
     - 59a6aee, sign-off at 57745de
     - release run of 1.3 from a clean clone: first sign-off refused ``--record`` beside
       ``--release``; after the record rows, whole sign-off with ``--release``, own checks,
       hand-off
     - +5.0
     - 0
     - +5.7
     - 0 (incremental route)
     - 0, DRC pass
     - SIGNOFF PASS, frozen 8 of 8, goals 4 of 4; 184 cells added, 55 nets rerouted; 13,818 placed
       cells (184 spare and tie)
   * - `r32 <r32_release_1_3.rst>`_
     - dca_top (1.3)
     - 59a6aee, sign-off at 57745de
     - release run of 1.3, whole sign-off with ``--release``, own checks, hand-off
     - +60.5 (+52.5 flat)
     - 0
     - +5.0 (+5.0 flat)
     - 0 (incremental route)
     - 0, DRC pass
     - SIGNOFF PASS, frozen 10 of 10, goals 7 of 7; 670 cells added, 481 nets rerouted; 120,996
       placed cells over all levels (1,403 spare and tie), 257 mW
   * - `r33 <r33_release_1_4_layout.rst>`_
     - dca_bank (1.4)
     - 41244d0 to 6411be0
     - the partition from the RTL and its spare stage; ``scan_en`` free in ``shift``; whole
       sign-off with ``--record``
     - +5.0
     - 0
     - +5.3 (``shift``, from ``scan_en``)
     - 0 (incremental route)
     - 0, DRC pass
     - SIGNOFF PASS, 29 passed; 13,818 placed cells (184 spare and tie)
   * - `r33 <r33_release_1_4_layout.rst>`_
     - dca_top (1.4)
     - 41244d0 to 6411be0
     - the repairs and their tests (each fails before its repair); the top from the repaired RTL
       with the hold pass in both modes and the spare stage; slack, flat timing and the record's
       checks
     - +56.6 (+52.5 flat)
     - 0
     - +5.1 (+5.2 flat)
     - 717 (GRT)
     - not run
     - 36 hold cells, 29 clusters, 667 cells added; 122,001 placed cells over all levels, 258 mW
   * - `r34 <r34_release_1_4.rst>`_
     - dca_bank (1.4)
     - 2187d28, sign-off at 6411be0
     - release run of 1.4 from a clean clone: whole sign-off with ``--release``, own checks,
       hand-off
     - +5.0
     - 0
     - +5.3 (``shift``), +5.7 (``func``)
     - 0 (incremental route)
     - 0, DRC pass
     - SIGNOFF PASS, 30 passed, record 14 of 14, frozen 8 of 8, goals 4 of 4
   * - `r34 <r34_release_1_4.rst>`_
     - dca_top (1.4)
     - 2187d28, sign-off at 6411be0
     - release run of 1.4, whole sign-off with ``--release``, own checks, hand-off
     - +56.6 (+52.5 flat)
     - 0
     - +5.1 (+5.2 flat)
     - 717 (GRT), 0 after detailed route
     - 0, DRC pass
     - SIGNOFF PASS, 31 passed, record 17 of 17, frozen 10 of 10, goals 7 of 7; 667 cells added,
       443 nets rerouted; 122,001 placed cells over all levels, 258 mW
   * - `r35 <r35_merge_window.rst>`_
     - dca_top (RTL)
     - 0e44b64, 14bc548
     - bench, coverage and mutants; closing rule of a mask that several beats fill
     - not run
     - not run
     - not run
     - not run
     - not run
     - merge window 4 cycles; mutants 26 of 30, 17 of 20
   * - `r36 <r36_mutant_tests.rst>`_
     - dca_top (RTL)
     - 60dbac9
     - CI on a clean clone: bench, coverage and mutants with cases for the surviving mutants, check
       cases, partition to placement, top synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 28 of 30, 18 of 20; coverage 98.65% and 97.51%; CI 4 of 4 in 30.5 min
   * - `r37 <r37_mask_grant.rst>`_
     - dca_top (RTL)
     - b2fd2e6
     - CI on a clean clone: bench with the held-entry rounds of mask_close_turns, coverage and
       mutants, check cases, partition to placement, top synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 29 of 30, 18 of 20; coverage 98.65% and 97.51%; CI 4 of 4 in 38.0 min
