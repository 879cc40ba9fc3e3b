Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each row
below is a fault that was shown with a failing case, the fix that the specification now carries, and the test or run
that covers it. Rows P1 to P9 come from the review of the plan, rows S1 to S5 from a second reading of the plan, and
rows C1 onwards from the review of the specification's changes to the plan, rows F1 to F6 from the review of the
fill plan of release 1.1, rows G1 onwards from the review of the clock gating plan of release 1.3, rows T1 onwards
from the review of the memory test plan of release 1.4, and rows R1 onwards from the review of release 1.5's clock
gating changes.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Two tiles' nearest elements need integer delays 12 and 11. The top picks base 10 from all four reports, but a
       tile that counts its taps from its own minimum takes every tap one sample late.
     - High
     - The window carries its scatterer's base on ``win_base``. Tiles count tap offsets from it.
     - Bench run ``test=geometry``: element positions whose tile minima differ by one sample, bit-exact against the
       model.
   * - P2
     - Sample ``n`` is written at one edge, and slot (0, 0) reads its bank and row in the same clock. The planned
       latency is one clock short.
     - Medium
     - Slot reads start the clock after the write, with addresses from the output index. The oldest row is never read.
       Worst case 32 of 34 clocks.
     - ``FIGURE latency_cycles`` of ``test=workload`` at the shortest delay over every ``dac_frame`` phase; assertion in
       ``rte_sram_2p_256x32`` that port B never reads the row that port A writes in the same clock.
   * - P3
     - After ``rst_n`` an element with delay 300 takes taps from rows never written since power-up, or written before
       the reset, for about 300 outputs.
     - Medium
     - A count of samples written since reset. Samples with an index below 0 read as zero in the RTL and in the model.
     - Bench runs ``test=restart`` from power-up and after a mid-traffic ``rst_n`` with a long delay, bit-exact from
       the first output.
   * - P4
     - ``sweep_trigger`` restarts a closing scenario at its far end. The update across the restart interpolates the
       delay over 31 samples, clamps taps and ramps the phase between unrelated values.
     - High
     - A restart flag on ``scn_``. The first update after a restart uses the new path at both ends, with the base from
       the new end. Outputs are zero until a step has been computed after reset.
     - Bench run ``test=restart`` with ``sweep_trigger`` mid-update and the first updates after reset, with
       ``TAP_CLAMP`` clear.
   * - P5
     - Software rewrites the next waypoint while the one before it dwells, and the sequencer loads it half written.
       Element positions written as x, y, z have the same hazard.
     - Medium
     - A 192-bit staging register committed to all three macros in one clock. Element and transmit positions and the
       constants are double-buffered and take effect with the next step.
     - Bench run ``test=scenario``: rewrite across the load boundary and move an element while running.
   * - P6
     - A scatterer 3 m from the transmitter and element has an integer delay of 0, and the base wraps to 2,047.
     - High
     - Each delay is clamped to 1 to 2,040 samples before the minimum is taken. A clamp sets ``DELAY_CLAMP``.
     - Bench run ``test=geometry`` with a scatterer inside the shortest range and one beyond the longest, flag read
       over APB.
   * - P7
     - ``presetn`` rises just before a ``pclk`` edge, and the master's setup phase meets the still asserted
       synchronized reset. The slave misses the transfer or hangs the bus.
     - Medium
     - A transfer whose setup phase meets either synchronized reset ends at once with ``apb_pready`` and
       ``apb_pslverr`` high.
     - Bench run ``test=resets``: an access in the first cycle after each reset, and each reset alone in mid-transfer.
   * - P8
     - The DAC budget leaves 7.518 - 4.9 - 0.226 = 2.392 ns inside the block, not 2.6 ns. Registers clocked like
       the farthest tile miss every bit.
     - High
     - The DAC port registers hang on their own branch of the clock tree, balanced to the mean arrival.
     - Placed and routed timing of ``dac_*`` at the slow corner in every mode, and the project's skew report at the
       port registers.
   * - P9
     - For roots above 2^26 a 28-bit remainder drops its top bit and returns ``s - 1``.
     - Medium
     - A 27-bit root and a 29-bit remainder, one result bit a clock, 27 clocks a path.
     - Unit bench ``rte_isqrt_tb`` at the range limits; the path schedule is asserted to finish within an update at
       ``ELEMENTS`` 2, the only size that elaborates (row C8).

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A scatterer at 50 m should echo after 333.6 ns, but the pipeline adds up to 32 clocks (240 ns), so the radar
       reads 86 m. A model written from the plan has the same error.
     - High
     - ``DELAY_OFFSET`` is subtracted from every scaled delay before the clamp. The phase stays on the full path.
     - Every bench run uses a nonzero ``DELAY_OFFSET`` and is compared bit-exact with the model, and
       ``test=workload`` measures the latency that the offset cancels (29 clocks plus ``FRAME_WAIT``).
   * - S2
     - ``rst_n`` alone is asserted while an APB access waits for the ``clk`` side. The slave returns to idle while
       the master waits for ``apb_pready``, so the bus hangs.
     - Medium
     - A ``clk`` reset seen while an access waits ends it with ``apb_pready`` and ``apb_pslverr`` high.
     - Bench run ``test=resets``, ``rst_n`` in each cycle of a transfer.
   * - S3
     - ``presetn`` alone clears the handshake's address and data while the ``clk`` side still acts on the request, so
       a wrong value can reach a wrong register.
     - Medium
     - Address, data, direction and read data are held in registers without reset. Each reset's minimum length
       covers the other side's synchronizer. Each domain reads the other's reset copy from one register of its own
       clock, since the copy asserts out of step with that clock and reached several registers in one edge.
     - Bench run ``test=resets``, ``presetn`` in each cycle of a transfer, registers read back, and ``make
       check-reset-crossings``, which fails on any other register that reads the other domain's reset.
   * - S4
     - Three waypoints are loaded and the sequencer plays waypoint 3 with old contents. After reset the first update
       starts before anything is loaded.
     - Medium
     - A ``last`` bit holds a waypoint after its dwell, the index wraps from 127 to 0 without it, and ``CTRL.RUN``
       keeps every gain at zero until software sets it.
     - Bench run ``test=scenario`` with a short list ending in ``last``, and outputs zero before ``RUN``.
   * - S5
     - All elements are muted, every lane clock stops, and a strobe that follows new samples stays low, so the
       serializer keeps sending the last sample.
     - Medium
     - Muted elements are sent as zero with ``dac_strobe`` high, and the DAC unit makes its beats without the lanes.
     - Bench run ``test=mutes``: all muted, strobe high and data zero; release and the refill of eight frames.

