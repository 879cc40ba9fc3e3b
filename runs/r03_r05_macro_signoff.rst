Macro routed and signed off (r03 to r05)
========================================

The macro was taken from detailed placement through its clock tree, routing, fill and the GDS merge with the four
tiles and eleven memories, and the sign-off command was run on it whole three times.

.. image:: pictures/r03_wrangel_rte_routed.png

r03: first whole run
--------------------

Setup and hold passed (+0.320 ns at the slow corner, +0.068 ns at the fast corner), DRC had no marker and LVS was
clean, but five checks failed:

.. code-block:: text

   FAIL gatesim     final/test=workload: tb: ERROR scan_out is not low (t=124.047 ns)
   FAIL structure   2 unread inputs not listed: apb_paddr[0], apb_paddr[1]
   FAIL crossings   u_pclk_reset_sync.stage2_n (pclk) to scan_out[10] (clk)
                    presetn to u_apb_slave.apb_pready: stage 1 of 2 must feed one flip-flop
   ERROR power, ir  the workload fails on the final netlist

- The bench checked that ``scan_out`` stays low, which holds only in the RTL: in the stitched netlist each scan
  output carries the end of its chain. The check was removed, and the scan outputs are judged by the project's own
  scan shift simulation. The power and IR errors followed from the same failing workload.
- ``apb_paddr[1:0]`` are unread because registers are words. They are listed with that reason.
- The last scan chain shifts on ``pclk``, but its output was timed from ``clk`` in ``func`` and ``capture``. It is now
  timed from ``pclk``.
- ``apb_pready`` is reset by the ``presetn`` port, so that it is low during reset and can refuse a transfer while the
  synchronized reset still holds the slave. It is released while its input equals its reset value, and it is listed
  as a crossing of its own with that reason.

r04: rebuilt from a clean build
-------------------------------

All checks passed but ``slack``: one endpoint missed setup at the slow corner in ``func`` and ``capture``.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.087622 ns, u_waypoint1.u_macro/A_DOUT[36] to u_waypoint1.read_data[36]
     5.326  u_waypoint1.u_macro/A_DOUT[36]   (read clock-to-output)
     0.790  rebuffer13611/Y (sg13g2_inv_2)   416 fF, 1.30 ns slew
     0.533  rebuffer13612/Y (sg13g2_inv_1)
     0.384  library setup time of the capture register, at that slew

The memory's 5.3 ns read leaves 1.8 ns, and a small inverter drove a long wire to the capture register. The rebuild
placed that register farther from the memory's pins than the first build did, so the miss is a placement effect.

r05: after the ECO
------------------

The ECO stage (``flow/eco_wrangel_rte.tcl``) reads the finished database and its parasitics, repairs setup with a
0.2 ns margin, reroutes only the touched nets and fills again. It resized two cells and rerouted four nets with no
router violation, and the flow's own slack went from -0.067 to +0.207 ns.

The whole run then ended ``SIGNOFF PASS wrangel_rte`` with 30 checks passed (``runs/r05_wrangel_rte_signoff.txt``):
setup +0.011 ns at the slow corner, hold +0.064 ns at the fast corner, DRC with no marker, LVS clean, IR drop 0.23%,
port-register skew 155 ps, clock-pin slew within limits, 214 mW on the workload, and the tile's own run passed on the
same GDS (``levels``).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Failed checks
   * - r03
     - +0.320
     - +0.068
     - gatesim, structure, crossings, power, ir
   * - r04
     - -0.088
     - +0.064
     - slack
   * - r05
     - +0.011
     - +0.064
     - none

The flat timing check across the macro and its four tiles (``runs/r05_flat_timing.txt``) gave setup +0.009 ns and hold
+0.069 ns, and the IR share check 0.48% on VDD and 0.39% on VSS for both levels together.

The slack that is left is small. A further ECO round with a larger margin, or a capture register placed by script at
each memory's read pins, would give more.
