Clock tree of the tile
======================

The tile's clock tree was read from the final database of release run r13 (commit ``e9564f3``, ``14_eco.odb`` and its
DEF). No tree was rebuilt. ``clk`` enters at the middle of the south edge and reaches 3,897 registers, 1,324 of them
behind the clock gate ``g_lane[0].u_gate.u_cell``. The tile holds no memory, so registers are the only sinks. The
tree has 1,032 buffers and 80,474 um of routed wire. Every register sits exactly 13 cells below the port, in the
gated branch as well as in the others, so a clock path in the timing reports has 14 lines with the port's own.

The figures below were taken with propagated clocks, the functional constraints without their 5% derates and r13's
extracted parasitics at each corner, which are the ones that sign-off reads. With the derates the launch clock of
r13's worst recovery path reaches ``win_data_q[130]`` at 1.869 ns, within 1 ps of sign-off's report. The mean
insertion delay at the registers is 1.780 ns at the slow corner (1.715 to 1.830 ns), 1.109 ns at typical (1.066 to
1.148 ns) and 0.743 ns at fast (0.715 to 0.772 ns). With the derates the slow corner's late mean is 1.869 ns.

.. list-table:: Stages from the port, with the mean arrival at each cell's output (rising edge, ns)
   :header-rows: 1

   * - Stage
     - Cells
     - Fanout of one
     - Fanout
     - Slow
     - Typical
     - Fast
   * - 1, trunk
     - 1
     - 1
     - 1
     - 0.204
     - 0.123
     - 0.077
   * - 2, trunk
     - 1
     - 1
     - 1
     - 0.318
     - 0.195
     - 0.128
   * - 3, first branch
     - 1
     - 0
     - 4
     - 0.434
     - 0.269
     - 0.178
   * - 4, with the gate
     - 4
     - 3
     - 1 to 2
     - 0.568
     - 0.355
     - 0.238
   * - 5
     - 5
     - 3
     - 1 to 2
     - 0.695
     - 0.434
     - 0.291
   * - 6
     - 7
     - 6
     - 1 to 2
     - 0.829
     - 0.517
     - 0.346
   * - 7
     - 8
     - 4
     - 1 to 2
     - 0.953
     - 0.595
     - 0.398
   * - 8
     - 12
     - 11
     - 1 to 2
     - 1.065
     - 0.665
     - 0.446
   * - 9
     - 13
     - 6
     - 1 to 4
     - 1.186
     - 0.740
     - 0.497
   * - 10
     - 23
     - 10
     - 1 to 2
     - 1.323
     - 0.825
     - 0.554
   * - 11
     - 36
     - 5
     - 1 to 7
     - 1.443
     - 0.900
     - 0.604
   * - 12
     - 116
     - 0
     - 2 to 8 (48 at 8)
     - 1.613
     - 1.005
     - 0.674
   * - 13, leaves
     - 806
     - 1
     - 1 to 8 (166 at 8, mean 4.8)
     - 1.777
     - 1.106
     - 0.740
   * - Register clock pins
     - 3,897
     -
     -
     - 1.780
     - 1.109
     - 0.743

Stage 1 includes the port's input transition. Above the leaves 49 buffers and the gate drive a single cell, and
every register's path passes 3 to 7 of them (5.5 on average), which carry 0.67 ns of its delay at the slow corner.
The launch clock of the worst recovery path, from sign-off's slow report in functional mode (with the derates),
shows six of them:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        1   34.0110    0.0476    0.1512    0.2141 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        1   35.5058    0.0357    0.1199    0.3341 ^ clkbuf_1_0__f_clk/X (sg13g2_buf_16)
        4   68.9707    0.0463    0.1218    0.4559 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_16)
        2   14.0609    0.0609    0.1445    0.6004 ^ clkbuf_2_2_0_clk/X (sg13g2_buf_2)
        1   25.7257    0.0412    0.1294    0.7298 ^ clkbuf_3_3_0_clk/X (sg13g2_buf_8)
        1   29.3093    0.0429    0.1214    0.8513 ^ clkbuf_4_4_0_clk/X (sg13g2_buf_8)
        2   20.5768    0.0371    0.1182    0.9694 ^ clkbuf_5_4_0_clk/X (sg13g2_buf_8)
        1   33.0555    0.0452    0.1184    1.0878 ^ clkbuf_6_7_0_clk/X (sg13g2_buf_8)
        2   36.2102    0.0477    0.1297    1.2175 ^ clkbuf_7_8_0_clk/X (sg13g2_buf_8)
        1   12.1747    0.0555    0.1354    1.3529 ^ clkbuf_8_12_0_clk/X (sg13g2_buf_2)
        4   49.2277    0.0574    0.1399    1.4928 ^ clkbuf_9_22_0_clk/X (sg13g2_buf_8)
        8   43.8437    0.0910    0.1983    1.6910 ^ clkbuf_10_87__f_clk/X (sg13g2_buf_4)
        3   18.2149    0.0742    0.1769    1.8679 ^ clkbuf_leaf_634_clk/X (sg13g2_buf_2)

