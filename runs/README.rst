Runs
====

Every run is of the full design. Slack is at the SS corner (0.63 V, 100 C) with 38 ps of setup
uncertainty and 5% derates, 10% on the SRAMs. Before the clock tree the clocks are ideal and
the parasitics are placement estimates. Each run that decided something has a record beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - LANES
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area
   * - synth-lanes
     - 772e1d0 (RTL), flat synthesis
     - synthesis
     - 6, 7, 8
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 47,556 / 51,874 / 56,606
     - 6,704 / 7,370 / 8,080 um2 cells
   * - place-l8
     - 772e1d0
     - detailed placement
     - 8
     - +7.0
     - 0
     - not run
     - n/a
     - n/a
     - 64,592 placed
     - die 246.19 x 185.76 um, 57.0%
   * - place-l7
     - dd07338
     - detailed placement
     - 7
     - +25.9
     - 0
     - not run
     - n/a
     - n/a
     - 60,846 placed
     - die 241.22 x 181.98 um, 57.0%

   * - cts-l7
     - c232e93
     - clock tree, global route stopped
     - 7
     - +21.8
     - 0
     - -39.0 (SS), -55.0 (FF)
     - 13,336 (first pass)
     - not reached
     - 76,008 placed
     - 62%

   * - cts2-l7
     - aee1a1e
     - clock tree, global route stopped
     - 7
     - +0.4
     - 0
     - +19.2 (SS), +5.3 (FF)
     - 7,754 (first pass)
     - not reached
     - 73,283 placed
     - 60.9%

   * - cts3-l7
     - 5518e5e, scan windows
     - clock tree, global route, stopped in the last hold repair
     - 7
     - -10.8
     - 0
     - -71.8 (SS), -69.4 (FF)
     - 0
     - not reached
     - 74,605 placed
     - not recorded

   * - route-l7
     - 0148307 (tree of dd42291)
     - global route; detailed routing stopped at 90% of its first pass
     - 7
     - +0.2 (placement), -161.4 (global route)
     - 0 (placement)
     - +5.0 / +5.0 (placement), -42.8 / -114.6 (global route)
     - 0
     - not reached
     - 71,387 after the tree
     - not recorded

   * - chains-l7
     - 0cc82ee, on the placement of route-l7
     - clock tree
     - 7
     - -5.5
     - 0
     - -26.6 (SS), -18.1 (FF)
     - not routed
     - not reached
     - 71,387 placed
     - not recorded

   * - route2-l7
     - 4e35e96 (tree of chains-l7, rebuilt)
     - global route; detailed routing stopped in its second iteration
     - 7
     - -306.6 (global route)
     - not recorded
     - -26.4 / -96.0 (global route)
     - 0
     - 23,498 (first iteration)
     - 71,819 at global route
     - not recorded

   * - repeat-l7
     - 18301e8 (tree repeaters), on the placement of chains-l7
     - global route
     - 7
     - -180.2 (global route)
     - not recorded
     - -8.4 / -32.9 (global route)
     - 0
     - not routed
     - 72,050 at global route
     - not recorded

   * - full-l7
     - c7b86e3 to ca7fd4a, clean checkout
     - sign-off: SIGNOFF FAIL (stale pending rows; open: routing, ir, drc, lvs, slack, clocks,
       electrical)
     - 7
     - -171.9 (sign-off, func SS)
     - not recorded
     - -63.4 (func FF), -718.3 (shift SS)
     - 0
     - 13,211 router markers, 270 deck markers
     - 65,023 placed
     - 60.5% (sign-off)

   * - full2-l7
     - a895fe8 to 9a1a27c, clean checkout
     - sign-off: SIGNOFF OPEN (open: routing, lvs, slack, clocks, electrical)
     - 7
     - -8.4 (sign-off, func SS)
     - not recorded
     - -11.4 (SS), -6.3 (FF)
     - 0
     - 43 after iteration 3; 36 router markers, 0 deck markers
     - 67,524 placed
     - 61.1%
   * - cts4-l7
     - 3b6754f (tree), f66fbc7 (global route), empty build folder
     - global route and its repairs
     - 7
     - +0.7 (global-route RC, repaired)
     - 0
     - +14.1 (SS), +5.0 (FF); shift -118.7 (FF, read with both corners loaded)
     - 0
     - not routed
     - 71,503 after the tree (6,719 hold buffers)
     - n/a
   * - var2
     - 47f17bb with another scan order, outside make
     - global route and its repairs
     - 7
     - +1.0 (global-route RC, repaired)
     - 0
     - +15.7 (SS), +5.0 (FF)
     - 0
     - not routed
     - 68,454 after the tree (3,668 hold buffers)
     - n/a
   * - full3-l7
     - 47f17bb, then the recovery fix in the routed repair
     - detailed route (0 violations at iteration 6); routed repair routing again
     - 7
     - +0.7 (global-route RC, repaired); +11.6 (extracted, after routed repair)
     - 0
     - +8.1 (SS), +5.0 (FF), global-route RC
     - 0
     - 0 after iteration 6
     - 67,704 after the tree (2,917 hold buffers)
     - n/a
   * - full3-l7 probe2
     - 3088e76 (routed repair of every wire, clock dummy loads LVT), signoff run outside make
     - final database and sign-off (SIGNOFF FAIL: hold open, electrical and record on stale rows)
     - 7
     - +10.8 (SS, sign-off)
     - 0
     - -1.2 (FF, 1 endpoint; the repair read its SDC before its SPEF); +9.0 (shift SS)
     - 0
     - 0 markers, DRC and LVS clean
     - 63,989 placed (70,787 with taps)
     - 9,985.6 um2 cells, 60.3%

   * - release-1.0
     - 839e164, make signoff from a clean checkout over full3-l7's build folder
     - base SIGNOFF PASS; ECO SIGNOFF FAIL (electrical: 4 slew pins at SS), its own checks and
       ECO limits pass
     - 7
     - +12.8 (SS, sign-off)
     - 0
     - +3.1 (FF, func and shift); +9.9 (shift SS)
     - 0 (full3-l7)
     - 0 markers, DRC and LVS clean
     - 63,991 placed (70,789 with taps), 4,590 hold buffers
     - 9,985.8 um2 cells, 60.3%
   * - release-1.0b
     - df5831e, make signoff from a clean checkout over full3-l7's build folder, the ECO built
       again with 35% slew margin (14 threads, alone)
     - base SIGNOFF PASS; ECO SIGNOFF PASS; own checks and ECO limits pass (9 added, 91 moved,
       64 resized; worst clock arrival change 2.54 ps)
     - 7
     - +12.8 base, +14.8 ECO (SS, sign-off)
     - 0
     - +3.1 base, +3.6 ECO (FF)
     - 0 (full3-l7)
     - 0 markers, DRC and LVS clean, both revisions
     - 63,991 base, 64,000 ECO placed
     - 9,985.8 / 9,987.6 um2 cells, 60.3%
   * - release-1.0d
     - df5831e, make final in a build folder of its own, then signoff run
     - base SIGNOFF PASS (29 passed), every figure equal to release 1.0's
     - 7
     - +12.8 (SS, sign-off)
     - 0
     - +3.1 (FF)
     - 0
     - 0 markers, DRC and LVS clean
     - 63,991 placed
     - 60.3%
   * - tree-e1 to tree-e10
     - flow/cts.tcl trials at the tree stage on release-1.0d's placement
     - tree stage only (clock report on placement parasitics)
     - 7
     - -7.9 to +4.7 (SS, tree stage)
     - 0
     - -11.1 to +3.1 (FF, tree stage)
     - n/a
     - n/a
     - 62,115 to 62,824
     - n/a
   * - base-1.1
     - 1cd5e5e (flow), make final over release-1.0d's placement, then signoff run
     - base SIGNOFF FAIL (drc: 1 marker of rule V1.S.2), every other check and the own checks
       pass
     - 7
     - +6.8 (SS, sign-off)
     - 0
     - +4.7 (FF)
     - 0
     - 0 markers, LVS clean, DRC 1 marker
     - 58,429 placed
     - 59.1%
   * - base-1.1b
     - 48cb2a5 (V1 step), make final from an empty build folder, then make signoff
     - base SIGNOFF PASS (28 passed); ECO, rebuilt at 2cc21d0, SIGNOFF PASS (29 passed); own
       checks and ECO limits pass
     - 7
     - +6.8 (SS, sign-off)
     - 0
     - +4.7 (FF)
     - 0
     - 0 markers, DRC and LVS clean
     - 58,429 placed
     - 59.1%

Records: ``synth_lanes.rst``, ``place.rst``, ``cts_route.rst``, ``cts_route2.rst``,
``cts_route3.rst``, ``route4.rst``, ``signoff1.rst``, ``full2.rst``, ``full3.rst``,
``views.rst``, ``eco.rst``, ``release.rst``, ``clock_tree.rst``.
