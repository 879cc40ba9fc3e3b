Runs r33 to r35: the memory test's clock gating and the gates' reset term
========================================================================

Release 1.4 (release run r32) missed the macro's workload power goal: 149.27 mW against at most 148.2 mW, the macro's
own cells taking 30.42 mW against release 1.3's 28.51 mW. This record gives the causes that r32's tables and databases
show, the changes made for each, and the development builds that judged them. No release run was made: the macro's
timing did not close after its ECO in any of the builds below. Builds r33 to r35 were made at 8 threads in development
build folders, each from an empty folder or a copy of the build before it. Figures named "at the tree" or "at global
route" come from ``make tree-power`` (``scripts/tree_power.tcl``), which walks each clock's free tree from its port
through buffers to the gates, registers and blocks that it drives, and sums the typical corner's power of its buffers
and of the gates' clock pins. A free tree switches at every edge, so these figures do not depend on the workload.

Causes in release 1.4
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Figure of r31 or r32
     - Cause, and what shows it
     - Fix
     - Expected saving
   * - Clock tree buffers 6.42 mW against 5.56 mW (899 against 706)
     - At global route r32's free tree has 593 buffers in 13 stages, taking 6.56 mW, and drives 46 gates, whose own
       clock pins take 0.35 mW (release 1.3: 522 buffers in 12 stages, 5.60 mW, and 11 gates, 0.08 mW). 35 of the
       gates are the memory test's, on free leaves at depth 8 to 11 along the channels, each with its registers one
       or two buffer stages below it, and the builder balanced these branches with the rest. 46 of the 2,276
       register pins on the free tree are the gates' reset registers.
     - One gate a strip ahead of the stages' gates
     - 0.24 mW of gate clock pins and the buffers that reach 32 of them
   * - The gates' reset registers, 0.27 mW in the macro and 0.06 mW in each tile
     - One ``resetting`` register a gate, clocked at every edge, 46 in the macro and 11 in each tile
     - The reset as a term of the gate's enable
     - 0.27 mW in the macro and 0.06 mW in each tile
   * - ``u_window`` switching 0.29 mW more on the same 384 registers
     - Not their activity: the registers' internal power is 2.687 against 2.677 mW and their annotated toggle rates
       sum to within 0.3%. Not their place: their mean height is 796 against 792 um. Their output nets are 40% heavier
       (0.100 against 0.071 pF at the mean), because repair put their first buffer 343 um from the register at the
       mean against 245 um, and 171 of the 384 nets now reach a tile through one buffer against 123. With their
       buffers the window data paths take 3.711 mW against 3.483 mW.
     - None made
     - Up to 0.23 mW
   * - Other buffers 0.29 mW more
     - Timing repair's rebuffering (``rebuffer*`` cells 4.79 against 4.76 mW) and the DAC and slew buffers; no single
       group
     - None made
     - None
   * - Each tile 26.44 mW against 26.28 mW
     - Clock buffers 4.74 against 4.59 mW (760 against 748) on a tree of the same stages, and the gates' reset
       registers 0.06 against 0.02 mW (11 against 3)
     - The reset term
     - 0.05 mW a tile

Changes
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Commits
     - Change
   * - r33
     - ``32e7ae6``, ``0d296a5``
     - Every gate's enable takes ``!rst_n`` in place of its own reset register; the stages' gates take their clock
       from one gate a strip, open while the controller is busy or a register access decodes
   * - r33, second try
     - ``cd4887e``
     - A delay cell at each memory BIST input short of hold before hold repair, at the tree and at global route
   * - r34
     - ``eaefcad``
     - The gates' reset terms on a net of their own from the reset synchronizer; the ECO buffers size-1 drivers on
       the stages' compares
   * - r34, second and third tries
     - ``1e5f9e6``, ``30599b4``
     - The ECO mends hold at the memory pins too; its check pass repairs limits alone where hold is met
   * - r35
     - ``ac2168c``
     - 0.2 ns of hold kept at the memory pins at the tree and global route; the ECO as in release 1.4
   * - Trial without the strip gates
     - ``32e7ae6`` alone
     - The reset term only, to judge the strip gates at the tree
   * - Trial r36, one gate a memory
     - ``a09b37f`` with eleven gates in place of the three strip gates, and 0.1 ns of hold kept at the memory pins
       (not committed)
     - Each memory's stage behind a gate beside it, so that no gated clock runs along a channel

The clock trees
---------------