Review of the specification's changes
-------------------------------------

The specification settles number formats, the step timeline, the DAC framing and the reset rules that the plan left
open. These changes were reviewed in the same way, and the findings below were fixed in the specification. Row C8 was
found after the RTL freeze and is fixed in the RTL as well.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Frames start after the stream, two sets queue up, and with one set and one frame every four clocks the backlog
       never drains. Every output is four clocks late for the rest of the run.
     - High
     - A frame carries the newest complete set; an older unsent set is dropped with ``FRAME_MISS``.
     - Bench run ``test=frames``: frames started late and paused, latency and ``FRAME_MISS`` checked.
   * - C2
     - The wait of a set for its frame is 0 to 3 clocks, set by the phase of ``dac_frame`` against the stream, and adds
       up to 22.6 ns to the emulated delay that ``DELAY_OFFSET`` cannot know.
     - Medium
     - ``FRAME_WAIT`` reads the wait, and the specification tells you to include it in ``DELAY_OFFSET``.
     - Bench run ``test=frames``: ``FRAME_WAIT`` read at each of the four phases.
   * - C3
     - ``CTRL.RUN`` is written 0 and then 1 within one update. A sequencer that looks at ``RUN`` only at boundaries
       never restarts, and a scenario held at its last waypoint stays held.
     - Medium
     - A restart becomes pending on every clock on which ``RUN`` is 0.
     - Bench run ``test=scenario``: ``RUN`` toggled within an update.
   * - C4
     - Delays of 10.0 and 14.9998 samples: a base from truncated delays is 9, the second element rounds to ``d`` = 15
       and its tap offset 5 is clamped.
     - Low
     - The base uses the rounded integer delay ``(D + 32) >> 16`` of each end.
     - Bench run ``test=geometry`` with an end just below an integer.
   * - C5
     - The held error flag has no reset, so ``apb_pslverr`` is unknown after ``presetn`` in a four-state simulation.
     - Low
     - ``apb_prdata`` and ``apb_pslverr`` are zero while ``apb_pready`` is low.
     - The four-state reset simulation.
   * - C6
     - An element's x, y and z are written 20 clocks apart while running, and a step between them uses a half-written
       position.
     - Low
     - Shadow registers take effect only after a write to ``COMMIT``, with the next step.
     - Bench run ``test=scenario``: element moved while running, with the commit.
   * - C7
     - ``dac_frame`` high at edges 0 and 2 puts two frames' beats on the same edges.
     - Low
     - A ``dac_frame`` during beats 1 to 3 of a frame is ignored and sets ``FRAME_EARLY``.
     - Bench run ``test=frames``.
   * - C8
     - A derivative is built with ``ELEMENTS`` 1 or 3, which the requirements accept, and every tool elaborates it
       without a message. The DAC framing and the tile's output framing assume two elements a tile, and with three
       ``ref_valid`` can come about 250 clocks into the 256-clock update.
     - Medium
     - ``rte_tile`` stops elaboration at any ``ELEMENTS`` but 2, with an error that names the value and the supported
       value. It adds no logic.
     - Elaboration trials at 1 and 3 in synthesis, Verilator, the simulator and ``read_slang``, each stopped by the
       error. Synthesis at 2 gives a netlist byte for byte equal to the frozen one, and the equivalence checker proves
       the frozen tile netlist equal to the changed RTL.

