Runs r20 to r28: the wires that cross the upper memory strip
==============================================================

The first layout with the memory test (run r19, ``runs/r19_memory_test_layout.rst``) routed, but its ECO did not
converge, and the next build (r20, commit ``313e413``) did not route. This record follows the builds after it, each
made from a fresh clone with an empty build folder at 8 threads unless it says otherwise, and the causes that their
reports showed. Every figure comes from the build's own logs and reports, read in its build folder.

What the reports showed
-----------------------

Run r20 (commit ``313e413``, the build after r19). Its first detailed route closed with no violation. The repair of
slew and load on the extracted wires that followed, with global routing's margins (25% and 20%), sized 327 cells and
added 225 buffers, incremental global routing rerouted 873 nets, and the second detailed route ended with 40
violations, 38 of them TopMetal1 spacing over bank 5. Global routing had read -6.319 ns after its repair, which had
aimed at +0.396 ns: the repaired nets are timed on placement estimates, and their routes ran round the strips.

Run r21 (commit ``35701d1``). The waypoint memories' chain of failing bits was led on into bank 3, so that one word
of the lower strips crossed the upper one. Synthesis and the layout's repair rebuilt the chains' OR into trees whose
gates sat in the channel between the strips and in the logic band: total congestion rose to 10,805 (TopMetal1 6,927)
and setup to -9.285 ns, through an ``sg13g2_nor3_1`` of 8.219 ns. The run was stopped during detailed routing and the
commit reverted (``f8aa69a``).

