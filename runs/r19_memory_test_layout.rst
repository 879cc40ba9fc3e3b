Run r19: the memory test laid out
=================================

Release 1.4 adds the memory test of the specification's Memory test: a controller ``u_mbist`` in the macro's logic
band and a compare stage ``u_test`` in each memory's wrapper, whose registers the flow fixes in the channel above
the memory. Run r19 is the development build of the macro and the tile with it. It is not a release run: it was
built in the working folder in steps, and its sign-off runs are listed below with what they left open.

Routing the test stages
-----------------------

The first builds of the memory test did not route. Global routing of the macro ended with 12,000 to 25,000 tracks of
overflow, against 508 in release 1.3, in every variant below. The congestion sat in the channels between the strips
(Metal3) and on TopMetal1 over the memories, which is the only layer that crosses a strip. Global routing's demand
rose from 452,000 to about 770,000 track-gcells. The cause was the stages' combinational logic: a stage took 334
cells at a bank and 628 at a waypoint memory (synthesis of the unit alone), 4,600 in all with 3,100 more buffers. The
enclosed channels could not hold it, so the placer spread it over the other channels and the band, and every cell
that left its channel added wires across a strip. A count of the placed nets gave 641 between the waypoint channel
and the channel above banks 0 to 3, where release 1.3 had 98, most of them the waypoint stages' bits and compare
gates.

.. list-table:: Global routing of the macro in the builds before r19 (``make top``, 8 threads)
   :header-rows: 1

   * - Build
     - Change
     - Final overflow (tracks)
     - Total congestion
   * - 1
     - Release 1.3's flow with the memory test, every stage's failing bits on a bus to the register file
     - 14,676
     - 18,499
   * - 2
     - The failing bits read through one 32-bit chain a strip
     - 13,319
     - 16,905
   * - 3
     - Each stage's choice of result word in a register beside its bits
     - 11,527
     - 17,490
   * - 4
     - No blockage over the upper rows of the channels
     - 12,638
     - 16,686
   * - 5
     - As 4, placement density 0.75 instead of 0.60
     - 19,092
     - 22,251
   * - 6
     - Channels of 60 um instead of 40 um, pins held where they were
     - 6,421
     - 11,930
   * - 7
     - As 6, with the channels' upper rows blocked again
     - 14,240
     - 20,529
   * - 8
     - As 7, each cloud of logic that only one stage's registers reach moved beside its memory after global
       placement
     - 17,548
     - 24,650
   * - r19
     - Release 1.3's floorplan (40 um channels) with the smaller stages
     - 3,254, closed by the detailed router
     - 3,589

Builds 4 to 8 changed only the flow and were not kept. Build 6 moved the memories and was set aside for that reason.
The fix that held was in the RTL (commit ``ee82166``). A compare falls two clocks after its read, where the test
drives a read or nothing, so each stage forms one word for both its writes and its compares, with two idle clocks
after each background for the last reads' compares. The failing bits take a clock gate of their own instead of a hold
multiplexer. A stage now takes 185 combinational cells at a bank and 387 at a waypoint memory, 2,641 in all. Global
routing then closed, and the detailed router finished with no violation.

The placement of the first r19 layout is drawn in ``runs/pictures/r19_wrangel_rte_placed.png``: the test
controller is the dense square at the middle of the logic band, and the stages' registers and logic fill the
channels above the three strips.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r18)
     - r19
   * - Synthesis of the whole design: cells, registers
     - 130,318, 18,925
     - 134,942, 20,143
   * - Macro's own netlist from synthesis: cells
     - 10,771
     - 15,599
   * - Macro's own cells at detailed placement, with scan and buffers: cells, area
     - 20,374, 357,239 um2
     - 24,274, 477,728 um2
   * - Starting utilization of the band (``make check-floorplan``)
     - 52.0%
     - 56.3% (52.0% on the RTL freeze's areas)

Clock tree
----------

Every memory's four clock pins (two for a waypoint memory) hang on one leaf. At the slow corner the clock pins of one
memory arrive at most 0.6 ps apart, and the memories' mean arrival is 13 ps before the registers' (``cts`` log). The
macro's tree has 867 buffers and 46 gates (711 and 11 in release 1.3). The registers' mean arrival at the slow corner
is 2.393 ns, with a skew of 0.425 ns (0.643 ns with the derates), against 0.255 and 0.471 ns in release 1.3, because
the stages' gates and registers sit in all three channels (``check_clock_tree``, slow corner, func mode).

Sign-off of the first r19 layout
--------------------------------

The sign-off runs of the first r19 layout (commit ``ee82166``, started before the bench followed the new schedule)
gave, from their logs:

.. code-block:: text

   rte_tile: SIGNOFF FAIL (28 passed; failed: record)
     setup_slack_ns=0.41212 hold_slack_ns=0.1273 power_mw=26.284
   wrangel_rte (stopped during drc and lvs):
     FAIL  bench        the memory test's runs expected DONE at 17,927
     FAIL  gatesim      the same two runs
     FAIL  electrical   12 of 28: 4 pins over their slew limit at the slow corner (worst remap18010/A 3.04 ns,
                        at most 2.507), 2 over their load limit (rebuffer5555/X 361.4 fF, at most 300), and
                        u_bank1.u_macro/B_REN at 0.5857 ns of slew at the typical corner (at most 0.476)
     FAIL  routing      1 Metal5 spacing marker on net3822 at (883.855, 382.305) um
     PASS  slack, corners, clocks, constrained, sdc, power, ir (0.09% on VDD, 0.10% on VSS), equiv, crossings

The tile's only failure is the record of release 1.3's figures, which a release run records again. The macro's
electrical misses were left by the ECO's check pass, whose own repair is not checked again. The ECO's first round had
left setup at -1.127 ns, and the check pass brought it to +0.069 ns while mending 14 limit violations.

Two attempts to close the macro's ECO did not converge, and neither is kept:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result after the ECO
   * - The check pass repeated in up to three fresh sessions (commit ``cea78e8``, reverted in ``1db9039``)
     - The second pass mended 7 limit violations and left setup at +0.001 ns, the third mended one and left it at
       -0.136 ns
   * - The ECO's setup margin raised from 0.1 to 0.35 ns (a separate build, in which every stage was rebuilt and
       placement came out the same)
     - -0.377 ns after the check pass, with 4 limit violations mended

