Runs
====

Each row is one run of the flow. Setup is at the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty. Runs r00 and r01 stopped at placement, with ideal clocks. From r02 on, the figures are the sign-off
command's, extracted, in every mode, with hold at the fast corner. Overflow is the total congestion of the final
global route's report, and DRC the sign-off deck's markers. At the macro the detailed router closed that overflow with
no violation in every run. The 0 given for r03 and r04 came from another figure, and their logs were not kept; r05's
log, read again, gives 632.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Core area (um2)
     - Utilization
   * - r00
     - before ``d92a96d``
     - ``rte_tile``
     - detailed placement
     - +0.371
     - 0.000
     - +0.078
     - not routed
     - not routed
     - 833,383
     - 61.3%
   * - r00
     - before ``d92a96d``
     - ``wrangel_rte``
     - detailed placement
     - -0.782
     - -14.321
     - -0.626
     - not routed
     - not routed
     - 5,983,548
     - 81.6% (tiles counted as macros)
   * - r01
     - ``3e3015e``
     - ``rte_tile``
     - detailed placement
     - +0.362
     - 0.000
     - +0.199
     - not routed
     - not routed
     - 830,529
     - 61.5%
   * - r01
     - ``3e3015e``
     - ``wrangel_rte``
     - detailed placement
     - -0.222
     - -0.222
     - -0.580
     - not routed
     - not routed
     - 5,983,548
     - 81.5% (tiles counted as macros)
   * - r02
     - ``daeed80``
     - ``rte_tile``
     - sign-off, PASS
     - +0.635
     - 0.000
     - +0.056
     - 0
     - 0
     - 830,529
     - 64.1%
   * - r03
     - ``daeed80``, uncommitted macro stages
     - ``wrangel_rte``
     - sign-off, FAIL (5 checks)
     - +0.320
     - 0.000
     - +0.068
     - 0
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r04
     - ``7a1b0f5``
     - ``wrangel_rte``
     - sign-off, FAIL (slack)
     - -0.088
     - -0.088
     - +0.064
     - 0
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r05
     - ``c697046``
     - ``wrangel_rte``
     - sign-off, PASS
     - +0.011
     - 0.000
     - +0.064
     - 632
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r06
     - ``092ec75``
     - ``rte_tile``
     - sign-off, PASS
     - +0.635
     - 0.000
     - +0.106
     - 0
     - 0
     - 830,529
     - 64.5%
   * - r06
     - ``092ec75``
     - ``wrangel_rte``
     - sign-off, FAIL (electrical, record)
     - +0.201
     - 0.000
     - +0.124
     - 509
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r07
     - ``85846fb``
     - ``rte_tile``
     - sign-off, PASS
     - +0.635
     - 0.000
     - +0.114
     - 0
     - 0
     - 830,529
     - 64.5%
   * - r07
     - ``85846fb``
     - ``wrangel_rte``
     - sign-off, stopped after 4 failed checks
     - passed, not kept
     - not kept
     - not kept
     - 351
     - not run
     - 5,983,548
     - not kept
   * - r08
     - ``9b19f9b``
     - ``wrangel_rte``
     - sign-off, PASS
     - +0.645
     - 0.000
     - +0.064
     - 473
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r09
     - ``cbf5a6b``
     - ``rte_tile``
     - release, sign-off PASS
     - +0.635
     - 0.000
     - +0.114
     - 0
     - 0
     - 830,529
     - 64.5%
   * - r09
     - ``cbf5a6b``
     - ``wrangel_rte``
     - release, sign-off PASS, 2 own checks failed
     - +0.645
     - 0.000
     - +0.103
     - 473
     - 0
     - 5,983,548
     - 80.4% (tiles counted as macros)
   * - r10
     - ``03528e5``
     - ``wrangel_rte``
     - release, FAIL (electrical)
     - +0.624
     - 0.000
     - +0.104
     - 506
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r11
     - ``5b502a7``
     - ``wrangel_rte``
     - release, FAIL (electrical)
     - +0.625
     - 0.000
     - +0.104
     - 506
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r12
     - ``6b27b27``
     - ``wrangel_rte``
     - release, FAIL (electrical)
     - +0.624
     - 0.000
     - +0.104
     - 506
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r13
     - ``e9564f3``
     - ``rte_tile``
     - release 1.0, sign-off PASS
     - +0.635
     - 0.000
     - +0.114
     - 0
     - 0
     - 830,529
     - 64.5%
   * - r13
     - ``e9564f3``
     - ``wrangel_rte``
     - release 1.0, sign-off PASS
     - +0.636
     - 0.000
     - +0.104
     - 506
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r14
     - ``77093ed``
     - ``rte_tile``
     - release 1.1 with fill, sign-off PASS
     - +0.635
     - 0.000
     - +0.114
     - 0
     - 0
     - 830,529
     - 64.5%
   * - r14
     - ``77093ed``
     - ``wrangel_rte``
     - release 1.1 with fill, sign-off PASS
     - +0.636
     - 0.000
     - +0.104
     - 506
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r15
     - ``bcd6d88``
     - ``rte_tile``
     - release 1.2 attempt, sign-off FAIL on the fill's DRC
     - +0.635
     - 0.000
     - +0.114
     - 0
     - 96 oversize fill, 98,747 fill off grid
     - 830,529
     - 64.5%
   * - r15
     - ``bcd6d88``
     - ``wrangel_rte``
     - filled GDS, not signed off
     - +0.682 (flow)
     - 0.000
     - +0.139 (flow)
     - 506
     - not run
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r16
     - ``8d5ba5d``
     - ``rte_tile``
     - release 1.2 with the cut fill, sign-off PASS
     - +0.635
     - 0.000
     - +0.114
     - 0
     - 0
     - 830,529
     - 64.5%
   * - r16
     - ``8d5ba5d``
     - ``wrangel_rte``
     - release 1.2 with the cut fill, sign-off PASS
     - +0.737
     - 0.000
     - +0.104
     - 506
     - 0
     - 5,983,548
     - 80.3% (tiles counted as macros)
   * - r17
     - ``c5492c5``
     - ``rte_tile``
     - development build of release 1.3, sign-off failed only on the records and pending rows that it moved
     - +0.482
     - 0.000
     - +0.135
     - 0
     - 0
     - 830,529
     - 64.4%
   * - r17
     - ``c5492c5``
     - ``wrangel_rte``
     - development build of release 1.3, sign-off failed only on the records and pending rows that it moved
     - +1.059
     - 0.000
     - +0.104
     - 508
     - 0
     - 5,983,548
     - 80.1% (tiles counted as macros)
   * - r18
     - ``93a3544``
     - ``rte_tile``
     - release 1.3 from a fresh clone, sign-off PASS
     - +0.482
     - 0.000
     - +0.135
     - 0
     - 0
     - 830,529
     - 64.4%
   * - r18
     - ``93a3544``
     - ``wrangel_rte``
     - release 1.3 from a fresh clone, sign-off PASS
     - +1.059
     - 0.000
     - +0.104
     - 508
     - 0
     - 5,983,548
     - 80.1% (tiles counted as macros)
   * - r19
     - ``ee82166``
     - ``rte_tile``
     - development build with the memory test, sign-off FAIL on the record of release 1.3's figures alone
     - +0.412
     - 0.000
     - +0.127
     - not read
     - 0
     - 830,530
     - not read
   * - r19
     - ``ee82166``
     - ``wrangel_rte``
     - development build with the memory test, routed and ECO; sign-off stopped during DRC and LVS; figures from
       the flow's check pass (sign-off's slack check passed)
     - +0.069
     - 0.000
     - +0.130
     - 3,589
     - not run
     - 5,983,548
     - 56.3% at the start
   * - r20
     - ``313e413``
     - ``wrangel_rte``
     - detailed route: 40 violations after the post-route repair; stopped; figures from the flow's report
     - -6.319 at global route
     - not read
     - +0.055 at global route
     - 6,336
     - not run
     - 5,983,548
     - not read
   * - r21
     - ``35701d1``
     - ``wrangel_rte``
     - detailed route; stopped; figures from the flow's report
     - -9.285 at global route
     - not read
     - not read
     - 10,805
     - not run
     - 5,983,548
     - not read
   * - r22
     - ``757184c``
     - ``wrangel_rte``
     - detailed route; stopped; figures from the flow's report
     - -5.753 at global route
     - -23.399
     - +0.103
     - 6,336
     - not run
     - 5,983,548
     - not read
   * - r23
     - ``58f2fb3``
     - ``wrangel_rte``
     - ECO: its route ended with 859 violations; figures from the flow's report
     - -1.232 after routing
     - -7.905
     - +0.033
     - 4,162
     - not run
     - 5,983,548
     - not read
   * - r24
     - ``a9dfcb0``
     - ``wrangel_rte``
     - ECO, after its last pass; figures from the flow's report
     - -0.192
     - -0.202
     - +0.113
     - 3,655
     - not run
     - 5,983,548
     - not read
   * - r25
     - ``ee1a9e3``
     - ``wrangel_rte``
     - global route; stopped; figures from the flow's report
     - -1.715 at global route
     - -2.947
     - +0.101
     - 2,926
     - not run
     - 5,983,548
     - not read
   * - r26
     - ``92a735e``
     - ``wrangel_rte``
     - ECO, after its last pass; sign-off of the macro stopped; figures from the flow's report
     - -0.164
     - -0.527
     - +0.086
     - 5,098
     - not read
     - 5,983,548
     - not read
   * - r27
     - ``6e1945b``
     - ``wrangel_rte``
     - ECO, after its check pass; sign-off failed the port buffers; figures from the flow's report
     - +0.070
     - 0.000
     - +0.077
     - 2,078
     - not read
     - 5,983,548
     - not read
   * - r28
     - ``0f74b6b``
     - ``wrangel_rte``
     - sign-off; power goal missed, fill timing failed
     - +0.217
     - 0.000
     - +0.111
     - 2,201
     - 0
     - 5,983,548
     - not read
   * - r29
     - ``54b335b``
     - ``wrangel_rte``
     - ECO at 1.15 times the slow capacitance, fill timing; no sign-off
     - not run
     - not run
     - not run
     - 2,201
     - not read
     - 5,983,548
     - not read
   * - r30
     - ``774f4a3``
     - ``wrangel_rte``
     - sign-off; setup failed on one ECO-buffered net, power goal missed
     - -1.162
     - -1.162
     - +0.111
     - 1,843
     - 0
     - 5,983,548
     - not read
   * - r31
     - ``03a8e4c``
     - ``wrangel_rte``
     - sign-off; power goal missed, all else passed
     - +0.279
     - 0.000
     - +0.111
     - 1,843
     - 0
     - 5,983,548
     - not read
   * - r32
     - ``500fcda``
     - ``rte_tile``
     - release run, filled GDS
     - +0.495
     - 0.000
     - +0.117
     - not read
     - 0
     - 830,529
     - not read
   * - r32
     - ``500fcda``
     - ``wrangel_rte``
     - release run, filled GDS; power goal open
     - +0.279
     - 0.000
     - +0.111
     - 1,843
     - 0
     - 5,983,548
     - not read
   * - r33
     - ``0d296a5``
     - ``rte_tile``
     - sign-off (the tile of r34 and r35 too)
     - +0.633
     - 0.000
     - +0.109
     - not read
     - 0
     - 830,529
     - not read
   * - r33
     - ``cd4887e``
     - ``wrangel_rte``
     - ECO, the flow's own timing, data derated by 1.06; not signed off
     - -0.672
     - -1.919
     - +0.083
     - not read
     - not run
     - 5,983,548
     - not read
   * - r34
     - ``1e5f9e6``
     - ``wrangel_rte``
     - ECO's first round, as r33; its check pass did not route
     - -0.153
     - -0.432
     - +0.056
     - not read
     - not run
     - 5,983,548
     - not read
   * - r35
     - ``ac2168c``
     - ``wrangel_rte``
     - ECO after its last pass, as r33
     - -1.664
     - -4.016
     - +0.024
     - not read
     - not run
     - 5,983,548
     - not read
   * - r37
     - ``f174cc7``
     - ``wrangel_rte``
     - sign-off in the development build folder; the record moved, power goal open
     - +0.543
     - 0.000
     - +0.096
     - not read
     - 0
     - 5,983,548
     - not read
   * - r38
     - ``62d52fc``
     - ``rte_tile``
     - sign-off, recorded (the same DEF as r33)
     - +0.633
     - 0.000
     - +0.109
     - not read
     - 0
     - 830,529
     - not read
   * - r38
     - ``62d52fc``
     - ``wrangel_rte``
     - sign-off, recorded; power goal open
     - +0.512
     - 0.000
     - +0.110
     - not read
     - 0
     - 5,983,548
     - not read
   * - r39
     - ``0fa0241``
     - both
     - ``make signoff`` from a fresh clone, the same DEF and GDS as r38; tile PASS, macro's power goal open
     - +0.633, +0.512
     - 0.000
     - +0.109, +0.110
     - not read
     - 0
     - 830,529 and 5,983,548
     - not read
   * - r40
     - ``419e800``
     - both
     - the ECO stage alone again on r39's build folder (``make THREADS=8``), after its size lookup was shared: the same
       DEF and netlist as r39 at both levels (MD5); sign-off not rerun
     - as r39
     - as r39
     - as r39
     - not read
     - as r39
     - as r39
     - not read