.. list-table:: Free trees at the clock tree stage and at global route (``make tree-power``, typical corner)
   :header-rows: 1

   * - Build
     - Level
     - Buffers, stages
     - Pins on the free tree (registers, gates, blocks)
     - Power at the tree (mW, buffers + gates)
     - Power at global route (mW)
   * - r18 (release 1.3)
     - macro
     - 522, 12
     - 2,228, 11, 23
     - 5.331 + 0.077
     - 5.596 + 0.077
   * - r32 (release 1.4)
     - macro
     - 593, 13
     - 2,276, 46, 42
     - 6.044 + 0.338
     - 6.561 + 0.348
   * - Trial, reset term alone
     - macro
     - 526, 12
     - 2,230, 46, 42
     - 5.702 + 0.335
     - not read
   * - r33 (reset term and strip gates)
     - macro
     - 562, 12
     - 2,230, 16, 42
     - 5.516 + 0.126
     - 6.044 + 0.130
   * - r18 (release 1.3)
     - tile
     - 168, 7
     - 625, 11, 0
     - 1.841 + 0.091
     - 1.909 + 0.093
   * - r32 (release 1.4)
     - tile
     - 152, 7
     - 633, 11, 0
     - 1.761 + 0.091
     - 1.823 + 0.092
   * - r33
     - tile
     - 162, 8
     - 622, 11, 0
     - 1.969 + 0.083
     - 2.043 + 0.084

At the macro the reset term saves 0.34 mW of free tree at the tree against r32, and the strip gates 0.40 mW more
(0.21 mW of gate clock pins and 0.19 mW of buffers). The registers' mean clock arrival at the tree's build fell from
2.325 ns in r31 to 2.161 ns at the slow corner, and the tiles' insertion from the views is 1.306 ns against 1.487 ns,
with the DAC port branch 59 ps before the mean and each memory's clock pins within 0.7 ps. The tile's tree came out one
stage deeper on the tile's new placement, with nine more ``sg13g2_buf_16`` cells near its root, and takes 0.22 mW more
than r32's at global route. Nothing in the tile's tree settings changed. Its gates stand up to 400 um from where r32's
stood, since removing the reset registers and taking ``rst_n`` into the enables moved the placement, and the builder
then balanced the free registers one stage deeper against the gated groups.

Timing
------

The test stages' registers now take their clock through two gates, and at the fast corner it comes about 0.26 ns
before the memory's leaf, where at the slow corner it comes about 0.1 ns after it. Hold into the memories' BIST
inputs (hold time 0.333 ns at the fast corner) is then short, and hold repair delayed each stage's word where all of a
memory's bits share it, since the word drives ``BIST_DIN`` and is also what the stage compares. The compares carried
that delay: r33 read -0.950 ns at global route, from ``u_bank2.u_test.read_pending[1]`` to ``u_bank2.u_test.fail``,
through 1.2 ns of hold cells. A delay cell at each short memory pin before hold repair (246 pins at the tree, 131 at
global route) took global route to -0.329 ns.

The ECO then showed the reset term's own path: ``u_clk_reset_sync.stage2_n`` reaches every register's reset through
some 40 slew buffers, and a gate's enable must settle before the gate's early clock (-0.672 ns at waypoint memory 1's
bits gate). r34 puts the gate logic's pins of the reset tree on a net of their own from the synchronizer (38 pins),
after which no reset path is among the worst. Its ECO still ended at -0.470 ns on a bank's compare, on three hold cells
that the ECO's own hold repair put on the shared word. With the memory pins mended in the ECO too, the ECO's first
round reached -0.153 ns (data derated by 1.06 for the fill, which sign-off does not apply), but its check pass, which
repairs 18 limit violations, rerouted 310 nets, many of them crossing the lower bank strip on TopMetal1, and three
router calls left 300 violations there. With the check pass repairing limits alone it routed, but the rerouted chains
of failing bits read -2.091 ns into ``u_regs.chain_word``.

.. list-table:: Macro setup at the slow corner by build (ns)
   :header-rows: 1

   * - Build
     - Tree
     - Global route
     - ECO
   * - r33
     - +0.560
     - -0.950
     - -0.708
   * - r33, second try
     - +0.730
     - -0.329
     - -0.672
   * - r34
     - +0.239
     - -0.363
     - -0.470
   * - r34, second try
     - as r34
     - as r34
     - -0.153 after the first round, check pass not routed
   * - r34, third try
     - as r34
     - as r34
     - -2.091 after the check pass
   * - r35
     - +0.248
     - +0.523
     - -0.720 routed, -0.507 after the first round, -1.664 after the last pass
   * - Trial, reset term alone
     - +0.486
     - -0.861
     - not run
   * - Trial r36, one gate a memory
     - +1.073
     - -0.008
     - -0.897 routed; the ECO's first round left 32 router violations and stopped

