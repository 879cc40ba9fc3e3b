Runs r17 and r18: release 1.3, clock gates and designed clock trees
===================================================================

Release 1.3 cuts the workload power of the macro from 215.3 mW to 146.7 mW (32%) and that of each tile from 41.0 mW
to 26.3 mW (36%), with every other figure held. Two changes do it. Clock gates stop the clock of 1,951 tile registers
and 1,101 macro registers in the clocks in which they do not load, and both levels' clock trees are built without the
buffer distance that strung repeaters along every wire. The attribution of release 1.2's power and the gating plan
that follows from it are recorded in *Power attribution and clock gating plan of release 1.3*.

Run r17 is the development build of commit ``c5492c5`` in the working folder, with both sign-off runs, their figures
recorded at commit ``93a3544``. Run r18 is the release run of commit ``93a3544`` from a fresh clone with an empty
build folder. Both levels' final DEF and filled GDS are byte for byte the same in r17 and r18.

Attribution and plan
--------------------

Flip-flops took 60% of the tile's power and its clock tree 25%. An idle flip-flop takes 5.7 uW in sign-off's table,
mostly its clock pin, and 1,170 of the tile's 3,897 flip-flops never toggled on the workload. The plan gated every
register group of 40 bits or more whose RTL load condition holds in a small share of the clocks, on that condition,
so that the changed RTL equals the frozen one with each gate read as its registers' enable. Groups that load every
clock in the RTL (the window path, the lane) or that would need a new load condition were left as they are. The
plan's review found one fault of high severity, that closed gates keep registers from their reset in a two-state
simulation, and every gate is now held open during reset (*Design review*, rows G1 to G3).

.. list-table:: Share of the workload's clocks in which each new gate is open (``make register-activity``, seed 1)
   :header-rows: 1

   * - Gate
     - Whole run
     - Throughput window
   * - Tile shadow, active set
     - 0.006, 0.003
     - 0, 0
   * - Tile step words, computed ends, boundary, transmit terms
     - 0.024, 0.013, 0.005, 0.008
     - 0.031, 0.016, 0.004, 0.008
   * - Tile accumulators, sum
     - 0.174, 0.050
     - 0.254, 0.070
   * - Tile square root data, products
     - 0.430, 0.430
     - 0.633, 0.633
   * - Sequencer step state
     - 0.008
     - 0.008
   * - Register file access, answers, writes
     - 0.014, 0.023, 0.014
     - 0, 0, 0
   * - DAC sets (each), hold, mutes
     - 0.340, 0.443, 0.223
     - 0.500, 0.500, 0.250
   * - Sample buffer issue
     - 0.171
     - 0.250

Clock trees
-----------

Both levels' trees are built with no buffer distance, buffers of sizes 2 to 16 with a size 16 root, a slew aim of
120 ps at the slow corner, leaves of at most eight pins within 100 um, and no copies of gates (*Wrangel-RTE
specification*, Clock tree of the tile, Clock tree of the macro). The tile's buffers are chosen for a tenth of their
load limit. With the builder's own choice the first trial with all gates had an ``sg13g2_buf_8`` at the branch point
driving 1,174 um at 0.20 ns of slew, and came to 1.552 ns at global route, over the tile's limit of 1.50 ns. The
choice made it an ``sg13g2_buf_16`` and brought the trial to 1.398 ns. The pictures ``runs/pictures/r17_rte_tile_clock_tree.png``
and ``runs/pictures/r17_wrangel_rte_clock_tree.png`` show each tree over its placement by stage, with the gates named
(``make clock-tree-pictures``).

.. code-block:: text

   Stages of clk from its port (rte_tile, r17, slow corner, from the clock tree report)
   stage cells  one fanout              wire  long   slew   slow   typ  fast  sizes
   1         1    1 1-1, mean 1.0        627   627  0.065  0.231 0.141 0.088  buf_16:1
   2         1    0 7-7, mean 7.0       1877  1877  0.129  0.428 0.264 0.169  buf_16:1
   3         7    6 1-2, mean 1.1        250    69  0.129  0.619 0.386 0.251  buf_16:1 buf_2:1 buf_4:2 buf_8:2 slgcp_1:1
   4         8    5 1-6, mean 2.2       2234   946  0.185  0.779 0.487 0.317  buf_16:2 buf_2:2 buf_8:2 slgcp_1:2
   5        18    8 1-7, mean 3.4       8129  1194  0.181  0.984 0.615 0.401  buf_16:6 buf_4:1 buf_8:3 slgcp_1:8
   6        62    0 2-7, mean 6.3      20054   846  0.115  1.195 0.744 0.482  buf_16:11 buf_4:3 buf_8:48
   7       390    7 1-8, mean 6.3      38317   531  0.127  1.374 0.855 0.554  buf_16:13 buf_2:249 buf_4:97 buf_8:31
   8       272    0 2-8, mean 6.3      25843   191  0.123  1.426 0.893 0.585  buf_2:101 buf_4:146 buf_8:25
   pins   3900                                             1.406 0.878 0.572  registers and macros
   Repeaters of clk: 16, of which slew calls for 2 and balance for 14; latest arrival without padding 1.439 ns
   Own limits of clk met: mean insertion 1.406 ns at slow against 1.500 ns, every repeater called for