Records of the runs that decided something:

- ``r00_r01_trial_placement.rst``: first placement of both levels, and the split of the window base minimum.
- ``r02_rte_tile_signoff.rst``: the tile routed to GDS and signed off.
- ``r03_r05_macro_signoff.rst``: the macro routed to GDS, the fixes after its first sign-off, and the setup ECO.
- ``r06_r08_closure.rst``: the path classes mended at their causes, repeatable builds and content stamps, and the
  checks that were not run before.
- ``r09_r13_release.rst``: the release runs from fresh clones, what each missed and how it was mended, and release
  run r13.
- ``clock_tree_tile.rst``: where the tile's clock tree stages come from, read from r13's database.
- ``r14_release_1_1.rst``: release 1.1, the fill of both levels, the kit's density rules and the fill's timing.
- ``r15_fill_drc.rst``: the first release run of the cut fill, whose tile DRC found fill off the grid and over 5 um.
- ``r16_release_1_2.rst``: release 1.2, the cut fill, the ECO on the memory inputs, the density runs and the fill's
  timing.
- ``power_plan_1_3.rst``: where release 1.2's power goes, by class, unit, added cell and register group, and the clock
  gating plan that follows from it.
- ``r17_r18_release_1_3.rst``: release 1.3, the clock gates, the designed clock trees of both levels, the power before
  and after, and the release run.
- ``r19_memory_test_layout.rst``: the memory test laid out, the builds whose global routing failed and the RTL change
  that made the macro route, and the first sign-off of the layout with what it left open.
- ``r20_r28_strip_crossings.rst``: the wires that cross the upper memory strip, the chains of failing bits and the
  ECO, from the build that did not route to one that meets timing.
- ``r29_r32_release_1_4.rst``: the fill's timing and the power goal after r28, the ECO's fill derate, the test's bits
  gates and read registers, and release run r32 of release 1.4.
- ``r33_r35_clock_gating.rst``: the causes of release 1.4's power miss, the strip gates and the gates' reset term at
  the clock tree, and the macro's routed timing, which did not close.
- ``r37_r39_reset_crossings.rst``: the reset copies registered once in the reading clock, the ECO's fill derate as a
  product and its read-back, the ECO's check and last passes mending each pin alone, r38's sign-off of both levels,
  and run r39, which repeats r38 from a fresh clone; run r40, the ECO again after its size lookup was shared.