The review also raised the loading of the phase accumulator, position overflow, the width of ``PHASE_SCALE`` and the
sign of the gain. The specification already defined each of them (the phase restarts from ``64 * PH_start`` in every
update, the position saturates, ``PHASE_SCALE`` has 32 bits and the gain is unsigned), so they needed no change.

Review of the fill plan
-----------------------

The fill plan of release 1.1 (*Wrangel-RTE specification*, Fill) was reviewed against the requirements, the plan
and the kit's fill scripts and rules, with cases worked on the filled GDS of both levels. Rows F1 and F2 were found
while the release run was under way and were left open in release 1.1. Release 1.2 replaced the fixed squares with a
fill cut from each layer's free space (*Wrangel-RTE specification*, Fill). That change was reviewed in the same way,
against the requirements and the kit's deck, on the cut fill of both levels, and rows F7 to F9 come from that review
and from release run r15, whose tile DRC failed on the first version of the cut fill.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The chip fills nothing inside the macro, so its density windows there see only the macro's metal. Metal2 to
       Metal4 missed the kit's global minimum of 35% at both levels, and at the macro 19 of 28 Metal2 windows lay
       under the window minimum of 25% (lowest 15.8%, release run r14).
     - High
     - Closed in release 1.2. The metal fill is cut from each layer's free space as strips of up to 5 um at the kit's
       0.42 um spacings. Every layer that each level fills meets the global minimum of 35%, and every window of
       the macro lies between 25% and 75%.
     - Density runs of release run r16.
   * - F2
     - The dense pass grew the metal by 0.42 um and gave its squares a margin of 0.42 um as well, so they stood
       0.84 um from wires and other fill, not the kit's 0.42 um.
     - Medium
     - Closed in release 1.2. The cut fill keeps exactly 0.42 um from metal and between strips along the routing
       direction.
     - Density runs and extra-rules DRC of release run r16.
   * - F3
     - The tile has no TopMetal1 or TopMetal2 and the macro no TopMetal2, yet the kit's global minimum of 25% applies
       to each level's run, so the density runs can never pass.
     - Medium
     - The specification holds each level to the rules of the layers that it fills. The others are listed as open
       with their figures.
     - Density runs of release run r14.
   * - F4
     - The integration notes said nothing about fill. A chip cell without a nofill layer over the macro got 1,180
       TopMetal1 fill squares inside the macro's outline from the kit's fill script, which does not read the LEF.
     - Medium
     - The integration notes' Fill section says which layers the macro fills and that the chip must keep its fill
       out of the outline on every layer up to TopMetal1, and gives the macro's density figures.
     - Integration notes.
   * - F5
     - The fill's own width and spacing rules are only in the kit's extra rules, which the macro's sign-off leaves
       out, and no make target ran them.
     - Medium
     - ``make drc-extra`` runs them on the macro. The tile's own sign-off runs them.
     - Extra-rules DRC of release run r14 on the filled macro; the tile's sign-off runs.
   * - F6
     - The kit wants 3 um between TopMetal1 fill shapes, and the macro keeps its fill only 1.5 um inside its outline.
     - Low
     - The integration notes ask the chip to keep its TopMetal1 fill 1.5 um outside the outline. In r14 the
       macro's TopMetal1 fill lies 5.74 um or more inside it.
     - Integration notes.

   * - F7
     - KLayout's sizing left overlapping pieces, which the stage's size guard checked one by one and the kit's deck
       merges. In release run r15 the tile's DRC found 96 merged fill shapes over the 5 um maximum on Metal2 to
       Metal4 (largest 8.56 um), and the review found 466 more at the macro.
     - High
     - Every step of the stage merges its result, oversize merged shapes are cut in the same rounds as necks and
       gaps, and the stage fails on any shape left over 5 um.
     - Tile DRC of release run r16, and the macro's extra-rules DRC with the tile checked inside.
   * - F8
     - About a third of the cut fill was off the kit's 5 nm grid (release run r15, tile: 98,747 off-grid markers on
       Metal1 to Metal5). The open-area gap was 3.386 um and the cuts were centred between grid points.
     - High
     - The open-area gap is 3.39 um, every cut is widened out to the grid, and the stage fails on fill off it.
     - Tile DRC of release run r16, and the macro's extra-rules DRC.
   * - F9
     - Where the free space is 5 um wide or less, strips fill it solid, so the 55% of an open area does not bound
       the density there. Metal5 over the memories, between the macro's 2.0 um straps, reaches 77.4% over their
       1.05 mm2 and 79.9% in the densest 100 um square, above the 60% and 75% of the kit's maximums.
     - Low
     - None. The kit's maximums hold the whole level and its 800 um windows, which the memory strips, at most
       137 um tall between rows of logic, cannot fill. The highest window on Metal5 is 60.0%. The specification
       states the local figure.
     - Density runs of release run r16.

