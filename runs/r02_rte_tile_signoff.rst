Tile routed and signed off (r02)
================================

The tile was taken from detailed placement (r01) through port buffers, the clock tree, global and detailed routing,
fill, extraction and the GDS merge, and the sign-off command was run on it whole. Commit ``daeed80`` holds the flow
that made it, and ``runs/r02_rte_tile_signoff.txt`` the report's summary lines.

.. image:: pictures/r02_rte_tile_routed.png

The first whole run failed three checks:

- ``electrical``: 138 ports met logic with no buffer. The clock tree stage now buffers every port first
  (``buffer_ports``), 370 buffers in all.
- ``structure``: nine inputs are unread by design (``cfg_addr[1:0]``, ``scn_data[31:26]`` and ``scan_mode``). They
  are listed under ``[[allow]]`` with their reasons.
- ``record``: no row of the tile existed in ``runs/signoff.csv``. The final run wrote it with ``--record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router violations
   * - Clock tree
     - +0.479
     - +0.060
     -
     -
   * - Global route, before repair
     - -0.007
     - +0.049
     - 504 tracks
     -
   * - Global route, after repair
     - +0.548
     - +0.060
     - 0
     -
   * - Detailed route
     -
     -
     -
     - 239, then 0 after four passes
   * - Sign-off (extracted, every mode and corner)
     - +0.635
     - +0.056
     -
     - 0

The final run ended ``SIGNOFF PASS rte_tile`` with 27 checks passed: DRC with no marker, LVS clean over 70,437
instances, IR drop 0.25% against the tile's share of 2%, clock-pin slew 54 ps, port-register skew 57 ps, and
40.8 mW on the workload. The tree has about 1,000 buffers and 1.8 ns of insertion delay, which the macro's tree must
balance, and could be trimmed. Hold has 56 ps at the fast corner with a repair margin of 60 ps.
