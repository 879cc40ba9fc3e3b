Integration notes
=================

Wrangel-RTE is delivered as one hard macro, ``wrangel_rte``, in IHP SG13G2. It holds four hardened tiles
(``rte_tile``), eleven SRAMs and its own logic, and runs on two clocks, ``clk`` at 133 MHz and ``pclk`` at 50 MHz.
This page is for you if you place the macro in the tester ASIC and bring it up. The function, ports and registers are
given in *Wrangel-RTE specification* and *Wrangel-RTE interface*.

The figures below come from run r12, a complete build of commit ``6b27b27`` from a clean clone with the sign-off runs
of both levels, unless the text names another run. Release 1.4 is run r32 (commit ``500fcda``), which adds the memory
test and changes the Clocks, Power and Memory test sections, where its figures are given. Release 1.3 is run r18 (commit ``93a3544``), whose DEF and GDS
equal those of run r17; its clock gates and new clock trees change the Clocks and Power sections, whose figures come
from r17. Release 1.2 is run r16 (commit ``8d5ba5d``). Its tile is r13's,
byte for byte. Its macro differs from r13's by the ECO's stronger drivers on the memory inputs' paths and the hold
buffers of its second round, and its GDS carries the fill described under Fill. Release 1.0 is run r13 (commit
``e9564f3``). Its layout differs from r12's only by one buffer that the ECO puts at ``u_bank2.u_macro/A_DIN[20]`` and
the wires that it rerouted for it. The sign-off figures of r16 are given under Open items, and the clock, DAC and
power figures were not measured again on r13 or r16. Corners are named as the kit's Liberty files: slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Specification's goal (um2)
   * - ``wrangel_rte``
     - 3150.24 x 1969.38 (1.6:1)
     - 6,204,020
     - 6,204,500
   * - ``rte_tile``, inside the macro
     - 762.72 x 1107.54
     - 844,743
     - 844,800

The macro uses Metal1 to TopMetal1. Its LEF obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the
whole outline, so your router may cross the macro on TopMetal2 alone, and no cell of yours may be placed inside the
outline. TopMetal2 is left to the chip for its grid and for wires across the macro.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the macro
   * - Metal1
     - Cell rails and the cells' own wiring, no routed signal
   * - Metal2 to Metal4
     - Signals
   * - Metal5
     - Signals, straps across the memories' supply pins, and the tiles' supply grid
   * - TopMetal1
     - Signals and the macro's supply straps, which are its supply pins
   * - TopMetal2
     - Not used, free for the chip

Pins
~~~~

All signal pins are on Metal3, at the west and east edges, within the logic band between the memory strips and the
tile row. Each pin is 0.20 um wide along the edge and 0.72 um deep. Keep the two pin bands free of your own
blockages on Metal3 so that your router can reach every pin from outside the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Centres, from south (y, um)
     - Pitch (um)
     - Order from south to north
   * - West
     - 139
     - 494.76 to 836.64
     - 2.52, and 2.10 at about every tenth pin
     - ``sweep_trigger``, ``stream_valid``, ``stream_i``, ``stream_q``, ``clk`` (559.02), ``rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``, ``pclk`` (623.70), ``presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - East
     - 58
     - 522.06 to 809.34
     - 5.04
     - ``dac_frame``, ``dac_mute``, ``dac_strobe``, ``dac_data``

The west pins are spread evenly over the band and rounded to the 0.42 um track grid, which gives the shorter steps.
Within a bus the bits follow their names sorted as text (``dac_data[0]``, ``dac_data[10]`` to ``dac_data[19]``,
``dac_data[1]``, ``dac_data[20]`` and so on), not their index, so take the place of each bit from the LEF.

Every input budget assumes a driver no weaker than ``sg13g2_buf_2`` at the pin, and every output budget a load of
20 fF. The DAC port registers are held in a region that reaches 80 um into the core from its east edge, so they lie
within 100 um of the macro's east edge.

Supply
------

The macro's supply pins are its TopMetal1 straps. They run north to south, 2.2 um wide, from y = 22.46 um to
1946.92 um. VDD and VSS alternate every 37.8 um, so each net repeats at 75.6 um. There are 41 full-height straps of
each net, the first VSS strap from x = 56.86 um and the first VDD strap from x = 94.66 um, and a few shorter pieces
that the LEF lists as well.