The review found no fault in these cases: the tile's pins and the macro's wires to them against both levels' fill,
the TopVia1 pads on the tiles' Metal5 straps, fill over the memories on Metal5 and TopMetal1, device fill near cells
(none within 1.1 um of a cell, memory or tile), temporary layers left in the output (none), the macro's Metal3 pins
(fill at least 1.0 um away), antennas and LVS (the fill floats and touches no wire), and the density maximums.

The review of the cut fill found no fault in these cases: spacing to metal (no MnFil.c marker at either level), the
fill's width and spacing (at least 1.0 um and 0.42 um, Euclidean, notches included), fill shapes touching at a corner
(none), fill on the two sides of a tile's edge (at least 3.0 um apart), the macro's pin stubs and via pads inside the
tiles' outlines (at least 0.42 um from tile fill), the TopMetal1 fill rules, the TRANS layer (none drawn), slits (none
needed), and every 800 um window of the macro at 10 um offsets (33.27% to 60.20%).

Review of the clock gating plan
-------------------------------

The clock gating plan of release 1.3 (run record *Power attribution and clock gating plan of release 1.3*, Clock
gates) was reviewed against the requirements and the RTL that it changes. The review put all of the plan's gates
into a copy of the RTL with a latch-and-AND model of the kit's gate, counted every enable with a probe, and ran the
bench in the four-state simulator and in Verilator, as sign-off runs it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The enables are low during reset, so the gates are closed. A two-state simulator can start the reset
       synchronizer's output low, and the bench's ``rst_n`` at time zero then gives no falling edge. Gated registers
       with an asynchronous reset get neither a reset edge nor a clock edge and keep their start values:
       ``u_path.end_min`` stays 0 instead of 1, ``ref_base0`` and ``ref_base1`` come out as 2047, the window base
       moves, and the bank's same-row assertion fires at 61,734,057 ps in ``test=registers``. ``test=scenario`` fails
       the same way, also from a random start.
     - High
     - Each unit with gates has a register ``resetting``, set while its ``rst_n`` is low and cleared at the next
       clock, ORed into every gate's enable. The ``rst_n`` port itself stays out of the enables, because the tile's
       worst recovery path starts there.
     - Sign-off's bench and gate-level runs on both levels; ``test=registers`` and ``test=scenario`` from random
       starts.
   * - G2
     - The plan took each gate's open share from its registers' changes, but a gate opens whenever its enable is
       high. Measured on the workload, the square root's and the products' gates are open in 0.43 of the clocks (plan
       0.35), the DAC hold gate in 0.44 (0.32) and the register writes gate in 0.011 (0.003). The saving falls from
       9.66 to 9.56 mW a tile and from 5.43 to 5.34 mW in the macro.
     - Low
     - The shares are measured from the gates' enables on the workload. The targets are met without any clock
       buffer saving.
     - ``make register-activity`` with the gates' enables; sign-off power of release 1.3.
   * - G3
     - The plan's enable budget placed the gate clock at 1.0 ns and the enable at 2.5 ns, but the tile's mean
       insertion delay is 1.78 ns at the slow corner (1.87 ns with the derates), the macro's about 3.26 ns, and the
       gate adds 0.18 ns of its own.
     - Low
     - The budget is recomputed with those figures and still leaves about 5 ns.
     - Gating checks at the clock tree stage and in sign-off timing at both corners.

The review found no fault in these cases: each enable against the load conditions of every register in its group
(in all ten bench runs no gated group changed while its enable was low), the bit counts, ``rst_n`` and ``presetn``
in mid-traffic, an access in the first clock after reset, a mute set and cleared in mid-frame with the lane's gate,
a restart, ``run`` cleared and set, a commit in the clock of word 7, scan shift and capture through the gates' test
enables, hold at the gates, and the drive of a gate of size 1.

Review of the memory test plan
------------------------------

