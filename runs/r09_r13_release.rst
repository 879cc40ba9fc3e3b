Release runs (r09 to r13)
=========================

Each release run is ``make signoff`` from a fresh clone with an empty build folder, at 8 threads, followed by
``signoff run --release`` on both levels with output folders of their own. The clone stands beside the locked limits,
so the sign-off command's ``lock`` check ran in these runs. A run that missed was stopped, its cause mended, and the
next run started from a new clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Tile
     - Macro
     - Own checks
     - Cause and fix
   * - r09
     - ``cbf5a6b``
     - PASS
     - PASS
     - ``check-floorplan`` and ``check-views`` failed
     - Releasing every fixed instance at the macro's detailed placement released the tiles too, and repair then
       buffered their chain outputs a stage early. The views were up to 92 ps slower than the levels on sign-off's
       parasitics, because the layout tool's extraction reads 1.6% more wire capacitance than sign-off's. Only the
       capture registers are released now, and the views and hand-off SPEF come from OpenROAD's extraction of the
       final DEF, which equals sign-off's (554.143 pF on the macro).
   * - r10
     - ``03528e5``
     - PASS
     - FAIL (``electrical``)
     - not run
     - ``u_bank2.u_macro/A_DIN[20]`` at 0.391 ns of slew at the fast corner (limit 0.38) after the ECO's hold
       repair. The ECO now repairs limits again after hold, with a 20% slew margin.
   * - r11
     - ``5b502a7``
     - PASS
     - FAIL (``electrical``)
     - not run
     - The same pin at 0.390 ns. The ECO's own session, which had repaired and routed, did not report it, while a
       fresh session on the same database and parasitics does. The ECO stage now checks its result in a session of
       its own and repairs there where a slew or load limit is broken. A scratch build also showed that the
       macro's stages did not list the tile's views among their inputs; every macro stage now does.
   * - r12
     - ``6b27b27``
     - PASS
     - FAIL (``electrical``)
     - not run
     - The same pin at 0.390 ns. The check pass saw it but repair left it, since the memory is dont-touch after its
       clock pins are hung on the tree. The check pass now puts a buffer in the channel above such a pin, with the
       memory's dont-touch lifted for that edit (``e9564f3``).
   * - r13
     - ``e9564f3``
     - PASS
     - PASS
     - all passed
     - Release 1.0
The r09 to r12 macro runs passed every other check, DRC and LVS among them; in r10 to r12 ``make signoff`` stopped at
the macro's failure, before the project's own checks.

Release run r13
---------------

Commit ``e9564f3`` was cloned beside the locked limits with an empty build folder. ``make signoff`` started at 07:59
and its two sign-off runs ended at 08:52; the ``--release`` runs went beside it, each in a folder of its own. The
machine also ran the extra-rules DRC and the strict antenna deck at the same time, so the times are long.

.. code-block:: text

   make signoff        SIGNOFF PASS rte_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   make signoff        SIGNOFF PASS wrangel_rte: 31 passed; not applicable: frozen, rebuilt, faults
   signoff --release   SIGNOFF PASS rte_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   signoff --release   SIGNOFF PASS wrangel_rte: 31 passed; not applicable: frozen, rebuilt, faults

The summary lines of both release runs are in ``r13_rte_tile_release.txt`` and ``r13_wrangel_rte_release.txt``, and
the flat timing table in ``r13_flat_timing.txt``. The ECO's check pass found the one slew violation and buffered it:

.. code-block:: text

   eco: check pass found 1 limit violations and hold 0.139 ns, repairing
   eco: 1 memory inputs buffered at their pins

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Macro
   * - Setup slack, slow corner (ns)
     - +0.635
     - +0.636
   * - Hold slack, fast corner (ns)
     - +0.114
     - +0.104
   * - Static IR drop
     - 0.25%
     - 0.23%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Power on the workload (mW, memories by their Liberty model: estimate)
     - 41.0
     - 215.3 with the tiles

The project's own checks in the same ``make signoff`` passed: floorplan and scan targets at both levels, scan shift
through every chain, four-state reset, bit slices, clock tree at every corner and mode, layers, flat timing (worst
setup +0.634 ns, worst hold +0.104 ns), IR share (0.48% on VDD together), the timing views (within 10 ps of the
levels on sign-off's parasitics), the read-back of every hand-off constraint file, and the strict antenna deck with no
marker (35 minutes). The same deck, run on its own on the same GDS from a second build of ``e9564f3`` (SHA-256
``69ed08f9...``, equal to r13's), also gave no marker.

The kit's DRC with its extra rules (``signoff/wrangel_rte_drc.toml``, which a release of over 10,000 cells leaves out)
ran on that same GDS in 8,339 s and passed with no marker (``r13_wrangel_rte_drc_extra.txt``). Density rules were not
run.