Cause
-----

The single-fanout buffers on long wires are repeaters set by the buffer distance of 160 um that the tile's clock tree
settings give the tree builder. 22 of the 49 drive 106 to 158 um of wire each, among them ``clkbuf_3_3_0_clk``
(134 um), ``clkbuf_4_4_0_clk`` (150 um) and ``clkbuf_6_7_0_clk`` (147 um), and they make 3.7 of the 5.5 on an average
register path. Above the leaves no cell lies more than 161 um from a cell that it drives, and 28 lie between 140 and
161 um. Slew does not call for these repeaters, because their outputs switch in 36 to 49 ps, well under the 84 ps
that the tree aims at on the registers. The settings' comment speaks of the root's wire, but the distance holds for
every wire of the tree. The level in a buffer's name is the tree builder's own, and each repeater takes a level of
its own, so a level is not a branch.

The tree builder multiplies these wires, since it roots the tree near the registers' centroid and gives every
register the same depth. The first branch (``clkbuf_leaf_0_clk``) stands at (367, 459) um, next to the centroid at
(372, 499) um and 459 um north of the port. With the two trunk repeaters before it, every register has spent 0.434 ns
by the time the clock leaves the first branch. A branch that serves the south edge then runs back down. The leaf
24 um from the port hangs on a path of 1,282 um from cell to cell, and the farthest leaf, 1,391 um from the port, on
one of 1,401 um. The registers cover the core from 15 to 752 um in x and 13 to 1,098 um in y, so the farthest of them
needs at least eight cells in series at 160 um, against the 13 that every register has now. The other 27
single-fanout buffers drive 1 to 91 um of wire and are mostly small (13 of size 2, 4 of size 1). They sit on branches
that would arrive early, and taking them out alone would bring the latest register forward by 6 ps, so they pad for
balance. The clock tree stage's log also puts the cost of building the tree from a single buffer family at 14% of its
latency.

The other suspects do not apply. The fanout limit of 8 in the kit's Liberty files and the clustering size of 8 bound
only the last two stages, and no cell in stages 1 to 10 drives more than 4 cells. The clock tree stage's database and
the final one hold the same 1,032 buffers of the same sizes on the same nets, so no buffer was added to the tree
after it was built. Legalization moved 10 of them by less than 2 um.

Estimate
--------

A stage costs almost only its cell. Wire delay averages 3.5 ps per stage against 159 ps in the cell at the slow
corner. The following figures are estimates from these measurements, not from a rebuilt tree. Each removed buffer was
charged 25 ps at slow (17 ps typical, 12 ps fast) for the longer wire left to its driver, from the measured rise of a
size 8 buffer's delay with its wire and of wire delay with length. The latest register would then arrive as follows,
with the rest of the tree and its balance unchanged:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - As built in r13
     - 1.830
     - 1.148
     - 0.772
   * - Without the 22 long repeaters
     - 1.62
     - 1.01
     - 0.68
   * - Without all 49 single-fanout buffers
     - 1.53
     - 0.97
     - 0.65

Not measured
------------

No tree was rebuilt, so neither the tree builder's choice without the buffer distance or with a longer one, nor the
skew, hold repair, slew, area and power of a shorter tree are known. Whether the drivers left would keep their slew
on the longer wires was not checked. The figures are for the functional mode and the rising edge, and the stage means
are late arrivals without derates. Sign-off was not run.