Join the straps from TopMetal2. Run your TopMetal2 straps east to west across the macro and drop TopVia2 arrays
wherever they cross a strap of their own net. Inside the macro the grid reaches the cells through Metal1 rails, the
memories through Metal5 straps across their Metal4 supply pins, and the tiles through their Metal5 straps.

The static drop limit of the specification (3% a rail) is shared as 2% in the tiles and 1% in the macro, counted from
the TopMetal1 straps. The drop of your own grid up to the straps comes on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``rte_tile``
     - 0.252%
     - 0.179%
     - 2%
   * - ``wrangel_rte``, its own grid
     - 0.227%
     - 0.220%
     - 1%

Fill
----

The macro's GDS carries its own metal and device fill, on the kit's filler datatype in its top cell and in the tile
cell. The tiles fill Activ, GatPoly and Metal1 to Metal5 inside their outlines. The macro fills the same layers
around the tiles and memories, and TopMetal1 over its whole area, tiles and memories included. Below Metal5 the
memories hold no fill. TopMetal2 holds no shape of the macro's, fill included. All fill stays at least 1.5 um inside
the macro's outline. The metal fill is cut from each layer's free space as strips of up to 5 um at the kit's spacings,
and the kit's own scripts draw the device and TopMetal1 fill (*Wrangel-RTE specification*, Fill).

You must:

- Keep your fill out of the macro's outline on every layer up to TopMetal1, device layers included. The LEF
  obstructs Metal1 to TopMetal1 over the whole outline. A fill tool that reads only the LEF must also be told to
  keep Activ and GatPoly fill out of it.
- Fill TopMetal2 over the macro, together with your TopMetal2 straps. The macro leaves that layer empty, and the
  kit's global TopMetal2 minimum is 25%.
