Runs
====

Each row is one run of the flow from a clean build folder. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and the specification's uncertainty, before the clock tree with ideal clocks. Overflow and DRC counts are
given once a run reaches global and detailed routing.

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

Records of the runs that decided something:

- ``r00_r01_trial_placement.rst``: first placement of both levels, and the split of the window base minimum.
- ``r02_rte_tile_signoff.rst``: the tile routed to GDS and signed off.