Each pass's repair and rerouting moves the slack further than the limits that it mends, so the ECO needs another
approach, for example repairing limits and setup together on sign-off's parasitics before the final route, or a
layout with more setup in hand. The worst setup path of the first r19 layout runs from ``u_sequencer.phase[1]`` to
``u_waypoint2.u_macro/A_ADDR[4]`` through size-1 cells on long wires (0.935 ns on one ``sg13g2_inv_1``, 1.367 ns on
one ``sg13g2_a21o_1``), and the registers' skew grew from 0.255 to 0.425 ns.

Power
-----

The sign-off power table of the first r19 layout (typical corner, workload) gives the macro's own cells 31.36 mW
against 28.51 mW in release 1.3 and the memories 13.09 mW (an estimate from their Liberty model), with each tile at
26.28 mW as in release 1.3. The macro's total is therefore about 149.6 mW, over its goal of 148.2 mW.

.. list-table:: The macro's own power by kind of cell, sign-off table of r19 against r18 (mW)
   :header-rows: 1

   * - Cells
     - r18
     - r19
   * - Functional flip-flops
     - 16.751
     - 17.450
   * - The memory test's flip-flops
     - 0
     - 0.458
   * - Clock tree buffers
     - 5.560
     - 6.317
   * - Other buffers and inverters
     - 5.537
     - 6.132
   * - Other logic
     - 0.606
     - 0.880
   * - Clock gates
     - 0.056
     - 0.125

The test's registers are clocked only during a test, but their data inputs and the compare logic follow each
functional read of the memories, and the clock tree reaches 35 more gates in the three channels. The goal is not met
on this layout.

Build after r19
---------------

Commit ``313e413`` holds each stage's compare input at zero outside its compare clocks, so that the idle test does not
switch with the function's reads, which the power table above shows it doing. Its build (started with ``make
signoff`` at commit ``313e413`` in the same build folder) placed and routed the macro again. Global routing ended with
6,336 of total congestion against r19's 3,589, and setup after its repair at -6.319 ns against r19's -3.905 ns. The
worst path ran from ``u_bank0.u_test.high_kept`` along the chain of failing bits to ``u_regs.response_rdata[0]``,
through an ``sg13g2_a22oi_1`` of 5.384 ns on a long wire. The detailed router ended after about an hour with 40
violations, and the finishing stage stopped, since the extraction found 39 shorts and kept no parasitics
(``RCX-0577``). This build gives no timing or power figure, and whether the compare gating meets the power goal is not
known. The same floorplan routed clean in r19, so the stages' channels and the chain of failing bits leave the macro
close to its routing limit: a small change in the netlist decides whether it routes.

Power and static drop of the test run
-------------------------------------

``make power-mbist`` ran its two checks (``signoff run signoff/wrangel_rte_mbist.toml --only power,ir``) on the
layout that build folder held at the stop: r19's macro after the three ECO check passes of commit ``cea78e8``
(setup -0.136 ns), with the activity of the bench's ``test=mbist_power`` run simulated on the RTL of commit
``f16bb43``. That RTL holds the compare input at zero, and the layout's netlist predates it, so the figures below are
estimates. The workload was run the same way on the same layout for comparison.

.. code-block:: text

   wrangel_rte-mbist: PASS power, PASS ir   power_mw=176.91   drop 0.15% (VDD), 0.14% (VSS)
   wrangel_rte:       PASS power, PASS ir   power_mw=149.59   drop 0.15% (VDD), 0.14% (VSS)

.. list-table:: The macro's power by part (sign-off table, typical corner, mW)
   :header-rows: 1

   * - Part
     - Workload
     - Memory test run
   * - The macro's own cells
     - 31.37
     - 31.90
   * - The eleven memories (an estimate from their Liberty model)
     - 13.09
     - 39.87
   * - Four tiles, each at its own workload figure
     - 105.14
     - 105.14

The memories take 39.9 mW during the test, below the specification's estimate of about 54 mW, and the static drop
stays at 0.15%, within the macro's 1% share. The tiles are counted at their workload power although the test stops
every lane, so the test run's total is an upper bound.