Release 1.2's tile had 13 stages and 1,032 buffers (run record *Clock tree of the tile*), and the clock tree report
fails it on both of its limits (a mean of 1.763 ns, and 45 of its 50 repeaters). The
macro's tree has 13 stages and 711 cells. Its tiles' pins are served at stage 4, 0.85 to 0.89 ns after the port at
the slow corner, since the tiles' views give them 1.45 ns inside.

Before and after
----------------

Release 1.2 is run r16. Power is sign-off's, at the typical corner on the workload. Timing is sign-off's, at the slow
corner for setup and the fast one for hold, over all modes. The insertion delay is the clock tree report's mean at
the registers, late and without derates, at the slow corner, by the report of this release on both databases. The
spread is the clock tree report's latest less
earliest register arrival, and with OCV the latest less the earliest with derates.

.. list-table:: Tile
   :header-rows: 1

   * - Figure
     - r16
     - r17, r18
   * - Power (mW)
     - 40.958
     - **26.280** (goal at most 36.0)
   * - Flip-flops, clock tree buffers, clock gates (mW)
     - 24.574, 10.078, 0.006
     - 15.232, 4.592, 0.036
   * - Logic from synthesis, repeaters and repair, hold and port buffers (mW)
     - 4.577, 1.271, 0.314
     - 4.732, 1.344, 0.344
   * - ``u_path`` with ``u_isqrt``, ``u_regs``, lane, ``win_data_q`` (mW)
     - 9.174, 3.694, 15.422, 1.691
     - 3.356, 0.248, 15.498, 1.735
   * - Cells after synthesis, placed; cell area (um2)
     - 29,819, 34,731; 535,582
     - 29,884, 34,970; 534,735
   * - Setup, hold slack (ns)
     - +0.635, +0.114
     - +0.482, +0.135
   * - Worst enable slack of a clock gate, slow (ns)
     - 4.616 (lane gate only)
     - 2.663 (``u_path.u_transmit_gate``)
   * - Clock buffers, stages
     - 1,032, 13
     - 748, 8
   * - Insertion delay, slow: mean (min to max) (ns)
     - 1.763 (1.695 to 1.813)
     - **1.406** (1.314 to 1.466), limit 1.50
   * - Spread at the registers, and with OCV (ns)
     - 0.123, 0.293
     - 0.160, 0.291
   * - Static IR drop
     - 0.25%
     - 0.24%

.. list-table:: Macro
   :header-rows: 1

   * - Figure
     - r16
     - r17, r18
   * - Power with the tiles and memories (mW)
     - 215.283
     - **146.717** (goal at most 193.0)
   * - Four tiles, memories (estimate), own cells (mW)
     - 163.833, 13.089, 38.361
     - 105.118, 13.089, 28.510
   * - Flip-flops, clock tree buffers, clock gates (mW)
     - 21.770, 10.040, 0
     - 16.751, 5.578, 0.056
   * - Repeaters and repair, hold buffers, logic from synthesis (mW)
     - 5.323, 0.380, 0.762
     - 5.208, 0.085, 0.765
   * - ``u_window``, ``u_dac_out``, ``u_sample_buffer``, ``u_sequencer``, ``u_regs`` (mW)
     - 12.954, 4.145, 2.733, 2.687, 2.050
     - 12.684, 3.348, 2.508, 0.346, 0.365
   * - Cells after synthesis, placed; cell area (um2)
     - 10,665, 23,026; 379,010
     - 10,771, 21,898; 365,534
   * - Setup, hold slack (ns)
     - +0.737, +0.104
     - +1.059, +0.104
   * - Worst enable slack of a clock gate, slow (ns)
     - no gate
     - 2.539 (``u_sample_buffer.u_issue_gate``)
   * - Clock cells
     - 896
     - 711
   * - Clock arrival at the macro's registers, slow, typical, fast (ns)
     - 3.081, 1.960, 1.348
     - 2.303, 1.478, 1.005
   * - Spread at the registers, and with OCV (ns)
     - 0.421, 0.714
     - 0.255, 0.471
   * - DAC port registers against the mean, slow and fast (ns)
     - -0.088, -0.034 (r12)
     - -0.102, -0.040
   * - Static IR drop
     - 0.23%
     - 0.15%

