Release 1.2 (r16)
=================

Release 1.2 replaces the fill of release 1.1. In run r14 the fixed squares left Metal1 to Metal4 under the kit's
global density minimum of 35% at both levels, and 47 of the macro's 800 um windows under the window minimum of 25%
on Metal2 to Metal4. The metal fill is now cut from each layer's free space as strips of up to 5 um along the routing
direction, 0.42 um from metal and from each other (*Wrangel-RTE specification*, Fill). The macro's ECO also gives the
weak drivers of long wires on the memory inputs' paths a stronger cell, since the fill took 0.208 ns there in r14.

Run r16 is commit ``8d5ba5d``, cloned beside the locked limits with an empty build folder. ``make signoff`` ran at 8
threads from 22:15. ``signoff run --release`` then ran on both levels with output folders of their own, beside
``make density``, and the kit's extra DRC rules ran on a copy of the macro's GDS with the tile checked inside.
``make signoff`` stopped at its last own check, ``make fill-timing``, which failed twice on its own count of the fill
before the two fixes below. It then ran in the same build at commit ``2cd52b7`` and passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``rte_tile``
     - ``wrangel_rte``
   * - ``make signoff``
     - PASS, 29 passed
     - PASS, 31 passed
   * - ``signoff run --release``
     - PASS, 29 passed
     - PASS, 31 passed
   * - Setup, slow corner
     - +0.635 ns
     - +0.737 ns (r14: +0.636)
   * - Hold, fast corner
     - +0.114 ns
     - +0.104 ns
   * - DRC, LVS and antennas on the filled GDS
     - PASS (main and extra rules), PASS, PASS
     - PASS (main rules), PASS, PASS

The tile's DEF is byte-identical to releases 1.0 and 1.1 (``da04d167...`` by SHA-256), so its timing, power and drop
figures equal r14's. The macro's DEF differs from r14's by its ECO (below), and came out byte-identical in the first
run of the same layout, r15. The macro's static drop is 0.23% and its power 215.3 mW on the workload (memories by
their Liberty model: estimate), as in r14. Every other own check of ``make signoff`` passed: floorplan, scan shift,
four-state reset, bit slices, clock tree, layers, flat timing (worst setup +0.634 ns, worst hold +0.104 ns), IR
share, timing views, the hand-off constraints' read-back and the strict antenna deck, with no marker on the filled
macro (``runs/r16_rte_tile_release.txt``, ``runs/r16_wrangel_rte_release.txt``). ``make handoff`` within it
delivered the filled GDS of both levels (``build/handoff/wrangel_rte.gds`` has the MD5 of the macro's ``final.gds``,
``de0ad042...``).

ECO on the memory inputs
------------------------

Before its first repair the macro's ECO now gives the size-4 cell, or size 2 where none exists, to each size-1 driver
of over 0.1 pF on a memory input's worst path within 1.5 ns of failing at the slow corner. It strengthened 20 drivers.
One more, ``remap13741`` (``sg13g2_a22oi_1``), has no stronger size and is listed in the ECO's log. The first round
then ended with hold at +0.063 ns, and the second round repaired it to +0.139 ns in the flow's timing.

.. list-table:: Bank 3's ``B_ADDR[6]`` at the slow corner, in ns
   :header-rows: 1

   * - Run
     - Without fill
     - With fill
     - Change
   * - r14
     - +0.857
     - +0.741
     - -0.115
   * - r16
     - +1.147
     - +0.832
     - -0.315

``B_ADDR[0]``, which led r14's list at +0.636 ns and +0.428 ns with fill, is not among r16's 20 worst endpoints with
fill or without it. The macro's worst path is now a window register, ``u_window.pair_min0[15]``, at +0.737 ns.

Fill
----

Each level's fill takes about two minutes. The metal fill rounds, which cut the necks, gaps and oversize shapes that
the kit's Euclidean checks would flag, ended within four rounds on every layer.

.. list-table:: Fill added, in % of the level's outline
   :header-rows: 1

   * - Layer
     - ``rte_tile``
     - ``wrangel_rte``, outside the tiles
   * - Metal1
     - 19.55
     - 12.82
   * - Metal2
     - 30.05
     - 12.59
   * - Metal3
     - 20.11
     - 9.56
   * - Metal4
     - 32.05
     - 12.27
   * - Metal5
     - 42.87
     - 14.41
   * - TopMetal1, Activ, GatPoly
     - none
     - 20.67, 1.09, 0.66

Run r15 (``runs/r15_fill_drc.rst``) had found the first version of the cut fill off the kit's grid and, once merged,
over its 5 um maximum. In r16 the tile's sign-off DRC, with the kit's extra rules, passed, and so did the macro's
main rules in its sign-off and the extra rules with the tile checked inside, in 8,003 s from 22:25 on a copy of
r16's GDS, LEF and views in a folder without the tile's sign-off run (``runs/r16_wrangel_rte_drc_extra.txt``). The
extra rules hold the fill's own minimum width, spacing and spacing to TRANS (MnFil.a1, b, d), and none of them gave a
marker.

