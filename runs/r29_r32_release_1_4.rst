Runs r29 to r32: the fill's timing, the power goal and release 1.4
==================================================================

Development build r28 (run record *Runs r20 to r28: the wires that cross the upper memory strip*) left two figures of
release 1.3 unheld at the macro: the fill, taken as grounded metal, took setup at the slow corner from +0.217 to
-0.171 ns, and the workload power was 149.45 mW against the goal of 148.2 mW. This record gives the builds that
followed, the causes that their reports showed, and the release run. Builds r29 to r31 were made at 8 threads in
clones whose build folder began as a copy of r28's, so that only the stages whose inputs' content changed ran again;
every stage of the macro ran again in each, since each changed the macro's settings or its RTL. Every figure comes
from the build's own logs and reports.

What r28's reports showed
-------------------------

The fill-timing check's extractions of r28, with and without the fill, give the nets of the macro over 0.05 pF 4%
more capacitance at the median, 11% at the 90th percentile and 14 to 19% on the longest links of the chains of
failing bits. The worst endpoints were ``u_regs.chain_word`` (up to 0.432 ns lost, on a data path of about 7.3 ns)
and waypoint memory 0's bits gate (+0.225 ns without the fill, -0.039 ns with it). The bits gate's enable was the
capture itself: the read register, its difference with the expected word and the 64-bit reduction of that, before a
gate whose clock comes about 0.56 ns before the registers' (clock tree check, gate against registers' arrival).

The power table of r28's sign-off, instance by instance against release run r18's, gives the macro's own cells
30.60 mW against 28.51 mW:

