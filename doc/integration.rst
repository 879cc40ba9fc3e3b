Integration notes
=================

This page is for you if you place Wrangel-RTE in the tester ASIC and bring it up. The function, ports and registers
are in *Wrangel-RTE specification* and *Wrangel-RTE interface*.

Macro
-----

The macro is 3150.24 x 1969.38 um (the outline of *Wrangel-RTE specification*, section Floorplan). It uses Metal1 to
TopMetal1, and TopMetal2 is free for the chip's own grid and wiring over it. Its supply grid ends on TopMetal1 straps,
which you join from TopMetal2. The static drop share of the macro is 1% of the supply, and the tiles inside take 2%,
so that the chip's grid must keep its own drop to the macro's straps within the rest of its budget.

The stream, sweep trigger, APB, clocks, resets and scan ports are on the west edge. The DAC ports are on the east edge,
and the DAC serializer is expected beside the converters, across the die. Every input budget assumes a driver no
weaker than ``sg13g2_buf_2``, and every output budget a load of 20 fF.

Clocks and resets
-----------------

``clk`` (133 MHz) and ``pclk`` (50 MHz) are asynchronous to each other. The DAC port registers hang on their own
branch of the macro's clock tree, balanced to the mean clock arrival at the macro's registers, and the DAC budgets
(4.9 ns in and out) count from that arrival. Hold each reset low for at least 80 ns. The resets may be released in
either order.

Views
-----

``make`` builds the hand-off views of the macro and of the tile into ``build/``: GDS, LEF, the netlist, SPEF,
Liberty for the slow and fast corners, and the SDC of each mode (``constraints/wrangel_rte_func.sdc``,
``_shift.sdc``, ``_capture.sdc``). The flow reaches detailed placement today, so only the placed databases and the
tile's placed views exist yet.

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