r35 kept 0.2 ns of hold at the memory pins before routing (411 delay cells at the tree, 316 at global route), so that
the ECO's hold repair would find nothing there, and reached +0.523 ns at global route. Detailed routing took it to
-0.720 ns, and the ECO's first round to -0.507 ns on the same compare, now with one hold cell in it and a data path of
7.3 ns through the word's logic and the 32-bit reduction. Its check and last passes, which repair eight limit
violations each, rerouted the reset terms' net to waypoint memory 2's stage and read -1.664 ns at its bits gate. The
channels now hold the stages, their delay cells and the nets that cross the strips, and each reroute there adds
detours. The macro's layout is not closed. What is left to try is a layout that needs no delay cells at the memory
pins, with the test stages' clock no earlier than the memory's leaf at the fast corner, or a reset term released
by a register beside each strip.

Trial r36 put each memory's stage behind a gate of its own beside the memory, eleven in all, so that no gated clock
runs along a channel. Its free tree at global route has 545 buffers in 11 stages and takes 6.441 + 0.192 mW, 0.46 mW
more than r33's with the strip gates, and global route read -0.008 ns with 21 delay cells at the memory pins. Routed,
it read -0.897 ns on waypoint memory 2's compare, and the ECO's first round did not route. Release 1.4's r31 lost as
much from global route to the routed layout (-0.464 to -0.932 ns), and its ECO's first round recovered to +0.072 ns.
The ECOs of these builds recover 0.2 to 0.5 ns, and what they leave is the test stages' compares, whose word logic,
32-bit difference and reduction run along the channels through size-1 cells.

The tile closed in every build: +0.594 ns of setup and +0.123 ns of hold after its ECO. Its full sign-off on r33's
tile, which r34 and r35 share (same DEF), passed: ``SIGNOFF PASS rte_tile: 29 passed``, setup +0.633 ns, hold +0.109
ns, 26.514 mW, and the record of release 1.4's figures held (16 of 16). Its report lines are in ``runs/r33_rte_tile_signoff.txt``.

The clock tree of r35 is drawn in ``runs/pictures/r35_wrangel_rte_clock_tree.png`` and
``runs/pictures/r35_rte_tile_clock_tree.png``; the strip gates stand at stages 6 and 7 of the macro's tree.

Power
-----

Sign-off's power step on r33's second try (``signoff run --only power``; typical corner, workload) gives the macro's
own cells and memories 42.618 mW, against 43.516 mW in r32 and 41.599 mW in r18, and the tile 26.514 mW, against
26.439 and 26.280 mW. With each tile at that figure the macro comes to 148.67 mW, against the goal of 148.2 mW and
r32's 149.27 mW. The memories' 13.09 mW is an estimate from their Liberty model.

.. list-table:: The macro's own power by kind of cell, sign-off tables (typical corner, workload, mW)
   :header-rows: 1

   * - Cells
     - r18 (release 1.3)
     - r32 (release 1.4)
     - r33, second try
   * - Clock tree buffers
     - 5.578
     - 6.441
     - 5.963
   * - Clock gates
     - 0.056
     - 0.126
     - 0.069
   * - The gates' reset registers
     - 0.024
     - 0.269
     - 0
   * - Functional flip-flops
     - 16.813
     - 17.211
     - 16.958
   * - The memory test's flip-flops
     - 0
     - 0.032
     - 0.056
   * - Other buffers, inverters and delay cells
     - 5.519
     - 5.794
     - 5.912
   * - Other logic
     - 0.520
     - 0.551
     - 0.567
   * - Total of the own cells
     - 28.51
     - 30.42
     - 29.53

What still stands between r33 and the goal is the tile's tree (0.30 mW for the four tiles against r32), the window
data paths (0.23 mW against release 1.3), the tree's trunk (0.30 mW against release 1.3) and the buffers of timing
repair. The power was read on a layout whose timing is not closed, so it is a development figure.

Not run
-------

No release run, ``make signoff``, ``signoff run --release``, ``make density`` or extra-rules DRC was made on these
builds. The tile's full sign-off ran on r33's tile (above). The clock tables of the integration notes were measured on
release 1.4's build (r32) with ``make clock-tables``, not on a release 1.5 build.