The eleven memories of release 1.3 had their BIST inputs tied inactive. Release 1.4 adds the memory test of the
specification's Memory test for the reason in row T1. The plan was then reviewed against the requirements, with
concrete failing cases worked through the specification and the interface's registers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The production test cannot reach the memory arrays. Scan reaches only the logic around the memories, and the
       sample banks are reached only through the stream and the DAC bus, the waypoint memory not at all. A defect in
       any of the eleven memories' 114,688 bits would leave the test floor unseen, and a block with eleven memories
       is not accepted for integration without a memory test.
     - High
     - A memory built-in self-test of all eleven memories at the sample clock, started and read over APB.
     - The bench's memory test runs, with faults injected by the bench.
   * - T2
     - The compare stages do not fit the register channels if each keeps its whole record. The placement keeps cells
       to the lowest three rows of each 40 um channel, and the read registers already take 2,150 um of row in a bank
       channel and 3,226 um in the waypoint channel, against about 9,300 um. A stage with its operation, expected
       word, first failing address, element, background and bits takes about 97 scan flip-flops at a bank and 129 at a
       waypoint memory, which would need about 7,800 um in the channel of banks 0 to 3 against 7,180 um free.
     - High
     - The stage keeps only the failing bits and signals a failure; the controller, in the logic band, keeps each
       memory's address, element and background. The stages' placement is checked by the layout.
     - Cell counts of the controller and stages from synthesis; the macro's placement report and floorplan check.
   * - T3
     - The clock tree stage takes the memories' clock pins off the clock by the names ``A_CLK`` and ``B_CLK`` and
       hangs them on the leaf of their read registers. ``A_BIST_CLK`` and ``B_BIST_CLK`` would stay on the clock as
       sinks of their own, so a memory's BIST clock would arrive apart from its functional clock, from which the
       Liberty times the read data.
     - High
     - The BIST clock pins are handled with their port's clock pin and join the same leaf. The clock tree stage
       reports both pins' arrival.
     - The macro's clock tree stage and its report; sign-off timing of the test's paths.
   * - T4
     - A write of ``MBIST_CTRL`` without ``START`` during a test had no stated outcome: a live ``SELECT`` would drop
       memories out of a test without the datasheet's idle clocks.
     - High
     - Every ``MBIST_CTRL`` write while ``BUSY`` is ignored and ends with ``apb_pslverr``, so ``SELECT`` is fixed for
       the whole test.
     - The bench's mid-test run.
   * - T5
     - The mutes were forced only at frame starts. With ``dac_frame`` stopped for the whole test, no frame start would
       take the forced mute, the lanes would run on test data, and the first frame after ``DONE`` would send a set
       computed from it.
     - Medium
     - The test mutes every element from its start whether frames run or not, and holds each element's mute history as
       muted, so the first eight frames after ``DONE`` carry zeros.
     - The bench's mid-test run with frames stopped.
   * - T6
     - The plan gave no clock-by-clock schedule, did not say that the functional enables are held low per selected
       memory, and did not ask for the single-port memory's ``A_MEN`` and ``A_BIST_MEN`` to be low in the idle clocks.
     - Medium
     - The specification gives the schedule and holds a selected memory's functional enables low for the whole test.
       An assertion in each wrapper checks the idle clocks.
     - The wrappers' assertion in every bench run.
   * - T7
     - ``A_BIST_EN`` and ``B_BIST_EN`` have no timing arc, so no report covers their wires.
     - Medium
     - A maximum delay of one clock to those pins in the constraints, with the reason, and the wrappers' assertion on
       the idle clocks.
     - Sign-off timing; the bench.
   * - T8
     - After a test in mid-stream, the plan's second way back (stop the stream, trigger, restart) leaves a mixed
       history in tested and untested banks, for which the model has no rule.
     - Medium
     - The only way back after a test in mid-stream is ``rst_n``, after reloading the waypoints.
     - The bench's workload after a memory test.
   * - T9
     - Steps loaded from test data can set the tiles' clamp status bits, so the tiles' registers are not all
       unchanged.
     - Low
     - The specification names the two bits.
     - The bench's mid-test run.
   * - T10
     - The static drop and power with every memory accessed each clock were only to be reported.
     - Medium
     - The variant sign-off of the test run holds the macro's static drop to its 1% share, and any miss is listed.
     - ``make power-mbist``.
   * - T11
     - The Liberty's ``A_CLK`` and ``B_CLK`` power tables ignore ``BIST_EN``, so functional enables left high during a
       test would count phantom accesses (about 27.7 mW for the window reads).
     - Low
     - Covered by T6: a selected memory's functional enables are low for the whole test.
     - ``make power-mbist``.
   * - T12
     - Forces at the memories' pins can make stuck, address and intra-word bridging faults, but not coupling between
       words.
     - Medium
     - The bench simulates the memories with models of its own, which carry the faults, couplings between words
       among them. The specification says which faults are injected and that the others rest on the algorithm's
       known coverage.
     - The bench's fault run.
   * - T13
     - New scan flip-flops lengthen the macro's chains, and the freeze table and the proof were missing.
     - Medium
     - A row in the Changes after the RTL freeze, and the scan table of the integration notes recounted from the
       final netlist. The equivalence proof with the test never started was not made (see that row).
     - Scan shift simulation, once the macro is laid out.
   * - T14
     - The outcome of a read in the clock of a first failure, a start in the clock in which a test ends, and writes to
       the read-only test registers were not stated.
     - Low
     - Rows in the interface's Requests that meet.
     - The bench's mid-test run.
   * - T15
     - ``BIST_EN`` comes from a scan register and would toggle in shift and capture.
     - Low
     - Every ``BIST_EN`` is held low while ``scan_mode`` is high.
     - Scan shift simulation.
   * - T16
     - A gate-level simulation that clocks the BIST clock pins takes the kit model's fixed 1.0 ns from them to the
       read data, which no SDF arc annotates.
     - Low
     - Stated in the specification; static timing is the check.
     - None
   * - T17
     - Three facts were wrong: the datasheet has a scrambling section (which does not match the macro), a bank is
       written every 32nd clock, not every fourth, and the broadcast's width was miscounted (14 bits of operation
       cross the strips, with the enables and the selects).
     - Low
     - Corrected in the specification.
     - None