Density
-------

``make density`` gave ``SIGNOFF PARTIAL`` at both levels, open only on the rules of the layers that the levels above
fill: the tile's TM1.c and TM2.c, and the macro's TM2.c (``runs/r16_density.txt``). Each level's main DRC inside
these runs passed. The global figures are the deck's, the window figures the project's, for the 28 windows that the
deck checks on the macro. The deck checks no window on the tile, which is narrower than one.

.. list-table:: Global density, deck's figures, and the macro's windows
   :header-rows: 1

   * - Layer
     - ``rte_tile``
     - ``wrangel_rte``
     - Macro's windows
     - Release 1.1 (r14): tile, macro, lowest window
   * - Activ
     - 36.84%
     - 35.32%
     - 33.24% to 36.73%
     - 36.84%, 35.32%, 33.24%
   * - GatPoly
     - 21.62%
     - 22.57%
     - 20.14% to 27.45%
     - 21.62%, 22.57%, 20.14%
   * - Metal1
     - 49.81%
     - 51.06%
     - 47.21% to 57.10%
     - 34.90%, 34.32%, 32.60%
   * - Metal2
     - 39.48%
     - 41.80%
     - 39.07% to 47.23%
     - 17.10%, 24.03%, 15.81%
   * - Metal3
     - 36.22%
     - 39.86%
     - 34.04% to 48.19%
     - 21.08%, 26.22%, 21.07%
   * - Metal4
     - 44.36%
     - 45.64%
     - 41.86% to 49.40%
     - 23.91%, 28.15%, 21.05%
   * - Metal5
     - 50.56%
     - 52.82%
     - 45.60% to 59.95%
     - 40.32%, 36.40%, 30.19%
   * - TopMetal1
     - 0%, the macro's
     - 30.38%
     - 26.42% to 32.91%
     - 0%, 30.38%, 26.42%
   * - TopMetal2
     - 0%, the chip's
     - 0%, the chip's
     - 0%
     - 0%, 0%, 0%

Every layer that each level fills meets the global minimum and maximum, and every macro window lies between 25% and
75%. The lowest windows lie over the tiles, whose cores carry 35.8% on Metal3 (``runs/pictures/r16_density_metal3.png``,
the macro's Metal3 in 10 um bins with each window's figure). Metal5 over the memories reaches 77.4% over their area,
between the macro's straps, and its highest window is 59.95%. Activ is met by the cells' own diffusion, 0.32 points
over the macro's minimum.

Fill timing
-----------

``make fill-timing`` first stopped on its own count in r16. Its extraction sessions wrote each fill polygon as
rectangles of ground wiring and required one more extracted wire for each rectangle, but the extractor joins
abutting rectangles, so the tile gave 146,048 more wires for 165,795 rectangles. Each session now counts the ground
net's boxes in its database instead (commit ``6a99dd8``). That count then showed that the DEF reader had dropped
19,747 of the tile's rectangles, each with a side of an odd number of DEF units (ODB-0465). Such a side is now one unit
longer (commit ``2cd52b7``), and the count and the measurement passed.

.. list-table:: Worst slack with the fill taken as grounded metal, func mode, in ns
   :header-rows: 1

   * - Level and corner
     - Without
     - With
     - Change
     - Worst endpoint change
   * - ``rte_tile`` setup, slow
     - +0.635
     - +0.478
     - -0.157
     - -0.231
   * - ``rte_tile`` hold, fast
     - +0.114
     - +0.117
     - +0.002
     - -0.003
   * - ``wrangel_rte`` setup, slow
     - +0.737
     - +0.567
     - -0.170
     - -0.382
   * - ``wrangel_rte`` hold, fast
     - +0.139
     - +0.138
     - -0.001
     - -0.002

The denser fill adds 13.0% to the tile's wire capacitance and 9.8% to the macro's, against 4.4% and 2.9% in r14. The
largest change at an endpoint, -0.382 ns at ``u_dac_out.dac_port_data[3]``, leaves +0.783 ns. In ``shift`` the macro's
worst hold rises from +0.104 ns to +0.135 ns with fill. No class falls under 0.1 ns, and the smallest sign-off setup
slack, +0.635 ns, is above the largest change (``runs/r16_fill_timing.txt``).

Not run or not checked
----------------------

- The fill's timing takes the fill as grounded. Floating fill adds less, and no floating extraction was run.
- The kit's density deck checks no window on the tile. The tile's figures are given for its regions instead, in the
  density run's ``figures.txt``.
- The ground-box count of ``make fill-timing`` was seen to fail on the dropped rectangles of r16, and was not run on
  another bad input.