Run r22 (commit ``757184c``, r20's RTL with one more setup repair round at global route). Global routing repeated
r20's figures exactly (6,336, -6.319 ns), and the extra round gained little (-5.753 ns). The worst path ran through
two gates that the repair had rebuilt (``remap20758``, an ``sg13g2_a22oi_1`` of 5.328 ns, and ``remap20759``). The
run was stopped during detailed routing to count the crossings.

The crossings of the upper strip were counted on a trial layout made at 4 threads in a separate folder (r22's RTL
with the chains' links kept and the repair keeping the logic's form; not committed as such). Of its nets, 936 ran
across the whole height of the upper strip, against some 700 TopMetal1 tracks over it: 578 on TopMetal1, and 224 on
Metal4, 125 on Metal2 and 9 on other layers round the strips' ends and through the gaps between the banks. Traced
back through buffers and inverters to the cell that drives them, the largest groups were the waypoint memories'
write data from ``u_regs.staging`` (192 nets, 64 bits for each of the three memories), 164 nets from logic cells,
the stream data to the banks (96), the bank addresses (32) and the test's broadcast address (32). Repair had buffered
each such net near its driver in the band, so that a net with loads in three memories below crossed the strip three
times.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause it removes
   * - ``b45bf77``
     - Each link of the chains of failing bits kept through synthesis
     - Chains rebuilt as trees, each stage's word crossing the upper strip
   * - ``27f68a8``
     - Before repair, one buffer in each lower channel drives a band net's loads there (``flow/detail_place.tcl``);
       the macro's setup repair keeps the logic's form (``-skip_pin_swap``)
     - A net crossing once for each memory below; rebuilt cones
   * - ``757184c``, ``b46d655``, ``58f2fb3``
     - One more setup repair round at global route; after the first detailed route only true limits are repaired;
       the router is called again from the left wires, up to three calls, in the detailed route and the ECO
       (``flow/route_on.tcl``)
     - The 225 buffers of r20's post-route repair; a first call that stops with violations
   * - ``ffd63dd``
     - The register file takes the chains' word into ``chain_word`` a clock before the answer
     - The answer's choice of word on the chains' path
   * - ``a9dfcb0``
     - ECO: a weak driver with no larger size gets a buffer at its output, only new and resized cells are
       legalized, and the macro's hold margin is 0.05 ns
     - 588 delay cells on met hold paths, 1,903 rerouted nets
   * - ``ee1a9e3``, ``391bf89``
     - A stage keeps the register file's choice only where it has failed; the lower strips' chains are ORed into a
       kept word below the upper strip
     - ``fail``'s net and the OR of the three chains' ends placed between the strips
   * - ``cbcc2b0``, ``6e1945b``
     - A stage's result gate opens in every compare clock; the ECO strengthens weak drivers on the paths into clock
       gates too
     - The compare's depth before the result gate, whose clock comes some 0.6 ns before the registers'

Results
-------

.. list-table:: Macro, by build (slow corner; congestion is global routing's total)
   :header-rows: 1

   * - Run
     - Commit
     - Congestion
     - Setup at global route (ns)
     - Detailed route
     - Setup after routing (ns)
     - ECO
   * - r20
     - ``313e413``
     - 6,336
     - -6.319
     - 0, then 40 violations after the repair
     - none
     - not reached
   * - r21
     - ``35701d1``
     - 10,805
     - -9.285
     - stopped
     - none
     - not reached
   * - r22
     - ``757184c``
     - 6,336
     - -5.753
     - stopped
     - none
     - not reached
   * - r23
     - ``58f2fb3``
     - 4,162
     - -0.578
     - 0; after the repair 87, 63, then 0 violations in three calls
     - -1.232
     - 249 cells sized, 114 buffers and 588 delay cells added, 1,903 nets rerouted; the route ended with 859
       violations after three calls
   * - r24
     - ``a9dfcb0``
     - 3,655
     - -0.501
     - 0 in each route
     - -1.258
     - -0.217 after the first round, +0.003 after the check pass, -0.192 after the last pass
   * - r25
     - ``ee1a9e3``
     - 2,926
     - -1.715
     - stopped
     - none
     - not reached
   * - r26
     - ``92a735e``
     - 5,098
     - -0.317
     - 0 in each route
     - -0.461
     - -0.829 after the first round, -0.152 after the check pass, -0.164 after the last pass
   * - r27
     - ``6e1945b``
     - 2,078
     - +0.336
     - 0 in each route
     - -1.424 (hold -0.038)
     - -0.098 after the first round, +0.070 after the second; the check pass found no limit to repair
   * - r28
     - ``0f74b6b``
     - 2,396
     - -0.135
     - 0 in each route
     - -1.011
     - +0.069 after the first round, +0.110 after the second and the check pass; the last pass found no limit

Sign-off of r26 and r27
-----------------------

Both levels of r26 and r27 were run through the sign-off command with ``--record`` in their own clones (the figures
written to the clone's copy of ``runs/signoff.csv``). The tile is the same in both builds and passed: ``SIGNOFF PASS
rte_tile`` (28 passed), setup +0.495 ns, hold +0.117 ns, 26.439 mW on the workload. The macro's run of r26 was stopped
before its end, when r27 was ready; the checks that had ended had passed but for the project's flat timing, which
read r26's -0.069 ns. The macro's run of r27 failed one check, electrical: five APB inputs (``apb_paddr[5]``,
``apb_paddr[7]``, ``apb_penable``, ``apb_pwdata[10]`` and ``apb_pwdata[31]``) met logic with no buffer, because setup
repair after the clock tree had removed 2,745 buffers, the port buffers among them. Commit ``0f74b6b`` holds the port
buffers, and run r28 was built with it.

Sign-off of r28
---------------

Run r28 was built from a fresh clone of commit ``0f74b6b`` with an empty build folder (``make top``, 8 threads, about
20 minutes to the filled GDS), and both levels were run through the sign-off command with ``--record`` at the same
time, in that clone. Short excerpts are in ``runs/r28_rte_tile_signoff.txt`` and ``runs/r28_wrangel_rte_signoff.txt``;
``runs/pictures/r28_wrangel_rte_placed.png`` is its placement and ``runs/pictures/r28_wrangel_rte_final.png`` its
GDS.

- Tile: ``SIGNOFF PASS rte_tile``, 28 checks passed. Setup +0.495 ns (slow), hold +0.117 ns (fast), 26.439 mW on the
  workload (goal 26.6 mW), static drop 0.24%. The tile is the same as r26's and r27's.
- Macro: 28 checks passed, among them slack (setup +0.217 ns at the slow corner, hold +0.111 ns at the fast),
  electrical, routing (0 violations, 0 shorts), antenna, DRC, clocks (skew of the DAC port registers 87 ps), power
  and IR, coverage (99.9% of lines, 99.6% of branches), mutants (93.3%, 85% of control) and the LVS of the macro's
  own top (105,592 instances, 29,423 nets). Two checks failed because the tile's run had not ended when they looked
  for it: ``levels`` (no run of the tile had judged its GDS) and the LVS of the tile inside the macro. The macro's own
  power in that run, 43.69 mW with the memories (13.09 mW, an estimate from their Liberty model), left the tiles out
  for the same reason.
- A second run of the macro (``--only power,goals,levels,lvs --record``), after the tile's, counted each tile with its
  own run's 26.44 mW. Its LVS (12 of 12, the tile inside now judged by the tile's run) and its ``levels`` check
  passed, and its goals check failed on power: 149.45 mW against at most 148.2 mW (the goals whose figures a partial
  run does not measure are listed there as errors). The power goal is the only check of the macro that r28 fails.

The project's own checks ran on r28 in its clone (``make -k`` of the list that ``make signoff`` runs): floorplan, scan
shift (every chain of both levels shifts), four-state reset, bit slices, clock tree, layers and flat timing (every
corner and mode) passed, and the strict antenna deck found 0 markers on the filled macro (1,981 s). The fill's timing
failed at the macro: with the fill taken as grounded metal, setup at the slow corner goes from +0.217 to -0.171 ns
(-0.388 ns), on the chains into ``chain_word`` and on waypoint memory 0's bits gate; hold is met. ``make power-mbist``
gave 177.27 mW on the memory test run (the tiles at their workload figure, the memories 39.9 mW from their Liberty
model: an estimate) and a static drop of 0.147%, within the macro's 1%.

After these, ``make handoff`` (with the hand-off constraints' read-back, which passed in every mode), the timing
views' check (``make check-views``, passed at every corner at both levels) and the static drop shares (``make
check-ir-share``, passed) were run in the same clone. The share check read the macro's first sign-off report, whose
drop (0.109%) left the tiles' current out; with the tiles counted the macro's drop is 0.147% (``--only power,ir``),
and the tile's 0.244% and the macro's together stay far under the 3% limit.
