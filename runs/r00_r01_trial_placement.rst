Trial placement of both levels (r00, r01)
=========================================

Both levels were synthesized from the full RTL, floorplanned from their synthesized areas and placed to detailed
placement with scan flops, clock gates and the tile's bit-sliced lane registers in place. Timing was read at the
slow corner with ideal clocks, 5% derates and the specification's uncertainty. The clock tree, routing and
sign-off were not run.

.. image:: pictures/r01_wrangel_rte_placed.png

.. image:: pictures/r01_rte_tile_placed.png

r00
---

The tile met setup with 0.371 ns to spare. The macro missed by 0.782 ns, and the worst paths all ended in the
window unit's collection of the tiles' minimum delays:

.. code-block:: text

   Startpoint: u_window.report_base1[...]   (rising edge-triggered flip-flop clocked by clk)
   Endpoint:   u_window.collect_min1[...]
   slack (VIOLATED) -0.782

The four reports were compared in one chain of four compare-and-select steps and then merged with the running
minimum, all in one clock, and the reports come from tiles up to 2.8 mm apart. The reports reach the macro at
least 16 clocks before the boundary that uses them, so the minimum was split over two clocks: pairs of tiles first,
then the pairs and the running minimum.

r01
---

.. list-table::
   :header-rows: 1

   * - Level
     - WNS r00 (ns)
     - WNS r01 (ns)
     - TNS r01 (ns)
     - Hold r01 (ns)
   * - ``rte_tile``
     - +0.371
     - +0.362
     - 0.000
     - +0.199
   * - ``wrangel_rte``
     - -0.782
     - -0.222
     - -0.222
     - -0.580

The macro's worst path is now the recovery check of the ``clk`` reset from its synchronizer to the sequencer's
registers, 2.8 mm of buffered net with an ideal clock. It is within the 0.38 ns (5% of the period) allowed before
the clock tree. The hold misses are into the waypoint memories with ideal clocks, and are left for the clock tree
and hold repair. Neither level has been routed, so overflow, DRC and extracted timing are not known yet.
