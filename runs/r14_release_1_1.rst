Release 1.1 (r14)
=================

Release 1.1 adds metal and device fill to both levels' GDS. The layout database is unchanged: in r14 both levels'
final DEF came out byte-identical to release run r13's (MD5 ``0b11c08f...`` for the tile and ``bd1fcaf8...`` for the
macro), so every timing, power and drop figure of sign-off equals r13's. The fill is drawn after the GDS stream by
the kit's own fill scripts, followed by a pass at the kit's minimum fill width (*Wrangel-RTE specification*, Fill).

Run r14 is commit ``77093ed``, cloned beside the locked limits with an empty build folder. ``make signoff`` ran at 8
threads from 15:54, and ``signoff run --release`` then ran on both levels with output folders of their own, beside the
project's own checks. ``make density`` and the kit's extra DRC rules on the macro started once the tile's sign-off had
passed, in the same build folder. The fill's timing was measured with ``make fill-timing`` of a later commit, on another
build whose DEF and GDS are byte-identical to r14's, since the target came after the release commit.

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
     - +0.636 ns
   * - Hold, fast corner
     - +0.114 ns
     - +0.104 ns
   * - DRC, LVS and antennas on the filled GDS
     - PASS (main and extra rules), PASS, PASS
     - PASS (main rules), PASS, PASS