The two changes made after the layout (*Wrangel-RTE specification*, Changes after the RTL freeze: the bank read
registers' upper bits on the operation gate, and the bits gates open in compare clocks) were reviewed the same way,
from the requirements and the change alone, with concrete failing cases worked through a bench made for the review:
a stand-in controller on the specification's edges and two sample banks with a fault model, run in Verilator and in
the simulator with four states.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T18
     - The sample bank wrapper's read register is written in two ``always_ff`` blocks on two clocks, and Verilator's
       lint without ``-Wno-fatal`` stops on it (``MULTIDRIVEN``).
     - Medium
     - Two registers, one a clock, joined by an assignment (release 1.5).
     - ``make lint``, which runs Verilator's lint without ``-Wno-fatal`` and fails on this case
       (``tests/cases/lint_bad``)
   * - T19
     - The wrapper's read data bits 31:24 are unknown after reset and hold the last test read in the function.
     - Low
     - None needed: the macro leaves them unread (``unused_bank_bits``), and only the stage compares them.
     - The bench's workload run, whose DAC bus equals the model's
   * - T20
     - The gates' hold assertions in the compare stage fire while ``scan_en`` is high, since every gate is then
       open. The assertion that the bits hold after a failure repeats the one on the closed gate.
     - Low
     - ``scan_en`` in their ``disable iff``, in every unit with gates, and the repeat dropped (release 1.5). The bench
       does not shift scan in the RTL, where the assertions run.
     - None
   * - T21
     - The assertion that the kept bits equal the failing difference compares with ``==``, which a four-state
       simulator does not take as true where a fault model returns unknown bits.
     - Low
     - ``===`` (release 1.5). The bench's fault models return known values.
     - The bench's fault runs
   * - T22
     - The clock gate rule said that every gated register keeps its load condition, which the failing bits and the
       upper read bits do not.
     - Low
     - Both groups named in the specification's Clock gates.
     - None
   * - T23
     - The bits gates now open in every compare clock of a test, so the test takes more power.
     - Low
     - None needed. ``make power-mbist`` gave 178.6 mW against 177.3 mW before (run record *Runs r29 to r32: the
       fill's timing, the power goal and release 1.4*).
     - ``make power-mbist``

The review found no fault in these cases: a failure on the first compare of the test and on its last read, the last
read of a background, two failures in one test, a result read during a test, a second test after a failing one with
and without the memory selected, ``rst_n`` in mid-test after a failure, reads right after a test, the spread of
unknown bits from the registers without reset, and the gate counts of the specification's table. It did not read the
macro's top, the controller or ``rte_clock_gate``, and did not check static timing, the new clock branch or scan
capture.

The review found no fault in these cases: the element table and its length (2,560 operations a background, 17,920
in all, before the idle clocks between backgrounds were added), the backgrounds' claim for any two bits of a word, address decoder faults on either port of a sample bank
(elements 1 and 3), a read on port B one clock after a write to the same row on port A at the ends of elements 2 and
4, the Liberty's arcs with both clock pins of a port on one leaf, the power arithmetic, ``presetn`` alone and both
resets in a test, the register map's error rules, and the way back after a test made before the stream starts.

Review of the clock gating changes of release 1.5
-------------------------------------------------

Release 1.5 puts the memory test stages' gates behind one gate a strip, replaces each gate's own reset register by
the reset as a term of its enable, and mends the release 1.4 rows T18, T20 and T21 (*Wrangel-RTE specification*,
Clock gates and Changes after the RTL freeze). The change was read against the requirements and the specification
alone, in three passes (ordinary operation, resets, scan and mode changes, timing and power), with concrete cases run in
a bench made for the review: the controller, the strip gates, one sample bank and one waypoint memory with the bench's
memory models and the kit's gate cell, in the simulator with four states and in Verilator. The review stopped at five
faults, none of them High or Medium.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In ``scan_mode`` the reset synchronizers are bypassed, so a gate's reset term follows the ``rst_n`` port
       untimed. A tester that raises ``rst_n`` just before a capture edge changes every gate's enable inside the
       latch's setup window. Release 1.4 retimed the reset through each gate's own register.
     - Low
     - The specification's Modes now require ``rst_n`` and ``presetn`` high in ``shift`` and ``capture``, which the
       capture and shift constraints already take by case analysis.
     - None: no timing from the ``rst_n`` port to the gates' enables is run in ``capture``
   * - R2
     - The specification said that the reset's asynchronous assertion cannot glitch the gated clock. An assertion
       close to a rising edge can shorten that edge's pulse or leave the latch metastable.
     - Low
     - Reworded: the short pulse does no harm, since every register with a reset is reset at once and the registers
       without one load again in the reset's clocks with the gate open.
     - The review's sweep of 32 assertion and release times, 0.25 ns apart, which found no short pulse in a
       zero-delay simulation
   * - R3
     - The specification and one commit message gave 10 gates a tile. The tile has 11, so release 1.4 had 44 reset
       registers in the tiles, not 40.
     - Low
     - Counts corrected in the specification.
     - None
   * - R4
     - The stage's new strip assertion, its kept-bits assertion and its write-against-compare assertion are disabled
       only by ``rst_n`` or ``scan_en``. In ``capture`` a scanned-in state with ``block`` set and ``BUSY`` low makes
       the strip assertion fire at every clock.
     - Low
     - ``scan_mode`` added to the ``disable iff`` of the stage's checks (release 1.5). The bench never drives
       ``scan_mode`` or ``scan_en`` in the RTL.
     - None
   * - R5
     - A stage whose ``block`` is set while no test runs stays set until ``rst_n``: its own gate would open, but the
       strip's gate stays closed. In the review's bench, ``block`` forced to 1 for one clock with ``BUSY`` low held
       off 999 functional reads of bank 0 in the next 1,000 clocks. It is reached by leaving ``scan_mode`` without a
       reset, or by an upset. Release 1.4's stage cleared itself at the next clock.
     - Low
     - The specification's Modes require a reset after scan. Adding the stages' ``block`` and ``comparing`` to the
       strip's enable would clear it without one, at the cost of a wire from every stage to its strip's gate, and was
       not made.
     - The stage's strip assertion flags the state in simulation. No bench run reaches it.

The review found no fault in these cases: a whole test from the start to ``DONE`` (17,939 clocks, 8,960 compares a
memory, the upper read register bits current at every compare, and no clock in which a stage's gate was enabled
behind a closed strip gate), result reads after stuck-at faults on bank bit 31 and waypoint bit 60, 500 idle clocks
after them without a pulse on any test clock, ``rst_n`` asserted at 19 points of a test, ``rst_n`` held low from time
zero in a simulator with two states (the bench's ``resets``, ``restart`` and ``mbist`` runs over nine seeds),
``presetn`` alone, and the bank's split read register. With the reset term removed, the bench's ``restart`` and
``registers`` runs fail in Verilator, so the bench covers the term. The review did not read the constraints, the timing,
clock tree and power reports, the netlist, scan stitching or the sign-off runs.

Review of the reset crossings' mend
-----------------------------------

The APB slave and the register file read the other domain's reset copy, whose assertion follows the port at once, in
several registers in one edge (row S3). Each copy is now taken once by a register of the reading clock
(``rte_reset_sample``), and the ready's comment gives the true case of its release by the ``presetn`` port. The change
was read against the requirements alone, and about 100,000 reset races were run in a bench made for the review: nine
kinds of transfer, each reset alone, both together and both with skew, lengths from 8 to 250 ns, three kinds of
master, and a second build in which the new registers and the ready see the reset late, which stands in for a
register that settles to the old value. In races of 28 ns and longer no transfer hung, none ended normally with wrong
or stale data, none ended with the error and nonzero data, no normal write was lost or served twice, and no ``clk``
register changed on ``presetn`` alone.

A first form of the mend, a two-flop synchronizer in each domain cleared by that domain's own reset, was reviewed the
same way with about 32,000 races and failed. It ended a waiting access only at the fourth ``pclk`` edge after ``rst_n``
fell (60 to 80 ns), at the end of the shortest ``rst_n``, so the bench's reset races found the access still waiting
at the release (High), and the ``pclk`` side read the ``clk`` side as in reset until the fifth edge after either reset
rose (Medium). The present form mends both. That review's findings that still apply are rows C9 to C11.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The bench's reset runs pass on the RTL before the mend too, since a simulation without delays cannot split
       registers that take one reset edge, so a mutant that removes the new registers survives in simulation.
     - Medium
     - ``make check-reset-crossings`` finds every register whose data reads the other domain's reset in the
       synthesized netlist, and fails on the top before the mend (86 register inputs). A formal model of the
       handshake with each reader free to see the copy one edge late was not made.
     - ``make check-reset-crossings`` and its failing case, in CI
   * - C2
     - The new registers stood inline in the top, where synthesis, scan and later edits cannot tell them from other
       logic, although the project keeps synchronizers behind wrappers.
     - Medium
     - They are the wrapper ``rte_reset_sample``.
     - ``make check-reset-crossings``, which exempts a register only if it is the one register that takes its
       source alone in its domain
   * - C3
     - ``rst_n`` falls while an access waits: the master now sees the error at the third ``pclk`` edge, 40 to 60 ns
       after the fall, against the second before. With the late build 220 of 1,690 such accesses ended at the
       fourth.
     - Low
     - The specification's Resets and the interface's ``rst_n`` row give the edges, and one edge later where
       ``rst_n`` falls within the register's setup time.
     - ``make reset-crossings-bench`` (``waiting_read_error_after_rst_n``)
   * - C4
     - An access whose acknowledge had risen before ``rst_n`` fell now ends normally with its data at the first edge,
       where the abort used to win (293 of 2,646 races). For a write the master sees OKAY and ``rst_n`` then clears
       the register.
     - Low
     - Stated in the specification and the interface. No RTL change, since the abort would need the raw copy again.
     - The review's bench
   * - C5
     - After ``rst_n`` rises the first setup phase taken is sampled at the fourth ``pclk`` edge, against the third
       before. After ``presetn`` alone it is the third, as before.
     - Low
     - Stated in the specification's Resets, the interface and the integration notes.
     - ``make reset-crossings-bench`` (``first_setup_after_rst_n``)
   * - C6
     - A ``rst_n`` of 20 ns, below the minimum, lets the ``clk`` side leave reset while a request raised in the first
       ``pclk`` edge is still high, and perform a write whose transfer ends with the error (36 of 854 races at 20 ns,
       none at 28 ns with the late build). The design before the mend had none at 20 ns.
     - Low
     - No RTL change: the 80 ns minimum keeps about 50 ns of margin. The specification gives the 60 ns within which
       the slave drops a waiting request.
     - ``make reset-crossings-bench`` (``rst_n_request_margin``, 47.9 ns at the shortest ``rst_n``)
   * - C7
     - A request that the ``clk`` side has seen by the first ``clk`` edge after ``presetn`` falls is still served
       (228 of 4,113 races), while the master has dropped its transfer. The design before the mend never started
       after the fall.
     - Low
     - The specification's Resets says that the ``clk`` side starts no access from the second edge and finishes one
       that it has started, and its reset table says that no other ``clk`` register changes.
     - ``make reset-crossings-bench`` (``no_start_after_presetn``)
   * - C8
     - A transfer set up in the first ``pclk`` cycle after ``presetn`` rises ends in the first or the second cycle
       (355 of 2,322 in the late build ended one edge later). If the ready settled only close to the second edge,
       about 20 ns after the release, the master could sample it low while the slave saw it high, and the transfer
       would then never end.
     - Low
     - The specification says first or second. The hang needs a register to stay undecided for about 20 ns and was
       left; refusing every access phase that the slave is not waiting on, so that the ready could take the
       synchronized reset, was not made.
     - ``make reset-crossings-bench`` holds the ready low over the first edge (error at edge 3). Nothing covers the
       hang.
   * - C9
     - ``rst_n`` falls just before the edge that samples a setup phase. The slave has not seen the copy yet, takes
       the transfer and can raise its request to a ``clk`` side held in reset, which ignores it. The transfer ends
       with the error at the next edge and reaches no register (a window of one ``pclk`` cycle, against one instant
       before the mend).
     - Low
     - The specification's Resets says that every setup phase sampled from the first edge after ``rst_n`` falls ends
       with the error, so the slave accepts no transfer while the ``clk`` side is in reset.
     - ``make reset-crossings-bench``, which checks that no such transfer reaches a register
   * - C10
     - ``presetn`` falls just after the request rose: the register file can still start the access at the first
       ``clk`` edge after the fall, and the synchronizers that take ``presetn`` into ``clk`` change on ``presetn``
       alone. The specification said that no ``clk`` register changes.
     - Low
     - The reset table now names those synchronizers and the one access that can still be done.
     - ``make reset-crossings-bench`` (``no_start_after_presetn``)
   * - C11
     - The held payload loads on any setup phase while the slave is not waiting, ``presetn`` or not. With a
       ``clk`` below 100 MHz and a master that starts a transfer while ``presetn`` is low, a start at the second
       ``clk`` edge after the fall could take a new payload. At the rated clocks the first such setup phase comes at
       least 20 ns after the fall, after the last start (15 ns).
     - Low
     - None made. Loading the payload only while the slave is not blocked would close it.
     - None

The review did not read the tiles, the sequencer, the memory test or the memory wrappers, the constraints, scan
stitching or the sign-off configuration, ran no gate-level simulation, and took metastability only as a late sample.
It did not race the resets against a running memory test, a ``START`` write or the stream, and did not simulate
``scan_mode`` or ``scan_en``.
