Runs
====

One row a run, newest last. WNS and TNS are setup at the slow corner (SS), hold is the worst hold slack
over the corners; placed figures have ideal clocks, routed ones come from sign-off's own timing on
extracted parasitics where it ran, else from the flow's final report. Overflow is global routing's
count of overflowed gcell edges before detailed routing, and DRC the markers left by the detailed router.
Each run that decided something has its record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 12 8 8 12 6 14

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r01
     - 6b01258
     - synthesis, LANES = 4
     - 
     - 
     - 
     - 
     - 
     - 61,800 cells
   * - r02
     - 6b01258
     - sign-off mutants (RTL only)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r03
     - 6926fb1
     - GDS, whole sign-off
     - placed -7.2, routed +24.7
     - placed -7.2, routed 0
     - +12.0
     - 55
     - 0
     - 52,583 cells; 19,356 um2, 56%
   * - r04
     - f74cf2b
     - GDS, sign-off subset
     - routed +12.2 (flow)
     - 0
     - 
     - 55
     - 0
     - 19,356 um2, 56%
   * - r05
     - d4149e5
     - GDS, sign-off to slack
     - placed -6.1, routed +26.3
     - placed -6.1, routed 0
     - +12.8
     - 55
     - 0
     - 19,469 um2, 57%
   * - r06
     - d589dbf
     - GDS, whole sign-off
     - routed +26.3
     - 0
     - +12.8
     - 55
     - 0
     - 19,469 um2, 57%
   * - r07
     - 6749778
     - clean rebuild, whole sign-off
     - routed +26.3
     - 0
     - +12.8
     - 55
     - 0
     - 19,469 um2, 57%

   * - r08
     - 4637439 + tree
     - GDS, sign-off slack, electrical, clocks
     - routed +33.4
     - 0
     - +10.2
     - 70 (73)
     - 
     - 18,844 um2, 55%
   * - r09
     - 4637439 + tree
     - GDS, own reports
     - 
     - 
     - 
     - 99 (106), 123 after repair
     - 
     - 
   * - r10
     - 4637439 + tree
     - GDS, own reports
     - flow +11.2
     - flow 0
     - 
     - 24, 10 after repair
     - 
     - 18,955 um2, 56%
   * - r11
     - 4637439 + tree
     - detailed routing, stopped
     - 
     - 
     - 
     - 61, 56 after repair
     - 
     - 
   * - r12
     - ffc2dbe
     - GDS, sign-off slack, electrical, clocks
     - routed +7.6 (flow +1.6)
     - 0
     - +10.7
     - 4
     - 
     - 18,930 um2, 55%
   * - r13
     - ffc2dbe + band limit
     - GDS, own reports
     - placed +20.4, flow -18.6
     - 
     - 
     - 1
     - 
     - 
   * - r14
     - ffc2dbe + synchronizer
     - GDS, own reports
     - placed +17.4, flow +21.7
     - flow 0
     - 
     - 0
     - 
     - 18,961 um2, 56%
   * - r15
     - 124514f
     - GDS, whole sign-off
     - routed +23.2 (flow +17.3)
     - 0
     - +11.1
     - 0
     - 0
     - 18,892 um2, 55%
   * - r16
     - 58abdc5 (release 1.0)
     - clean checkout, whole sign-off, views
     - routed +23.2
     - 0
     - +11.1
     - 0
     - 0
     - 18,892 um2, 55%
   * - r17
     - 8a0c0e0, 9ce4b85
     - GDS, whole sign-off (rtl failed)
     - routed +11.7 (flow +4.4)
     - 0
     - +4.0
     - 0
     - 0
     - 18,842 um2, 55%
   * - r18
     - 8a0c0e0 + packed accumulators, correlator gates on clk
     - GDS, sign-off subset
     - routed -11.8 (flow -23.2)
     - -11.8
     - 
     - 
     - 
     - 
   * - r19
     - r18 with the cascaded correlator gates and a 40 ps setup margin
     - GDS, sign-off subset
     - routed +65.8 (flow +57.6)
     - 0
     - +8.1
     - 
     - 
     - 
   * - r20
     - r19 with the correlator gates on clk
     - GDS, sign-off subset
     - routed +28.5 (flow +21.4)
     - 0
     - +10.5
     - 0
     - 0
     - 
   * - r21
     - 42c3e4c (release 1.1)
     - clean checkout, whole sign-off, views
     - routed +65.8 (flow +57.6)
     - 0
     - +8.1
     - 0
     - 0
     - 18,924 um2, 55%
   * - r22
     - 42c3e4c + ``-balance_levels``
     - GDS, not signed off (same tree as r19)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r23
     - 42c3e4c + every gate ``ICGx4``
     - GDS, sign-off subset
     - routed -28.6 (flow -37.3)
     - -28.6
     - 
     - 
     - 
     - 
   * - r24
     - 5bbe922 to 5716782
     - ECO patch search, ECO layout, whole ECO sign-off (parasitics, electrical, rtl failed)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - r25
     - ff879c0
     - release 1.1 rebuilt, ECO, whole ECO sign-off (all but record passed), own checks
     - routed +65.8
     - 0
     - +8.3
     - 
     - 0
     - 18,941 um2, 55%
   * - r26
     - c55031f (release 1.2)
     - clean checkout, both levels, whole sign-off of each, views
     - routed +65.8
     - 0
     - +8.3
     - 
     - 0
     - 18,941 um2, 55%
   * - r27
     - r25's build, RTL of c55031f
     - trace comparison of release 1.2 to the end of ``ahb``, with release 1.1's AHB slave
     - 
     - 
     - 
     - 
     - 
     - 
   * - r28
     - fce21f4 (release 1.2)
     - clean checkout on a new machine, both levels, whole sign-off of each, both trace comparisons, views
     - routed +65.8
     - 0
     - +8.3
     - 
     - 0
     - 18,941 um2, 55%
   * - r29
     - 7a07567 (fold); fce21f4 (release 1.2's tree)
     - fold proofs; release 1.1's layout rebuilt and signed off, its tree read sink by sink
     - routed +65.8 (release 1.1)
     - 0
     - +8.1
     - 0 (one edge one track over its adjusted capacity in the final report)
     - 0
     - 18,924 um2, 55%
   * - r30
     - 7a07567 to a8b8ca5 + trials; a8b8ca5
     - trial layouts of two tree structures; then clean checkout, whole sign-off, own checks
     - routed +51.4 (flow +45.2)
     - 0
     - +10.5
     - 0
     - 0
     - 18,814 um2, 55.5%
   * - r31
     - 379a131 (release 1.3)
     - clean checkout, whole sign-off, own checks, views
     - routed +51.4
     - 0
     - +10.5
     - 0
     - 0
     - 18,814 um2, 55.5%
   * - r32
     - 379a131 + CLK_PERIOD
     - release 1.3's layout timed at 833 ps (sign-off timing)
     - routed -56.6 @833
     - -13,980
     - +10.5
     - 0
     - 0
     - 18,814 um2, 55.5%
   * - r33 x1
     - 00280a3, no branches
     - flow at 833 ps, SLVT in setup repair, 4 threads
     - routed +16.4 @833
     - 0
     - +3.8
     - 0
     - 0
     - 18,919 um2, 55%
   * - r33 x2
     - 00280a3 - slew fix
     - x1 with branch buffers, 8 threads
     - routed +26.6 @833
     - 0
     - +10.2
     - 1 (first route)
     - 0
     - --
   * - r33 x3
     - 00280a3
     - x2 with the scan-enable slew fix, whole sign-off of both levels
     - routed +26.6 @833
     - 0
     - +10.3
     - 1 (first route)
     - 0
     - 18,983 um2, 56%
   * - r34 x4a
     - 00280a3 + CTS_ARGS
     - branches, leaf clusters of 64 within 60 um
     - routed +26.0 @833
     - 0
     - +1.0
     - 0
     - 0
     - 18,955 um2, 56%
   * - r34 x4b
     - 00280a3, no branches
     - x1 with the slew fix, 4 threads
     - routed +16.3 @833
     - 0
     - +3.8
     - 0
     - 0
     - 18,922 um2, 55%
   * - r34 x5
     - 00280a3 + root move
     - root at the clk pin
     - routed +35.6 @833
     - 0
     - +5.6
     - 0
     - 0
     - 18,950 um2, 55%
   * - r34 x7
     - efffb4d + root move
     - root down to its lowest child, tree evened
     - routed +9.9 @833
     - 0
     - +6.3
     - 1 (first route)
     - 0
     - 18,874 um2, 55%
   * - r34 x8
     - efffb4d + root move
     - as x7 without evening
     - routed +26.7 @833
     - 0
     - +4.7
     - 1 (first route)
     - 0
     - 18,897 um2, 55%
   * - r35 x9
     - 1587117
     - clean checkout, make signoff of both levels, own checks, views
     - routed +16.3 @833, +124.3 @941
     - 0
     - +3.8
     - 0
     - 0
     - 18,922 um2, 55%
   * - r35 x10
     - 1587117 + port net rule
     - trunk rule on the clk port's net
     - routed -4.5 @833
     - -4.5
     - +3.6
     - 0
     - 0
     - 18,903 um2, 55%
   * - r36 x11
     - 9565913
     - Vt swaps only in the setup repair after the tree
     - routed +12.3 @833
     - 0
     - +7.1
     - 0
     - 0
     - 18,929 um2, 55%
   * - r37
     - 9565913 (first release 1.4 run)
     - clean checkout, both levels' sign-off, own checks, views (slow model 834.5 ps)
     - routed +12.3 @833, +120.3 @941
     - 0
     - +7.1
     - 0
     - 0
     - 18,929 um2, 55%
   * - r38
     - 2409e21 (release 1.4)
     - clean checkout, both levels' sign-off, own checks, views from sign-off's extraction
     - routed +12.3 @833, +120.3 @941
     - 0
     - +7.1
     - 0
     - 0
     - 18,929 um2, 55%
   * - r39
     - 7112d3e + four-lane part
     - synthesis, LANES = 4 (58,403 cells); router's extraction against sign-off's on r38's layout
     - 
     - 
     - 
     - 
     - 
     - 17,760 um2 synthesized
   * - r40
     - 7112d3e + four-lane part
     - four lanes, first layout, block's settings
     - routed +34.0 @941
     - 0
     - +11.1
     - 3 (one track)
     - 0
     - 20,274 um2, 56%
   * - r41 a
     - 69e0499 + margin 60
     - four lanes, setup margin 60 ps
     - routed +62.4 @941
     - 
     - 
     - 2
     - 0
     - 
   * - r41 c
     - 69e0499
     - a, lane-entry density limit
     - routed +19.5 @941
     - 
     - 
     - 0
     - 0
     - 
   * - r41 e
     - 12957f0
     - c, margin 90 ps, builder skew 20 ps (hold skew 42.0 ps)
     - routed +87.7 @941
     - 0
     - +11.3
     - 0
     - 0
     - 
   * - r41 j
     - 12957f0 + leaf 30 um
     - e, leaf clusters of 30 um (hold skew 38.3 ps)
     - routed +93.4 @941
     - 0
     - +11.3
     - 0
     - 0
     - 20,244 um2, 56%
   * - r42
     - 69e0499 + select copies
     - three lanes (bx, bx2) and four lanes (h) with a select copy for each quarter of the bits
     - routed +19.1 / -18.5 @833
     - 
     - 
     - 1 / 0
     - 0
     - 
   * - r43
     - 320150b (release 1.5)
     - clean checkout, three levels' sign-off, own checks of both parts, both parts' views
     - routed +12.3 @833, +120.3 @941; four lanes +93.4 @941
     - 0
     - +7.1; +11.3
     - 0
     - 0
     - 18,929 um2; 20,244 um2
   * - r44
     - 7716e85
     - clean checkout, the same release run with the views' period bound, without --record
     - routed +12.3 @833, +120.3 @941; four lanes +93.4 @941
     - 0
     - +7.1; +11.3
     - 0
     - 0
     - 18,929 um2; 20,244 um2
   * - r45
     - 9c8b344 (first plan)
     - both parts' first layouts with spares (trial a), rtl-equiv and trace-compare against 320150b,
       sign-off groups
     - routed +24.7 @833; four lanes +57.9 @941 (sign-off)
     - 0
     - +10.2; +10.0
     - 11; 1 (first route)
     - 0
     -
   * - r46
     - cd94a9b to 62f8385
     - clock-tree trials b to k of both parts (root, SRAM branches, builder settings), each judged on
       the final extraction with make check-clock-tree
     - flow's report +29.2 to +65.9 @833; +71.8 to +121.9 @941
     - 0
     - flow's report +13.0 to +15.6
     - 0 to 12 (first route)
     - 0
     -
   * - r47
     - c22a931
     - sizing: release 1.2's change synthesized onto the spare kinds (66 cells) and fitted on both
       release layouts
     -
     -
     -
     -
     -
     -
   * - r48
     - b704c6c
     - clean checkout, first release run; three-lane levels signed off, then stopped
     - routed +22.8 @833, +130.8 @941
     - 0
     - +7.0
     - 1 (M2, one track)
     - 0
     -
   * - r49
     - 0f6c760 (release 1.6)
     - clean checkout, three levels' sign-off, own checks of both parts, both parts' views
     - routed +12.7 @833, +120.7 @941; four lanes +83.4 @941
     - 0
     - +7.9; +8.8
     - 0
     - 0
     -
   * - r50
     - 74211a9 to 7b9fe36
     - metal-only change trials on both parts' release 1.6 databases (``r50_metal_only_trials.rst``)
     - flow's estimate through the patch: three lanes -343 to -104 @833, four lanes +23.9 @941
     - 
     - flow +48.0; +67.7
     - 
     - 0 (1,021 in the trial that rerouted the block)
     - 
   * - r51
     - c6fb32b, 394ad90, 7b9fe36
     - release runs that failed (``r51_release_1_7_attempts.rst``)
     - three lanes +56.6 @941 (394ad90, electrical failed)
     - 
     - 
     - 
     - 0
     - 
   * - r52
     - 7b9fe36 (release 1.7)
     - clean checkout, both parts' release 1.6 layouts rebuilt and the two shipped ECO levels' sign-off,
       own checks and ECO views
     - routed +47.9 @941; four lanes +63.4 @941
     - 0
     - +8.3; +8.8
     - 
     - 0
     - 
   * - r53
     - 5df7ea2
     - four-lane part again with four times the sign-off time-outs; equiv still undecided
       (``r53_four_lane_eco_rerun.rst``)
     - four lanes +63.4 @941
     - 0
     - +8.8
     - 
     - 0
     - 
   * - r54
     - 076c8d5 + ``scan_en`` free
     - trial t1, both parts routed, sign-off slack, electrical and clocks (``r54_scan_en_timed.rst``)
     - +20.0 @833; four lanes +40.9 @941
     - 0
     - +9.7; +11.3
     - 
     - 0
     - 
   * - r55
     - d82c4f1
     - trial t2, two-phase crossing, both parts routed; three-lane sign-off (``r55_crossing_first_layout.rst``)
     - -71.4 @833
     - -71.4
     - +10.3
     - 
     - 0
     - 
   * - r56
     - 13faccf
     - trial t2 with the routed-database ECO, four attempts (``r56_routed_eco.rst``)
     - +10.4 @833 (attempt c)
     - 0
     - +10.9
     - 
     - 0
     - 
   * - r57
     - c08f69f, then 2b1acba
     - release attempt and CI on c08f69f (CI 3 of 8); trial t3 with the rebuilt ``scan_en`` tree
       (``r57_scan_en_tree.rst``)
     - t3: +30.9 @833; four lanes +74.6 @941
     - 0
     - +4.6; +10.8
     - 
     - 0
     - 
   * - r58
     - 6deaa2c (release 1.8)
     - clean checkout, both parts to GDS, every level's sign-off, own checks and views
       (``r58_release_1_8.rst``)
     - +96.9 @941, +30.9 @833; four lanes +74.6 @941
     - 0
     - +4.6; +10.8
     - 
     - 0
     - 10,353 um2 cells (three lanes)

Area is the flow's design area (standard cells and macros) and its share of the core. The core is
265.2 x 129.6 um (34,376 um2) from r03 to r07 and 263.5 x 129.6 um (34,152 um2) from r08 on. Cell
counts are synthesized standard cells; the routed design adds the clock tree, hold buffers, taps and
the scan-enable tree. Overflow is given as overflowed gcell edges (tracks over capacity) from the
router's log. The 0 of runs r15 to r21 counts edges short of physical tracks; the router's final report
of r21 (and of its rebuilds in r25, r26 and r28) also has one gcell edge one track over its adjusted capacity,
with free tracks. An ECO routes only the touched nets incrementally, so its runs give no overflow. Runs r09 to r14 were judged with the flow's own reports and the project's reports on the
flow's extraction; "flow" marks the flow's final slack where sign-off did not run. A commit with "+"
names the committed state and the change that the run tried, committed with the next commit.

From r32 on, WNS names the period it was timed at (@833 for the 1200 MHz grade's 833 ps, @941 for
941 ps); the trials r33 to r34 were timed by sign-off with ``--only slack,electrical``. "First route"
marks an overflow of one track over the adjusted capacity, with free tracks, in the first global route
that the route after the repairs no longer had.

From r39 on, the four-lane derivative's trials are judged on OpenROAD's extraction of their final DEF
(``flow/final_extract.tcl``), which equals sign-off's SPEF, with ``make setup-paths`` and ``make
check-clock-tree``; r40 and trial j also ran sign-off. The area of a four-lane run is the placed cells'
and macros' area over the derivative's core.

``signoff.csv`` holds the main figures of the last whole sign-off run of each level, written by
``signoff run --record``.

From r50 to r53, the rows are release 1.7's metal-only change on release 1.6's layouts. From r55 on,
the three-lane layout passes through the routed-database timing ECO, and its figures are after it
unless the record says otherwise. From r45 on,
both parts carry the spare cells; r46's trials are listed one by one, with their hold
skew, in ``r46_clock_tree_trials.rst``.