``make signoff`` ended at 17:35, 1 hour 41 minutes after it started, and every project check passed: floorplan, scan
shift, four-state reset, bit slices, clock tree, layers, flat timing (worst setup +0.634 ns, worst hold +0.104 ns), IR
share, timing views, the hand-off constraints' read-back and the strict antenna deck, with no marker on the filled
macro. ``make handoff`` within it delivered the filled GDS of both levels (``build/handoff/wrangel_rte.gds`` has the MD5
of the macro's ``final.gds``, ``34660405...``). The release runs took 14 and 19 minutes
(``runs/r14_rte_tile_release.txt``, ``runs/r14_wrangel_rte_release.txt``).

The kit's extra DRC rules, which hold the fill's own width and spacing rules, ran on the filled macro in 69 minutes and
passed (``runs/r14_wrangel_rte_drc_extra.txt``). The tile's own sign-off runs them, so the tile was a black box in that
run. Its report still holds two M3.d markers (Metal3 area under 0.144 um2), both inside the tile's outline at its south
edge: the Metal3 pads of two of the macro's vias that land on tile wires, cut from those wires by the black box. The run
counts neither. A second run with the tile checked inside, as release run r13's was, ran from 17:13 on a copy of r14's
GDS, LEF and views in a folder without the tile's sign-off run. It passed in 7,938 s, with no M3.d marker, since the
pads then merge with the tile's wires.

Fill
----

The fill stage (``flow/fill.py``) frames each level's outline with a temporary seal ring 1.5 um inside it, marks the
keep-outs on the kit's nofill layers and runs the kit's Activ and GatPoly, metal and TopMetal fill scripts in place.
``flow/fill_dense.drc`` then fills what they leave on Metal1 to Metal5. Only the fill shapes are copied into the
level's top cell of a fresh copy of the streamed GDS. Each level's fill takes about 3 minutes (tile) and 5 minutes
(macro, with the tiles and memories emptied for the run).

.. list-table:: Fill added, in % of the level's outline
   :header-rows: 1

   * - Layer
     - ``rte_tile``
     - ``wrangel_rte``, outside the tiles
   * - Activ, GatPoly
     - 0, 0
     - 1.09, 0.66
   * - Metal1
     - 4.64
     - 4.20
   * - Metal2
     - 7.67
     - 7.01
   * - Metal3
     - 4.98
     - 4.17
   * - Metal4
     - 11.61
     - 5.91
   * - Metal5
     - 32.64
     - 3.56
   * - TopMetal1
     - none
     - 20.66

The tile gets no device fill, since its cell rows reach within 3.84 um of its outline and the keep-outs leave no room
for a 3.4 um Activ square. Its Activ is 36.84% from the cells alone.

The kit's scripts alone give the tile 30.28% on Metal1, 14.27% on Metal2, 18.88% on Metal3, 17.59% on Metal4 and
36.13% on Metal5 (a scratch run without the dense pass, figures by ``scripts/density_figures.py``). The dense pass
was tried without streets first, which gave Metal1 34.98% in the kit's deck, and with a fill area 0.6 um inside the
outline, which gave less Metal1 fill than 1.5 um, since the kit's sparser squares then took more of the area. The
fill area is cut into 200 um pieces along 0.42 um streets because the dense pass on the macro's few large polygons
had not ended after 20 minutes. With the pieces it takes about two minutes.

Density
-------

``make density`` runs each level's density configuration (``signoff/LEVEL_density.toml``, named ``LEVEL-density``,
so that its open items never reach the levels' own runs) with ``--only drc``, which runs the level's DRC and the
kit's density deck, and ``scripts/density_figures.py`` for the window figures, which the deck does not log.

The density runs gave ``SIGNOFF FAIL`` at both levels, since commit ``77093ed`` had no open items for them. Every
failed rule is now listed in ``signoff/pending``. A rerun of the tile's density configuration with that list, on
another build whose GDS is byte-identical to r14's, gave ``SIGNOFF PARTIAL rte_tile-density: open: drc``, and the macro's gave ``SIGNOFF PARTIAL
wrangel_rte-density: open: drc``.

Each level's main DRC inside these runs passed. The global figures below are the deck's, the window figures the
project's (800 x 800 um windows stepped by 400 um from the lower left corner, clipped to the outline). The tile is
narrower than a window, so the deck judges no window there, and its two clipped windows are given for reference.

.. list-table:: ``rte_tile``
   :header-rows: 1

   * - Layer
     - Global
     - Windows
     - Rules and result
   * - Activ
     - 36.84%
     - 36.65% to 37.42%
     - AFil.g, g1 (35% to 55%) pass
   * - GatPoly
     - 21.62%
     - 20.93% to 21.97%
     - GFil.g (15%) passes
   * - Metal1
     - 34.90%
     - 34.64% to 35.49%
     - M1.j (35%) **fails**, M1.k passes
   * - Metal2
     - 17.10%
     - 15.89% to 17.39%
     - M2.j **fails**, M2.k passes
   * - Metal3
     - 21.08%
     - 20.89% to 21.29%
     - M3.j **fails**, M3.k passes
   * - Metal4
     - 23.91%
     - 21.59% to 24.93%
     - M4.j **fails**, M4.k passes
   * - Metal5
     - 40.32%
     - 40.31% to 40.77%
     - M5.j, M5.k pass
   * - TopMetal1
     - 0%
     - 0%
     - TM1.c **fails**: the layer is the macro's
   * - TopMetal2
     - 0%
     - 0%
     - TM2.c **fails**: the layer is the chip's

.. list-table:: ``wrangel_rte``, with its tiles
   :header-rows: 1

   * - Layer
     - Global
     - Windows
     - Rules and result
   * - Activ
     - 35.32%
     - 33.24% to 36.72%
     - AFil.g, g1, g2, g3 pass
   * - GatPoly
     - 22.57%
     - 20.14% to 27.45%
     - GFil.g passes
   * - Metal1
     - 34.32%
     - 32.60% to 35.57%
     - M1.j **fails**; M1.k, M1Fil.h, M1Fil.k pass
   * - Metal2
     - 24.03%
     - 15.81% to 37.50%
     - M2.j and M2Fil.h (19 windows) **fail**; M2.k, M2Fil.k pass
   * - Metal3
     - 26.22%
     - 21.07% to 33.44%
     - M3.j and M3Fil.h (17 windows) **fail**; M3.k, M3Fil.k pass
   * - Metal4
     - 28.15%
     - 21.05% to 36.22%
     - M4.j and M4Fil.h (11 windows) **fail**; M4.k, M4Fil.k pass
   * - Metal5
     - 36.40%
     - 30.19% to 40.20%
     - M5.j, M5.k, M5Fil.h, M5Fil.k pass
   * - TopMetal1
     - 30.38%
     - 26.42% to 32.91%
     - TM1.c, TM1.d pass
   * - TopMetal2
     - 0%
     - 0%
     - TM2.c **fails**: the layer is the chip's

Activ at the macro passes its global minimum by 0.32 points, thanks to 1.09% of Activ fill in the channels and margins.
Metal1 misses by 0.10 points at the tile and 0.68 at the macro. Metal2 to Metal4 miss by 7 to 18 points, and at the
macro 47 windows miss on them. Their cause is the same at both levels: routed wires leave few gaps wide enough for a 1
um fill square with its spacing, and the dense pass keeps twice the kit's spacing (design review, row F2). A scratch
fill of the tile with the kit's spacing gave 35.93%, 21.82%, 25.11% and 29.15% on Metal1 to Metal4, without a DRC run.

Fill timing
-----------

The extraction ignores fill held in the database: a DEF with the tile's fill as a FILLS section gave a SPEF equal to
the one without, but for its date line. Sign-off extracts the same way, so neither its parasitics nor the hand-off
SPEF include the fill. ``make fill-timing`` therefore adds each level's metal fill to a scratch copy of its DEF as
wiring of VSS, extracts both at sign-off's corner RC and times the worst 20 setup and hold endpoints of each mode
at the slow and the fast corner. The fill is taken as grounded metal, which is an upper bound: floating fill adds
less. Activ and GatPoly fill have no routing layer in the technology LEF and are left out.

.. list-table:: Worst slack of the func mode without and with fill (ns), from ``runs/r14_fill_timing.txt``
   :header-rows: 1

   * - Level
     - Corner
     - Check
     - Without
     - With
     - Worst change of an endpoint
     - Net capacitance added
   * - ``rte_tile``
     - slow
     - setup
     - +0.635
     - +0.606
     - -0.067
     - 10.75 pF (+4.39%)
   * - ``rte_tile``
     - fast
     - hold
     - +0.114
     - +0.114
     - -0.002
     - 8.45 pF (+4.39%)
   * - ``wrangel_rte``
     - slow
     - setup
     - +0.636
     - +0.428
     - -0.208
     - 17.77 pF (+2.87%)
   * - ``wrangel_rte``
     - fast
     - hold
     - +0.139
     - +0.139
     - -0.001
     - 13.96 pF (+2.87%)

The slack without fill equals sign-off's figures of each mode on both levels. The capture mode gives the func mode's
figures at the slow corner. In the shift mode the macro's worst hold, sign-off's +0.104 ns at the fast corner, rises to
+0.112 ns with fill, and the tile's worst shift setup falls by 66 ps from +17.238 ns. The tile's fill costs at most 67
ps of setup, spread over its path unit and lanes. The macro's worst change sits on the address inputs of bank 3's read
port (``u_bank3.u_macro/B_ADDR[0]``, ``[1]``, ``[4]`` and ``[6]``, 115 to 208 ps). These nets are driven by
``sg13g2_inv_1`` and ``sg13g2_buf_1`` cells over about 0.2 pF and switch in 1.1 to 1.3 ns at the slow corner, so a small
added capacitance moves their arrival and the memory's setup time together. On ``B_ADDR[0]`` the net grows from 0.203 to
0.233 pF, and the data arrives 252 ps later while the clock arrives 44 ps later. The rest of the macro's worst endpoints
lose under 60 ps. Hold changes by 2 ps at most at either level.

Sign-off's setup slack (+0.636 ns) covers the largest change (0.208 ns), and no path class falls under 0.1 ns with
fill, so nothing was mended. The macro's timing views and the hand-off SPEF are without fill, as sign-off is.

Not run or open
---------------

- The typical corner was not timed with fill, and the fill was not modelled as floating metal.
- The fill's timing was measured with ``make fill-timing`` of a commit after the release, which times all three
  modes; r14's commit has no such target.
- The dense pass keeps 0.84 um from metal where the kit allows 0.42 um (design review, row F2), which leaves density
  on the table. The misses on Metal1 to Metal4 are listed in ``signoff/pending``.