The outline, both die areas and every pin of both levels' LEF (names, layers and rectangles) are those of release
1.2, compared on r16's and r17's LEF. Latency stays 32 clocks and the DAC bus 2.0 samples a clock.

.. code-block:: text

   Sign-off of rte_tile, r17 (--record)
   PASS  power        3 of 3 items passed, 460 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: ... power_mw=26.28 period_ns=7.518 setup_slack_ns=0.4817 hold_slack_ns=0.13464 ...

   Sign-off of wrangel_rte, r17 (--record)
   PASS  power        4 of 4 items passed, 305 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rte_tile counts with the 26.28 mW of its own run
   figures: ... power_mw=146.72 period_ns=7.518 setup_slack_ns=1.059 hold_slack_ns=0.1044 ...

With elements muted
-------------------

The power variants on the bench's ``test=mutes`` run (``make power-mutes``, 51.2 us) give tile 0 26.09 mW against
40.42 mW for release 1.2's layout, and the macro 152.16 mW against 220.80 mW, each tile counted there at its own
workload figure. The run mutes elements only for short spells, so the lane gates' own saving is small in it.

What failed on the way
----------------------

The first sign-off of r17 failed the tile's die area goal: 848,160 um2 against 844,800. The outline plan sized the
tile from the gated RTL's synthesized area, 552 um2 larger than at the RTL freeze, and widened the tile to 763.20 x
1111.32 um. The plan now sizes the outline from the areas of the RTL freeze, kept in the flow's settings, and the
outline came back to 762.72 x 1107.54 um. The record check then failed on the figures that the change moves (power,
setup slack and wire length at the tile), and both levels were recorded again with ``--record``.

Release run r18
---------------

Commit ``93a3544`` was cloned afresh with an empty build folder. ``make signoff`` took 1 hour 40 minutes on 8
threads, beside the release runs below, the density runs and the flat DRC, and ended without an error:

.. code-block:: text

   SIGNOFF PASS rte_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS wrangel_rte: 31 passed; not applicable: frozen, rebuilt, faults
   check_ir_share: PASS
   check_slices: PASS, every scripted register within 5.0 um of its site
   scan_shift: PASS, rte_tile
   scan_shift: PASS, wrangel_rte
   reset_xcheck: PASS
   check_clock_tree: PASS, rte_tile at slow in func   (and every other corner and mode, both levels)
   antenna_strict: 0 markers in all
   fill_timing: PASS, rte_tile in func at slow         (and every other corner and mode, both levels)

``signoff run --release`` then gave ``SIGNOFF PASS`` at both levels, its record check included
(``runs/r18_rte_tile_release.txt``, ``runs/r18_wrangel_rte_release.txt``). The fill costs at most 0.212 ns of
setup slack at the macro and 0.089 ns at the tile, and the largest change at any endpoint with a slack under 1 ns is
0.618 ns at the macro and 0.121 ns at the tile, each below the level's slack (``runs/r18_fill_timing.txt``).
``make density`` found only the rules of the layers that the level above fills open (TopMetal1 and TopMetal2 in the
tile, TopMetal2 in the macro), as in release 1.2. The deck's global figures for Metal1 to Metal5 are 49.79%, 39.22%,
35.72%, 44.20% and 50.56% in the tile and 51.12%, 41.77%, 39.77%, 45.71% and 52.68% in the macro, Activ 36.77% and
35.24%, and every macro window on a filled layer lies between 34.35% (Metal3) and 59.66% (Metal5)
(``runs/r18_density.txt``). The tile's Metal3 is 0.72 points over its minimum and the macro's Activ 0.24 points, both
less than in release 1.2 (36.22% and 35.32%). The kit's extra DRC rules, which hold the fill's own rules, passed in the tile's sign-off, and on the filled macro
with the tile checked inside (``make drc-extra``'s configuration, in a copy of r18's GDS, LEF and views) in 7,697 s
with no marker in any deck (``runs/r18_wrangel_rte_drc_extra.txt``).

Not checked
-----------

The gating checks were judged through sign-off's timing in every mode at both corners and through the clock tree
report's enable slack at the slow corner. Glitch power and floating fill were not measured. The saving of a long
mute was not measured, since the bench's mutes run mutes elements only for short spells.