- Keep your own fill at least 1.5 um outside the outline on TopMetal1 (the kit's 3 um spacing of TopMetal1 fill,
  with the macro's 1.5 um inside), and at least 0.42 um outside on the other layers.

The macro meets the kit's global and window density rules on every layer that it fills, so a window that reaches
into it needs no more than the rules' own figures in the part outside it. The table gives the macro's figures.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - Lowest window
     - Highest window
     - Kit's limits, global and window
   * - Activ
     - 35.32%
     - 33.24%
     - 36.73%
     - 35% to 55%, 25% to 65%
   * - GatPoly
     - 22.57%
     - 20.14%
     - 27.45%
     - at least 15%
   * - Metal1
     - 51.06%
     - 47.21%
     - 57.10%
     - 35% to 60%, 25% to 75%
   * - Metal2
     - 41.80%
     - 39.07%
     - 47.23%
     - 35% to 60%, 25% to 75%
   * - Metal3
     - 39.86%
     - 34.04%
     - 48.19%
     - 35% to 60%, 25% to 75%
   * - Metal4
     - 45.64%
     - 41.86%
     - 49.40%
     - 35% to 60%, 25% to 75%
   * - Metal5
     - 52.82%
     - 45.60%
     - 59.95%
     - 35% to 60%, 25% to 75%
   * - TopMetal1
     - 30.38%
     - 26.42%
     - 32.91%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25% to 70%, filled by you

The figures come from release run r16 (``make density``): the global ones from the kit's density deck, the window
ones from ``scripts/density_figures.py``, which places the 28 windows of 800 x 800 um as the deck does. Activ stands
just over its global minimum, from the cells' own diffusion, since device fill needs 1.1 um around every cell.
The lowest windows lie over the tiles' cores, whose Metal3 is 35.8%. Locally the density can be higher than a
window's: Metal5 over the memories is 77% (*Wrangel-RTE specification*, Fill). The run record *Release 1.2 (r16)*
lists each rule of the kit's density deck with its result, and ``runs/pictures/r16_density_metal3.png`` maps Metal3,
the layer with the lowest window, with each window's figure.

The fill changes no timing figure of these notes, which, like sign-off's, are taken without it. Measured with the fill
taken as grounded metal, an upper bound, the macro's worst setup slack at the slow corner falls from +0.737 ns to
+0.567 ns, on a register of the window unit, and its hold slack at the fast corner moves by 2 ps at most. The
``capture`` mode gives the same figures, and in ``shift`` the macro's worst hold rises from +0.104 ns to +0.135 ns
with fill. Keep this in mind if you time the macro's boundary on the
hand-off SPEF, which has no fill either.

Clocks
------

Release 1.4 built the macro's clock tree again, with the memory test's gates and registers among its sinks, and
brings ``clk`` later than release 1.3. Sign-off's mean clock arrival at the macro's registers in release run r32 is
2.582 ns at the slow corner, 1.680 ns at the typical and 1.156 ns at the fast (release 1.3: 2.303, 1.478 and 1.005
ns), and ``pclk``'s is 0.598, 0.383 and 0.264 ns. Balance to these figures. The tables of this section were measured
on release 1.4's layout (run r32) with ``make clock-tables``. The work toward release 1.5 moves the macro's arrival
earlier at the tree's build (run record *Runs r33 to r35: the memory test's clock gating and the gates' reset term*),
but no release 1.5 layout is signed off, so the figures here are release 1.4's.

``clk`` and ``pclk`` are asynchronous to each other. Each is buffered inside the macro from its port to every register,
and the macro's clock tree is balanced to the tiles' own insertion delay. Since release 1.3 most registers that load
rarely are clocked through clock gates, one for each group, with the tree of the group below its gate (*Wrangel-RTE
specification*, Clock gates). The table gives the insertion delay from the edge at the port to the clock pins,
measured on the sign-off netlists of run r32 with propagated clocks, the sign-off runs' parasitics of both levels
and the tiles' netlists in place of their views. The figures are without on-chip variation. The mean is the figure that
sign-off reports as the clock arrival (``clock_arrival_*`` in the macro's report), and the port budgets count from it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Count
     - Slow: min, mean, max (ns)
     - Fast: min, mean, max (ns)
   * - ``clk``
     - The macro's own registers
     - 4,454
     - 2.491, **2.582**, 2.752
     - 1.106, **1.156**, 1.222
   * - ``clk``
     - DAC port registers (``u_dac_out.dac_port_*``)
     - 58
     - 2.513, 2.516, 2.519
     - 1.123, 1.124, 1.126
   * - ``clk``
     - The tiles' registers
     - 15,632
     - 2.293, 2.408, 2.472
     - 0.990, 1.057, 1.113
   * - ``clk``
     - Memory clock pins, ``A_BIST_CLK`` and ``B_BIST_CLK`` among them
     - 38
     - 2.535, 2.602, 2.708
     - 1.126, 1.161, 1.228
   * - ``pclk``
     - APB slave registers
     - 89
     - 0.590, **0.598**, 0.604
     - 0.260, **0.264**, 0.267

At the typical corner the mean arrival is 1.681 ns for ``clk`` and 0.383 ns for ``pclk`` (sign-off: 1.680 ns, the
layout tool's delay calculation differing by 0.5 ps). Release 1.3 (run r17) had 2.303 ns for ``clk`` at the slow
corner.

Balancing for the DAC interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DAC budgets (4.9 ns in and out) count from the mean ``clk`` arrival at the macro's own registers, not from the
``clk`` pin. Balance your clock tree so that the registers of the DAC serializer receive the clock at that time. In
other words, treat the macro's ``clk`` pin as a sink with an insertion delay of 2.582 ns at the slow corner, 1.680 ns
at the typical corner and 1.156 ns at the fast corner in release 1.4 (2.303, 1.478 and 1.005 ns in release 1.3), and
check the balance at each corner, since the macro's insertion delay changes by 1.43 ns between them.

Do not balance to the insertion delay in the Liberty views. Their clock tree path tables give the latest and the
earliest register of the whole macro, tiles included (about 2.30 ns and 2.07 ns at the slow corner for a sharp edge
in r17), and not the mean.

The DAC port registers sit on their own branch, 66 ps before the mean at the slow corner and 32 ps before it at the
fast corner in r32. Inside its own share of the period the macro leaves this slack on the DAC ports in r32, timed flat
on the sign-off runs' netlists and parasitics with the hand-off constraints, which count the budgets from the mean
arrival, and their derates. It is the room you have for skew between the serializer's clock and the mean arrival:

.. list-table::
   :header-rows: 1

   * - DAC ports
     - Check
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Used up by a serializer clock that is
   * - ``dac_frame``, ``dac_mute``
     - Setup
     - 1.224
     - 1.663
     - 1.923
     - late
   * - ``dac_frame``, ``dac_mute``
     - Hold
     - 0.378
     - 0.211
     - 0.114
     - early
   * - ``dac_data``, ``dac_strobe``
     - Setup
     - 1.384
     - 1.795
     - 2.014
     - early
   * - ``dac_data``, ``dac_strobe``
     - Hold
     - 0.578
     - 0.328
     - 0.195
     - late

The serializer's clock may therefore arrive up to 0.11 ns before or 0.20 ns after the mean arrival, both bound at the
fast corner, before your side of the interface has less than its 4.9 ns. The APB ports have 10 ns in and out from the
mean ``pclk`` arrival, and need no balance beyond that.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low, may be asserted
asynchronously, and are released through a two-flop synchronizer in their own domain. Both clocks must run while
either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 8 ``clk`` and 4 ``pclk`` cycles (80 ns)
     - The first ``stream_valid`` that can be accepted is the one sampled at the third rising ``clk`` edge. The APB
       slave refuses setup phases sampled up to the third rising ``pclk`` edge and takes one sampled at the fourth.
   * - ``presetn``
     - 4 ``pclk`` and 8 ``clk`` cycles (80 ns)
     - The APB slave leaves reset at the second rising ``pclk`` edge. A setup phase sampled at that edge or earlier
       ends with ``apb_pslverr``, and the first that is taken is sampled at the third.

The order is free. Either reset may be asserted alone, in mid-traffic, or both together, and the outcome of each
case is given in *Wrangel-RTE interface* (Requests that meet). While ``scan_mode`` is high the synchronizers are
bypassed, so the resets act directly from the ports.

Scan
----

Every flip-flop is a scan flip-flop. Chains are built per clock and stitched by placement. The counts below were
traced from ``scan_in`` to ``scan_out`` through the stitched netlists of both levels of development build r28
(commit ``0f74b6b``), whose shift simulation passed every chain (``make check-scan-shift``). Development build r31,
whose layout release run r32 repeats, gave the same counts in the same check.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in[k]`` to ``scan_out[k]``)
     - Clock
     - Flip-flops in each
     - Registers
   * - 0, 2, 4, 6
     - ``clk``
     - 1,929
     - Chain 0 of tiles 0 to 3
   * - 1, 3, 5, 7
     - ``clk``
     - 1,979
     - Chain 1 of tiles 0 to 3
   * - 8
     - ``clk``
     - 2,227
     - The macro's own ``clk`` registers, west half
   * - 9
     - ``clk``
     - 2,227
     - The macro's own ``clk`` registers, east half
   * - 10
     - ``pclk``
     - 89
     - The APB slave

The eleven chains hold all 20,175 flip-flops, the memory test's among them. Shift with ``scan_mode`` and ``scan_en``
high and both clocks at 25 MHz (40 ns), chain 10 on ``pclk`` and the others on ``clk``. The longest chain takes 2,227
shift cycles (89.1 us). Capture with ``scan_mode`` high and ``scan_en`` low, at the functional clock rates. In functional use, tie
``scan_mode``, ``scan_en`` and every ``scan_in`` low.

Power
-----

On the testbench's sustained workload (``test=workload``, 119.8 us with all eight elements running) the whole macro
takes an estimated 149.3 mW at the typical corner in ``func`` mode in release 1.4 (release run r32), against 146.7 mW
in release 1.3 and 215.3 mW in release 1.2. The release 1.4 goal of 148.2 mW is missed by 1.1 mW and stands open (see
Open items). The figures below come from the sign-off runs of both levels of r32. The activity comes from a simulation
without cell delays, so glitch power is not included.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.4 (mW)
     - Release 1.3 (mW)
     - Release 1.2 (mW)
     - Source
   * - The macro's own cells
     - 30.4
     - 28.5
     - 38.4
     - Sign-off of ``wrangel_rte``
   * - The eleven memories
     - 13.1, estimate
     - 13.1, estimate
     - 13.1, estimate
     - Sign-off of ``wrangel_rte``, from the kit's Liberty models of the memories
   * - Four tiles
     - 105.8, estimate (4 x 26.44)
     - 105.1, estimate (4 x 26.28)
     - 163.8, estimate (4 x 40.96)
     - Sign-off of ``rte_tile``, on tile 0's activity in the macro's workload
   * - Whole macro
     - 149.3, estimate
     - 146.7, estimate
     - 215.3, estimate
     - Sign-off of ``wrangel_rte`` (``power_mw``, of which ``macro_power_mw`` gives 118.8 to the tiles and memories
       in release 1.4)

The tiles' share is an estimate because each tile counts with tile 0's figure. Clock power is 6.6 mW of the macro's
own in release 1.4 (5.6 in release 1.3, 10.0 in release 1.2) and 4.7 mW of each tile's (4.6 and 10.1). Most of the
saving against release 1.2 comes from the clock gates of release 1.3, which stop the clock of 1,951 registers in each
tile and 1,101 in the macro in the clocks where they do not load, and from the clock trees of both levels, which have
fewer and smaller buffers. The memory test of release 1.4 adds 1.9 mW to the macro's own cells, although its
registers are clocked only during a test: its clock tree reaches the stages' 35 gates in the channels, and each gate
has a register that holds it open during reset. The run records *Power attribution and clock gating plan of release
1.3*, *Release 1.3* and *Runs r29 to r32* give where the power goes.

With elements muted the lanes' gates stop their clocks too. On the bench's ``test=mutes`` run (51.2 us, in which
tile 0's elements are muted for part of the run), sign-off's power variants give tile 0 26.09 mW (release 1.2: 40.42
mW) and the macro 152.2 mW (release 1.2: 220.8 mW), with each tile counted at its own workload figure in both. The
run mutes elements only for short spells, so it shows little of what a long mute saves.

Views
-----

``make handoff`` builds both levels if needed, collects their views in ``build/handoff/`` and reads the constraints
back. The tile's views are included for reference, since the macro's GDS, LEF and timing views already contain the
tiles.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``wrangel_rte.gds``, ``rte_tile.gds``
     - Layout, with the kit's cell and memory layouts and, in the macro, the tile's layout merged in, and the fill
       described under Fill
   * - ``wrangel_rte.lef``, ``rte_tile.lef``
     - Abstract: outline, signal pins, supply straps, and an obstruction over every layer that the level uses
   * - ``wrangel_rte_slow.lib``, ``_typ.lib``, ``_fast.lib`` (and the tile's)
     - Timing view of each corner, written from the finished layout
   * - ``wrangel_rte.v``, ``rte_tile.v``
     - Final netlists, with the scan chains stitched. The macro's netlist instantiates ``rte_tile``, so a gate-level
       simulation needs both
   * - ``wrangel_rte.spef``, ``_slow.spef``, ``_fast.spef`` (and the tile's)
     - Parasitics from OpenROAD's extraction of the final DEF with the kit's rules, nominal and with the capacitance
       scaled by 1.12 and 0.88 as sign-off reads the slow and fast corners
   * - ``wrangel_rte_func.sdc``, ``_shift.sdc``, ``_capture.sdc`` (and the tile's)
     - Constraints of each mode, one self-contained file per level and mode
   * - ``scripts/``, ``runs/``
     - The scripted placements of the tile's lane registers and the macro's memory read registers, and the run
       records

The hand-off constraints are written by ``scripts/handoff_sdc.tcl`` from each mode's constraints on the finished
layout. Every query and every value is written out, so a file sources nothing and needs no helper procedure. The
budgets count from the clock pin of the register nearest the mean arrival, named in the file with the mean of each
corner. Those means are timed on the hand-off SPEF. In r12 its files differ from sign-off's own parasitics of the
same level and corner only in their date line (553.502 pF of wire capacitance at the macro and 218.769 pF at the
tile, nominal), so the means equal those under Clocks to the picosecond: 3.085, 1.960 and 1.348 ns for ``clk`` and
0.483, 0.310 and 0.217 ns for ``pclk`` at the slow, typical and fast corners. ``make handoff`` reads each file back on
its level's netlist and parasitics and compares its slacks with those of the project's own constraints. In r12 every
file of both levels gave the same worst setup and hold slack as the project's constraints.

The timing views carry setup and hold arcs that already contain the 5% derate of the paths inside the macro, and
clock-to-output arcs without it, so that your own derate applies to them. ``make check-views`` compares a few arcs of
each view with the level's own netlist on sign-off's parasitics, in the ``func`` constraints, and allows 10 ps. Since
r10 the views are written on OpenROAD's extraction of the final DEF, which gives sign-off's nominal wire capacitance.
In r12 ``make signoff`` again stopped before its own checks (see Open items), so the check was run on its own on the
r12 build with the same script, and it passed on every view:

.. list-table::
   :header-rows: 1

   * - View
     - Figures over 10 ps
     - Largest difference (ps)
     - Result
   * - ``rte_tile``, slow
     - 0 of 26
     - 3.3
     - PASS
   * - ``rte_tile``, typical
     - 0 of 26
     - 2.6
     - PASS
   * - ``rte_tile``, fast
     - 0 of 26
     - 1.9
     - PASS
   * - ``wrangel_rte``, slow
     - 0 of 28
     - 5.7
     - PASS
   * - ``wrangel_rte``, typical
     - 0 of 28
     - 3.1
     - PASS
   * - ``wrangel_rte``, fast
     - 0 of 28
     - 2.5
     - PASS

These lines of its summary show the largest differences of the macro in each direction (view minus netlist, in ps):

.. code-block:: text

   level       corner kind      port           arc   edge      view   netlist    diff  status
   wrangel_rte slow   input     apb_pwdata[0]  setup fall     523.0     525.4    -2.4  PASS
   wrangel_rte slow   output    dac_strobe     late  rise    4444.8    4439.0     5.7  PASS
   wrangel_rte slow   output    dac_strobe     early fall    4023.8    4026.4    -2.7  PASS
   wrangel_rte slow   output    apb_prdata[0]  early fall    1510.3    1507.6     2.8  PASS

At the chip level, two of the remaining differences lean to the optimistic side. The setup arcs into the macro are 0.1
ps to 2.4 ps smaller than the netlist's, so your setup slack into the macro can come out up to 2.4 ps too large, and
the early clock-to-output arcs of the APB outputs are 1.6 ps to 2.8 ps late, so your hold slack on ``apb_prdata`` can
come out up to 2.8 ps too large. The others are on the safe side: the hold arcs into the macro are 0.4 ps to 2.7 ps
larger, the late clock-to-output arcs are 0.6 ps to 5.7 ps late (setup), and the early ones of the DAC outputs are 0.4
ps to 2.7 ps early (hold). The views' insertion delays lie 0.6 ps to 1.4 ps (``clk``) and 1.9 ps to 2.9 ps (``pclk``)
after the netlist's. You can therefore time the DAC interface by the views, and keep 3 ps of margin on setup into the
macro and on hold from ``apb_prdata`` where you time by them.

Memory test
-----------

The macro tests its eleven memories by itself at the sample clock (*Wrangel-RTE specification*, Memory test). Run it
from the chip's test program after both resets, before the scenario is loaded and before the first
``stream_valid``:

1. Release ``presetn`` and ``rst_n``, with ``clk`` at 133 MHz and ``pclk`` running.
2. Write ``MBIST_CTRL`` with ``START`` (bit 31) and ``SELECT`` 0x7FF, which selects all eleven memories. The write
   ends with ``apb_pslverr`` if a test is running or no memory is selected.
3. Poll ``MBIST_STATUS`` until ``DONE`` (bit 1) is set. The test takes 17,939 clocks (134.9 us) from the clock in
   which the write is taken.
4. ``MBIST_STATUS.FAIL`` (bits 26:16) is zero if every memory passed. For each memory ``m`` whose bit is set, read
   ``MBIST_FAIL_AT`` (0x0300 + 0x10 * ``m``) for the first failing address, March element and background, and
   ``MBIST_BITS_LO`` and ``MBIST_BITS_HI`` (0x0304 and 0x0308 + 0x10 * ``m``) for the bits that differed at that
   read. Memories 0 to 7 are the sample banks ``u_bank0`` to ``u_bank7``, memories 8 to 10 the waypoint memory's
   slices ``u_waypoint0`` to ``u_waypoint2`` (bits 0 to 63, 64 to 127 and 128 to 191 of a waypoint).
5. Load the waypoints and carry on with the bring-up below. Start the stream no earlier than 40 clocks after
   ``DONE``.

A test overwrites every selected memory, so the waypoints must be loaded after it. A passing memory holds zero in
every word. The tiles' and the macro's other registers are kept. A test may also be started while the stream runs.
Every element's DAC output is then zero, with ``dac_strobe`` in its usual beats, from the start until eight frames
after ``DONE``, and the function needs the waypoints reloaded and ``rst_n`` before its outputs follow the model
again. Do not use scan during a test.

The memories take about 54 mW during a test instead of about 13 mW (an estimate from their Liberty tables), and the
tiles' lanes stop. The macro's power and static drop on a test run come from ``make power-mbist``. On the layout of
release 1.4 (development build r31, whose DEF equals release run r32's) it gave 178.6 mW, with the memories at 39.9 mW
and the tiles counted at their workload power, and a static drop of 0.15% (an estimate, run record *Runs r29 to r32:
the fill's timing, the power goal and release 1.4*).

Bring-up
--------

1. Release ``presetn`` and ``rst_n``, and start ``dac_frame`` on every fourth clock.
2. Write ``TX_X`` to ``DELAY_OFFSET`` and the element positions, then write 1 to ``COMMIT``.
3. Load the waypoints: ``WP_ADDR``, then ``WP_DATA0`` to ``WP_DATA5`` for each. Give the last waypoint of each list
   its ``last`` bit, unless the list is meant to wrap.
4. Start the stream and write 1 to ``CTRL.RUN``. The outputs follow two updates later.
5. Read ``FRAME_WAIT`` and set ``DELAY_OFFSET`` to the core's latency, 29 clocks plus ``FRAME_WAIT``, plus the
   cabling and converter delay (one clock is 2^14 in its units), then commit again. The wait stays the same as long
   as the stream and ``dac_frame`` keep their phase. The 29 clocks are the latency that the testbench measures at a
   wait of 0 (run ``test=workload``).

``STATUS`` at the macro and in each tile holds sticky flags for stream spacing errors, missed or early frames, and
clamped delays and taps. Read them after a run, and clear them by writing ones.

Open items
----------

Release 1.4 is release run r32 (commit ``500fcda``). ``make signoff`` gave ``SIGNOFF PASS rte_tile`` (29 checks) and
``SIGNOFF OPEN wrangel_rte`` (30 passed), and ``signoff run --release`` passed the tile and failed the macro, whose
workload power goal is open: 149.27 mW against at most 148.2 mW. The macro has setup slack +0.279 ns at the slow
corner and hold slack +0.111 ns at the fast one, the tile +0.495 ns and +0.117 ns. Every project check of r32
passed, the fill's timing among them. The run record *Runs r29 to r32: the fill's timing, the power goal and release
1.4* gives what limits the power figure. The text below is release 1.2's.

Release run r16 signed off both levels on their filled GDS, in ``make signoff`` and again with ``signoff run
--release``:

.. code-block:: text

   SIGNOFF PASS rte_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS wrangel_rte: 31 passed; not applicable: frozen, rebuilt, faults

The macro has setup slack +0.737 ns at the slow corner and hold slack +0.104 ns at the fast one, the tile +0.635 ns and
+0.114 ns. Runs r10 to r12 had failed on the slew of ``u_bank2.u_macro/A_DIN[20]`` at the fast corner (0.390 ns
against 0.38); since r13 the ECO's check pass buffers that pin (the run record *Release runs (r09 to r13)* gives the
history). The project's own checks of r16 passed, flat timing among them (worst setup +0.634 ns, worst hold
+0.104 ns), and so did the timing view check.

These are open, or were judged apart from the sign-off runs:

- The kit's density rules pass on every layer that the macro fills, as given under Fill. The kit's extra DRC rules,
  which hold the fill's own rules and which the macro's sign-off leaves out above 10,000 cells, passed on r16's
  filled macro GDS with the tile checked inside (see the run record *Release 1.2 (r16)*), and the stricter antenna
  deck of the sign-off command's notes gave no marker there.
- The tile's sign-off proves its netlist equal to the RTL except for 470 of 11,774 compare points, which rest on
  20,000 random cycles.
- The timing views, the hand-off SPEF and the hand-off SDC rest on OpenROAD's extraction of the final DEF, which uses
  the technology LEF's via resistances. In r12 the hand-off SPEF files equal sign-off's own parasitics in
  ``build/signoff/LEVEL/parasitics/`` but for their date line (553.502 pF of wire at the macro and 218.769 pF at the
  tile, nominal).
