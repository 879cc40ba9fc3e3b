Release runs (r09 to r12)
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
     - R12_TILE
     - R12_MACRO
     - R12_OWN
     - R12_NOTE

The r09 to r11 macro runs passed every other check, DRC and LVS among them; in r10 and r11 ``make signoff`` stopped at
the macro's failure, before the project's own checks.

R12_BODY