.. list-table:: The macro's own power by kind of cell, sign-off tables (typical corner, workload, mW)
   :header-rows: 1

   * - Cells
     - r18 (release 1.3)
     - r28
     - r31
   * - Functional flip-flops (with each gate's register that holds it open during reset)
     - 16.751
     - 17.432
     - 17.172
   * - The memory test's flip-flops, nearly all behind closed gates
     - 0
     - 0.246
     - 0.242
   * - Clock tree buffers
     - 5.560
     - 6.328
     - 6.422
   * - Other buffers, inverters and delay cells
     - 5.624
     - 5.905
     - 5.911
   * - Other logic
     - 0.520
     - 0.564
     - 0.551
   * - Clock gates
     - 0.056
     - 0.126
     - 0.126
   * - Total of the own cells
     - 28.51
     - 30.60
     - 30.42

Of r28's 0.68 mW more in functional flip-flops, 0.37 mW is the upper 8 bits of each sample bank's read register
(64 registers at 5.7 uW each), which release 1.3's synthesis removed as unread and which the test now compares: they
were clocked on every edge and read only in a test. The u_window registers that drive the tiles' window data gave
0.29 mW more switching on the same count, and the gates' registers that hold them open during reset 0.27 mW in all
(46 gates). The clock tree has one more stage and larger leaves: 899 buffers against 706, 253 ``sg13g2_buf_4`` and
128 ``sg13g2_buf_8`` against 132 and 73, and its registers' mean arrival at the slow corner is 0.23 ns later
(2.363 ns against 2.137 ns at the tree's build) while the tiles' insertion grew by only 0.056 ns; the builder balances
the branches of the test's 35 stage gates in the channels with the rest. Each tile takes 26.44 mW against 26.28 mW.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Change
     - Cause it removes
   * - r29
     - ``54b335b``
     - The ECO times the slow corner with its capacitance scaled by 1.15 (r28's netlist)
     - The fill's capacitance, which the ECO, drawn before the fill, did not see
   * - r30
     - ``1440879``, ``774f4a3``
     - A sample bank's upper 8 read register bits load in the test stage's operation clocks; each stage's bits gate
       opens in compare clocks up to the first failure, its enable from registers alone
     - 64 registers clocked and never read in the function (0.37 mW); the compare's depth before a gate's early
       clock
   * - r31
     - ``03a8e4c``
     - The ECO derates the data paths late by 6% in place of the capacitance scale
     - r30's ECO: the scale raised every wire's slew and load too, and its limit repair buffered one net 45 times

Results
-------

.. list-table:: Macro, by build (slow corner; fill timing taken with the fill as grounded metal)
   :header-rows: 1

   * - Run
     - Global route (congestion, setup)
     - ECO (setup as the ECO times it)
     - Setup at sign-off (ns)
     - Setup with the fill (ns)
     - Power (mW)
   * - r28
     - 2,201, -0.685
     - +0.110 after the second round and the check pass, not derated
     - +0.217
     - -0.171
     - 149.45
   * - r29
     - the same as r28's
     - -0.070 after the check pass, -0.286 after the last pass, at 1.15 times the slow capacitance
     - not run
     - +0.339 without the fill, +0.200 with it (the check's own timing)
     - not run
   * - r30
     - 1,843, +0.418
     - -0.988 after the check pass, -1.878 after the last pass, at 1.15 times the slow capacitance
     - -1.162, on one endpoint
     - not run
     - 149.27
   * - r31
     - 1,843, +0.418
     - +0.106 after the rounds, +0.087 after the check pass, derated by 1.06; the last pass found nothing
     - +0.279
     - +0.125
     - 149.27

In r30 each of the ECO's sessions met many more slew and load violations at the scaled capacitance than sign-off
counts (429 load and 148 slew in the first round), and the last pass, which repairs limits alone, left a chain of 45
buffers on the write data from ``u_regs.staging[151]`` to ``u_waypoint2.u_macro/A_DIN[23]``, 1.162 ns late at
sign-off. With the derate the limits are those that sign-off times, and r31's ECO met them in its check pass.

Sign-off of r31
---------------

The tile of r31 is r28's (its ECO ran again on the changed script and gave the same database), and its sign-off was
run again because the RTL that its design lists had changed: ``SIGNOFF PASS rte_tile``, 28 checks, setup +0.495 ns,
hold +0.117 ns, 26.439 mW. The macro's run after it passed 29 checks and failed the goals on power alone: setup
+0.279 ns, hold +0.111 ns, 0 routing violations, DRC and LVS clean with the tile inside, DAC port skew 69 ps at the
slow corner, coverage 99.9% of lines and 99.6% of branches, mutants 93.3% (85% of control, the same five survivors
as r28), static drop 0.147%, and 149.27 mW (the memories 13.09 mW, an estimate from their Liberty model, and each
tile at its own run's 26.44 mW). Both runs recorded their figures in ``runs/signoff.csv``.

The memory test's paths on r31 (``make report-paths``, func mode): worst setup +0.278 ns at the slow corner and
+4.669 ns at the fast, from ``u_bank2.u_test.read_pending[1]`` to ``u_bank2.u_test.fail``; worst hold +0.313 ns at
the slow corner and +0.114 ns at the fast, into ``u_bank0.u_macro/B_BIST_ADDR[6]``. The project's own checks on r31
passed (floorplan, scan shift, four-state reset, slices, clock tree, layers, flat timing, views, hand-off and the
fill's timing) but the static drop shares, which ran before the macro's sign-off report existed; the strict antenna
deck is given below with the release run. ``make power-mbist`` gave 178.62 mW on the memory test run, the memories at
39.87 mW (estimate) and the tiles at their workload figure, and a static drop of 0.147% (VDD) and 0.142% (VSS),
within the macro's 1%.

The power goal
--------------

Three attempts each removed a cause that a power table showed: the compare input held at zero outside compare clocks
(commit ``313e413``, after r19's table showed the stages switching with the function's reads), the chains' and
stages' changes of r20 to r28, and the read registers' upper bits (r30). r31's 149.27 mW is the best figure, 1.07 mW
over the goal, and stands in ``signoff/pending``. What limits it: the clock tree (0.86 mW more than release 1.3's),
the 46 gates' reset registers (0.27 mW), the window data registers' switching (0.29 mW) and the tiles (0.64 mW more
for four). Removing the gates' reset registers, so that a gate takes the reset itself as an enable, would change both
levels and the gates' proofs, and its 0.5 mW would not close the gap alone; it was not made.

Release run r32
---------------

Release run r32 was made from commit ``500fcda`` in a fresh clone with an empty build folder, at 8 threads. ``make
signoff`` took 1 hour 19 minutes and ended with exit status 0. Its DEF and GDS equal r31's at both levels (same
MD5 sums of ``14_eco.def`` and ``final.gds``).

.. code-block:: text

   SIGNOFF PASS rte_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN wrangel_rte (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 149.27 (at most 148.2) [open: ...]
   PASS  record       17 of 17 items passed, 0 s

Every project check of the build passed: floorplan, scan shift of all 11 chains, the four-state reset, slices, clock
tree (the tile's mean insertion 1.462 ns at the slow corner, 12 repeaters, all called for), layers, flat timing
(setup +0.278 ns, hold +0.040 ns, on a removal check of the ``pclk`` reset synchronizer), the drop shares, the timing
views, the hand-off constraints' read-back, the strict antenna deck (0 markers on the filled macro, 1,790 s) and the
fill's timing (``runs/r32_fill_timing.txt``). With the fill taken as grounded metal, setup at the slow corner in
``func`` goes from +0.495 to +0.465 ns at the tile and from +0.279 to +0.125 ns at the macro; the largest change at
an endpoint is 0.241 and 0.321 ns, below each level's slack, so release 1.3's held figure is met again.

``signoff run --release`` then ran at both levels in the same clone, each with its own folder
(``runs/r32_rte_tile_release.txt``, ``runs/r32_wrangel_rte_release.txt``):

.. code-block:: text

   SIGNOFF PASS rte_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL wrangel_rte (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 149.27 (at most 148.2) [open: ...]

A release run allows nothing open, so the macro's open power goal fails it. The tile of release 1.4 is signed off;
the macro is not, and every other check of its release run passed: setup +0.279 ns, hold +0.111 ns, DRC and LVS
clean with the tile inside, and the record of ``runs/signoff.csv`` within 2% on all 17 figures.

After them, ``make density`` ended open only on the rules of the layers that the level above fills, as in release
1.3 (``signoff/pending``: TopMetal1 and TopMetal2 in the tile, TopMetal2 in the macro). The macro's Metal1 to Metal5
stand at 50.34%, 41.57%, 39.03%, 45.11% and 49.58%, and every 800 um window between 34.71% (Metal3) and 55.51%
(Metal1); the tile's figures are r28's (``runs/r32_density.txt``). The kit's extra DRC rules passed on the filled
macro with the tile checked inside, only the memories black-boxed (6,626 s, ``runs/r32_wrangel_rte_drc_extra.txt``);
the same deck had passed on r28's filled macro in 8,044 s.
