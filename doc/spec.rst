Wrangel-RTE specification
=========================

Wrangel-RTE is the eight-element near-field radar target emulation core of a radar end-of-line tester. It takes the
captured radar transmit signal as a stream of 12-bit I/Q samples, one every fourth clock, and keeps the last 2,048 of
them. For each of eight emulator elements it produces the echo of two moving scatterers, each delayed by its own exact
path length, rotated by its own carrier phase and scaled by its own gain, and drives the eight element samples to the
DAC interface. It is delivered as one hard macro in IHP SG13G2 at 133 MHz.

The ports and registers are given in *Wrangel-RTE interface*. This page gives the function, the number formats, the
pipeline and its latency, clocking, resets, modes, memories and the floorplan.

Function
--------

Samples and updates
~~~~~~~~~~~~~~~~~~~

Transmit samples are counted by the sample index ``n``, which is 0 for the first sample after ``rst_n`` and advances
by one for each accepted ``stream_valid``. Sample ``n`` is written into the sample buffer and one output sample of
every element, also numbered ``n``, is computed from it and the 2,047 samples before it. Samples not written since the
last reset (index below 0) read as zero.

An update is 64 samples. Update ``u`` holds samples ``64u`` to ``64u + 63``, and the update boundary ``u`` is the
accepted valid of sample ``64u``. Scatterer positions and gains change at update boundaries, and the path delay and
phase are interpolated linearly between them.

Stream spacing
~~~~~~~~~~~~~~

Once the stream runs, valids must be exactly four clocks apart. The first valid after ``rst_n`` is always accepted. A
valid fewer than four clocks after the last accepted one is dropped: its sample is not written, ``n`` does not
advance, and ``STATUS.STREAM_EARLY`` is set. A valid more than four clocks after the last accepted one is accepted
and sets ``STATUS.STREAM_LATE``. A gap pauses every output, which resumes with the next sample.

Scenario
~~~~~~~~

Each of the two scatterers follows a list of up to 128 waypoints in the waypoint memory: scatterer 0 at addresses 0
to 127, scatterer 1 at 128 to 255. A waypoint is one 192-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 25:0, 51:26, 77:52
     - position x, y, z
     - signed, 1/64 mm
   * - 103:78, 129:104, 155:130
     - velocity x, y, z
     - signed, 1/256 of a position unit per update
   * - 171:156
     - gain
     - unsigned, 1.15 (0 to just under 2)
   * - 187:172
     - dwell
     - unsigned, updates (0 counts as 1)
   * - 188
     - last
     - hold this waypoint at the end of its dwell
   * - 191:189
     - reserved
     - write 0

At each update boundary the sequencer makes one scenario step for each scatterer. A step is a position (x, y, z) and a
gain. Its state per scatterer is a position accumulator ``acc`` (34 bits, signed, 8 fraction bits, wrapping), the
velocity, the gain, the remaining dwell and the waypoint index.

- A restart becomes pending at ``rst_n``, on every clock on which ``CTRL.RUN`` is 0, and when ``sweep_trigger`` is
  sampled high.
- While ``CTRL.RUN`` is 0, the step repeats the held position (zero after reset) with gain 0 and carries the restart
  flag. The memory is not read.
- At the next boundary with ``CTRL.RUN`` at 1 and a restart pending, each scatterer loads waypoint 0 of its list, the
  step carries the restart flag, and the restart is no longer pending.
- Loading a waypoint sets ``acc`` to its position times 256, and takes its velocity, gain and dwell.
- Otherwise ``acc`` advances by the velocity and the dwell counts down. The load step is the first of the ``dwell``
  steps, so the velocity is added ``dwell - 1`` times before the next load. When the dwell of a waypoint has run out (its
  position was sent for ``dwell`` steps), the scatterer loads the next waypoint, wrapping from 127 to 0 within its list.
  If the waypoint has ``last`` set, the scatterer instead holds its last position and gain, with no further motion,
  until a restart.
- The position sent is ``acc / 256`` rounded to nearest, ties away from zero, and saturated to 26 bits.

A ``sweep_trigger`` sampled within four clocks of a boundary valid may act at that boundary or the next; outside that
window the rule above is exact.

Paths
~~~~~

Each tile computes, for every scenario step, the transmit path of each scatterer, ``rT(s) = |P(s) - T|``, and the
element paths ``rE(e, s) = |P(s) - E(e)|`` for its elements, six paths with ``ELEMENTS`` = 2. Positions are 26-bit
two's complement in 1/64 mm. Each difference has 27 bits, and the length is the truncated integer square root of the
sum of the three squares (a 27-bit result). The total path of element ``e`` and scatterer ``s`` is
``L = rT(s) + rE(e, s)`` (28 bits).

The delay and phase at the step are

- ``D = round(L * DELAY_SCALE / 2^24) - DELAY_OFFSET`` in units of 2^-16 samples, rounded to nearest with ties up,
  then clamped to the range 1.0 to 2,040.0 samples (65,536 to 133,693,440). A clamp of a scatterer whose step gain is
  not zero sets the tile's ``STATUS.DELAY_CLAMP``. Paths are computed for every step, stopped ones included.
- ``PH = (L * PHASE_SCALE) mod 2^32`` in units of 2^-32 turn. The lane rotates by +``PH``, so for an echo whose phase
  lags with its path, write ``PHASE_SCALE`` as 2^32 minus 2^32 x (1/64 mm) / wavelength.

``DELAY_OFFSET`` is subtracted so that the core's own latency does not add to the emulated range. You set it to the
stream-to-DAC latency plus the delay that the tester's cabling and converters add. The carrier phase stays on the
full path.

Interpolation
~~~~~~~~~~~~~

The tile keeps two ends for each (element, scatterer) pair. The path of the step made at boundary ``u`` is computed during
update ``u`` and becomes the end of update ``u + 1``, whose start is the end of update ``u``. If that step carries the
restart flag, it becomes both start and end of update ``u + 1`` (a zero step). Before the first step after ``rst_n`` has been computed, the outputs
are zero.

For sample ``64u + k`` (``k`` = 0 to 63):

- ``Dk = D_start * 64 + k * (D_end - D_start)``, in units of 2^-22 samples (exact).
- ``Dq = round(Dk / 2^12)`` in units of 2^-10 samples, ties up. The integer delay is ``d = Dq >> 10`` and the fraction
  ``mu = Dq mod 1024``.
- ``Pk = (PH_start * 64 + k * dPH) mod 2^38``, where ``dPH`` is ``(PH_end - PH_start) mod 2^32`` taken as a signed
  32-bit number.
- ``p = round(Pk / 2^28) mod 1024``, ties up: the rotation angle in units of 1/1024 turn.

The gain of update ``u`` is the gain of the step that is its end.

Window and taps
~~~~~~~~~~~~~~~

The window of scatterer ``s`` for sample ``n`` is the eight samples ``x[n - base - j]``, ``j`` = 0 to 7, where
``base`` is the smallest integer delay, minus one, that any element of any tile has for ``s`` at either end of the
current update. The integer delay of an end is the ``d`` that the interpolation gives for it, ``(D + 32) >> 16``, so
that no sample of the update has a smaller one. Each tile reports its own minimum, and the top takes the minimum of the four. At a zero step only the
end counts. Before the first report after ``rst_n`` the base is 0.

Element ``e`` reads its four taps at window positions ``o`` to ``o + 3``, with ``o = d - 1 - base``. If ``o`` lies
outside 0 to 4, it is clamped to that range, and if the update's gain for ``s`` is not zero the tile's
``STATUS.TAP_CLAMP`` is set. The check is made in the path unit, so it goes on while the lane clock is stopped. The taps are

- ``t0 = x[n - d + 1]`` (newest), ``t1 = x[n - d]``, ``t2 = x[n - d - 1]``, ``t3 = x[n - d - 2]``

and the output lies between ``t1`` and ``t2``, at ``mu`` from ``t1``. Note that at the shortest delay (``d`` = 1)
the newest tap is sample ``n`` itself.

Interpolator
~~~~~~~~~~~~

The cubic interpolator is a Catmull-Rom Farrow structure, computed on I and on Q alike in units of half a sample LSB,
so that every coefficient is an integer:

.. code-block:: text

   C0 = 2*t1
   C1 = t2 - t0
   C2 = 2*t0 - 5*t1 + 4*t2 - t3
   C3 = -t0 + 3*t1 - 3*t2 + t3

   H2 = round(C3 * mu / 1024) + C2
   H1 = round(H2 * mu / 1024) + C1
   F  = round(H1 * mu / 1024) + C0

Here and below, ``round`` is to nearest with ties away from zero. ``F`` is the interpolated sample, in half LSBs (at
most 15 bits signed). Intermediate values are kept at full width and never saturate.

Rotation, gain and sum
~~~~~~~~~~~~~~~~~~~~~~

The quarter-wave table holds ``T[r] = min(2047, round(2048 * sin(pi * r / 512)))`` for ``r`` = 0 to 256. For a
10-bit angle ``p`` with quadrant ``q = p >> 8`` and ``r = p mod 256``, ``SIN[p]`` is ``T[r]``, ``T[256 - r]``,
``-T[r]`` or ``-T[256 - r]`` for ``q`` = 0 to 3, and ``COS[p] = SIN[(p + 256) mod 1024]``. Then

.. code-block:: text

   RI = round((FI * COS[p] - FQ * SIN[p]) / 2048)
   RQ = round((FI * SIN[p] + FQ * COS[p]) / 2048)

in half LSBs, and the element sample is

.. code-block:: text

   YI = sat12(round((RI(s0) * G(s0) + RI(s1) * G(s1)) / 65536))
   YQ = sat12(round((RQ(s0) * G(s0) + RQ(s1) * G(s1)) / 65536))

where ``G`` is the scatterer's gain as a 16-bit integer and ``sat12`` saturates to -2,048 to 2,047.

Mutes
~~~~~

``dac_mute[k]`` forces element ``k`` to zero. The mute is sampled at the start of every DAC frame. An element is sent
as zero in a frame if its mute was high at the start of that frame or of any of the eight frames before it, so that
its lane pipeline has refilled when it is sent again. Muted elements are sent with ``dac_strobe`` high in their normal
beats. When both elements of a tile are muted, the tile's lane clock is stopped. The path unit keeps running, so the
delays and phases are right when the mute is released.

DAC output
~~~~~~~~~~

The eight samples of output ``n`` form a set, which is sent in the four beats of one DAC frame, two elements a beat.
A frame starts at the clock edge that samples ``dac_frame`` high, and ``dac_frame`` must be high on every fourth clock.
Beat ``b`` of a frame that starts at edge ``t`` is launched by edge ``t + 1 + b``. A ``dac_frame`` sampled high while
beats 1 to 3 of a frame are still due is ignored and sets ``STATUS.FRAME_EARLY``. A frame carries the newest set that
has not been sent and whose first samples (element 0 of every tile) are ready at its start. The element 1 samples
follow two clocks later, in time for beats 2 and 3. The elements whose samples finish first go in the first beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``dac_data[23:0]``
     - ``dac_data[47:24]``
   * - 0
     - element 0
     - element 2
   * - 1
     - element 4
     - element 6
   * - 2
     - element 1
     - element 3
   * - 3
     - element 5
     - element 7

Each half carries ``{Q, I}`` with I in the low 12 bits. ``dac_strobe`` is high on the four beats of a frame that carries
a set. In every clock that launches no beat of a frame that carries a set, ``dac_strobe`` is low and ``dac_data`` is
zero. If a set is complete while an older one is still unsent (the frames have stopped or started late), the older
set is lost and ``STATUS.FRAME_MISS`` is set. A backlog therefore never builds up. While ``dac_frame`` is high every
fourth clock, a set never waits more than three clocks for its frame. A set left unsent when the stream and the frames
stop goes out in the first frame after they resume, unless a newer set is complete by then, and ``FRAME_WAIT``
saturates at 3.

The clocks that a set waited for its frame (0 to 3) depend on the phase of ``dac_frame`` against ``stream_valid``, and
add to the emulated delay. ``FRAME_WAIT`` reads the wait of the last set sent, so that you can include it in
``DELAY_OFFSET`` (one clock is 2^14 in its units).

Latency
-------

The latency is counted from the clock edge that registers ``stream_valid`` of sample ``n`` to the edge that launches
the last beat that carries output ``n``. It is measured with the shortest delay (``d`` = 1) at the worst phase between
``stream_valid`` and ``dac_frame``. The limit is 34 clocks.

.. list-table::
   :header-rows: 1

   * - Step
     - Clocks
   * - Stream register, bank write
     - 1
   * - Four slot reads from the clock after the write, bank output register
     - 5
   * - Window rotation, two broadcast stages
     - 4
   * - Tile input register, tap select, Farrow coefficients
     - 3
   * - Horner multiply-adds, two stages each
     - 6
   * - Rotation, gain, scatterer sum
     - 5
   * - Tile output register, collection to the east edge
     - 3
   * - Frame alignment (0 to 3), last beat, output register
     - up to 5
   * - Worst case
     - 32

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, ``capture``
     - ``shift``
     - Registers
   * - ``clk``
     - 7.518 ns
     - 40 ns
     - Everything but the APB slave
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB slave

The two clocks are asynchronous. The only crossing is the APB request and acknowledge: a four-phase handshake whose
address, data and direction are held, in registers without reset, from before the request rises until the
acknowledge has been seen, and whose read data and error flag are held in the same way from before the acknowledge
rises. Both request and acknowledge pass two-flop synchronizers.

Resets
~~~~~~

``rst_n`` and ``presetn`` are active low, asserted asynchronously and released through a two-flop reset synchronizer
in their own domain. Each is also synchronized into the other domain, and that copy is registered once more by the
clock that reads it, so that every register that reads the other domain's reset sees it assert in the same edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` and 4 ``pclk`` cycles (80 ns)
     - Clears the sample count and index, the sequencer, the tiles, all registers and status, and the DAC outputs.
       The waypoint memory and the sample banks keep their contents, but samples written before the reset read as
       zero. A waiting APB access ends with ``apb_pslverr``.
   * - ``presetn``
     - 4 ``pclk`` and 8 ``clk`` cycles (80 ns)
     - Clears the APB slave. A write whose request had already risen is either done whole or not at all. No other
       ``clk`` register changes but the synchronizers that take ``presetn`` into ``clk``.

The minimum lengths cover the reset synchronizer in the other domain and the hold of the handshake payload, so that
every pending request or acknowledge has been seen and cleared when the reset ends. The APB slave drops a waiting
request at most 60 ns after ``rst_n`` falls, within the 80 ns of the shortest ``rst_n``.

While either reset, or the APB slave's view of ``rst_n``, is asserted, no APB access reaches a register. Every setup
phase sampled at or after the first rising ``pclk`` edge after ``rst_n`` falls ends with ``apb_pready`` and
``apb_pslverr`` high. A setup phase that the slave refuses has ``apb_pready`` and ``apb_pslverr`` high from the edge
that samples it, so the transfer ends at the next edge. One sampled at the first rising ``pclk`` edge after ``rst_n``
falls is taken, and ends as an access that waits at that edge. For an access that is waiting for the ``clk`` side at
that edge, ``apb_pready`` and ``apb_pslverr`` rise at the second rising ``pclk`` edge after ``rst_n`` falls, and the
master samples them at the third (each one edge later where ``rst_n`` falls within the setup time of the register that
takes its copy). An access that the ``clk`` side has answered before ends normally with its data. Where ``rst_n``
falls within that setup time, the slave can also take the setup phase sampled at the second edge, and refuses from the
third. While the ``presetn`` port itself is low, ``apb_pready`` is held low, so a transfer that starts then ends with
the error in the first ``pclk`` cycle after ``presetn`` rises. Where ``presetn`` rises within the recovery or removal
time of the ready's register before a ``pclk`` edge, the ready can rise one edge later, and such a transfer ends with
the error in the second cycle.

The APB slave leaves reset at the second rising edge of ``pclk`` after ``presetn`` rises. A setup phase sampled at
that edge or earlier ends with ``apb_pslverr``, and the first that is taken is sampled at the third. The ``pclk`` copy
of ``rst_n`` is released by the second rising ``pclk`` edge after ``rst_n`` rises, and the APB slave sees the release
one edge later, so a setup phase sampled at the third edge or earlier ends with ``apb_pslverr`` and the first that is
taken is sampled at the fourth. The ``clk`` side sees ``presetn`` fall at the first rising ``clk`` edge after it
falls, and starts no access from the second. An access that it has started is done whole.

While ``rst_n`` or its synchronized copy is asserted, ``stream_valid`` is ignored and the DAC outputs are low. The
synchronized copy is released by the second rising edge of ``clk`` after ``rst_n`` rises, so the first
``stream_valid`` that can be accepted is the one sampled at the third edge.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional
   * - ``shift``
     - 1
     - 1
     - 40 ns on both
   * - ``capture``
     - 1
     - 0
     - at speed

In ``scan_mode`` the reset synchronizers are bypassed, so that the resets come from the ports, and the clock gates are
enabled by ``scan_en``. Every flip-flop is a scan flip-flop. Chains are built per clock domain and stitched by location;
no chain ends on the first stage of a synchronizer. The tester must hold ``rst_n`` and ``presetn`` high in ``shift``
and ``capture``. ``rst_n`` then reaches every gate's reset term directly from the port, untimed, so a reset edge in
capture would change the gates' enables at any time. After scan the design must be reset before it returns to
``func``, because a scanned-in state can leave a test stage blocking its memory with its strip's gate closed, and only
``rst_n`` clears it.

Clock gates
~~~~~~~~~~~

Each group of registers that loads in only a small share of the clocks is clocked through a gate of its own, an
``rte_clock_gate`` whose enable is the group's load condition. The registers keep that condition as well, so a gate
changes no register's value. Two groups of the memory test have no load condition of their own, and load in every
clock that their gate is open: a stage's failing bits and a sample bank's upper 8 read register bits. Every gate is
open while ``scan_en`` is high, and while ``rst_n`` is low: the gate's enable is ORed with the inverted ``rst_n`` that
it is given, which is the output of its domain's reset synchronizer.

A gate is held open during reset because a gated register with an asynchronous reset must clear in a simulator with
two states as well. Such a simulator that starts with ``rst_n`` low sees no falling reset edge, so the register
clears only at a clock edge, and a closed gate would give it none (*Design review*, Review of the clock gating plan,
row G1, where the testbench failed so in Verilator). The reset term costs no register. Its release comes from the
synchronizer's register just after a clock edge, while the gate's latch is closed, and is timed to the gate like any
enable. Its assertion is asynchronous. The latch passes it while the clock is low, and an assertion close to a rising
edge can shorten that edge's gated pulse, which does no harm, since every register with a reset is then being reset,
and the registers without one load again in the reset's clocks (at least eight) with the gate open. Release 1.4 held
each gate open with a register of its own instead, clocked at every edge (46 in the macro and 11 in each tile).

A memory's test stage has three gates, and they take their clock from a gate of their strip (``g_strip[0]`` for
banks 0 to 3, ``g_strip[1]`` for banks 4 to 7 and ``g_strip[2]`` for the waypoint memories). The strip's gate opens
while the controller is busy and in the decode clock of every register access, which together cover every clock in
which a stage's gate opens. Each stage asserts this. In the function the clock tree therefore reaches three gates
for the test instead of the 33 gates of the stages along the channels.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates (registers)
   * - Tile ``u_regs``
     - ``u_shadow_gate`` (shadow set, 312), ``u_active_gate`` (active set, 312)
   * - Tile ``u_path``
     - ``u_step_gate`` (188), ``u_computed_gate`` (236), ``u_boundary_gate`` (294), ``u_accumulator_gate`` (284),
       ``u_transmit_gate`` (83), ``u_sum_gate`` (54), ``u_product_gate`` (83), ``u_isqrt.u_data_gate`` (106)
   * - Tile lane
     - ``g_lane[0].u_gate`` (1,324), closed while both of its elements are muted
   * - ``u_sequencer``
     - ``u_step_gate`` (440)
   * - Macro ``u_regs``
     - ``u_access_gate`` (47), ``u_answer_gate`` (73), ``u_write_gate`` (212)
   * - ``u_dac_out``
     - ``g_set[0]`` to ``g_set[3].u_set_gate`` (48 each), ``u_hold_gate`` (48), ``u_mute_gate`` (40)
   * - ``u_sample_buffer``
     - ``u_issue_gate`` (60)
   * - ``u_mbist``
     - ``u_test_gate`` (120, open from a start to ``DONE``), ``u_result_gate`` (154, a first failure)
   * - Macro ``g_strip[0]`` to ``g_strip[2]``
     - ``u_test_gate`` (the gates of four, four and three test stages, open while ``BUSY`` is high and in a register
       access's decode clock)
   * - Each memory's ``u_test``
     - ``u_operation_gate`` (28, open while its memory is tested, and 36 in a sample bank with the wrapper's upper 8
       read register bits), ``u_result_gate`` (3, open in compare clocks), ``u_bits_gate`` (32 or 64, open in compare
       clocks up to the first failure, whose bits the registers then keep)

Why each group is gated, and the share of the workload's clocks in which its gate is open, is given in the run record
*Power attribution and clock gating plan of release 1.3*.

Clock tree of the tile
~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters the tile in the middle of its south edge. An ``sg13g2_buf_16`` near the port drives a trunk of about
630 um to a second ``sg13g2_buf_16`` near the centre of the registers, where the tree branches. The registers beside
the port therefore do not arrive early, and the farthest ones are reached without a repeater. From the branch point the
tree builder spreads the clock in up to six more stages, a gate counting as one, so that every register is seven or
eight cells below the port (run r17). Each cell drives at most eight pins, the kit's fanout limit, and the leaves are
mostly ``sg13g2_buf_2`` and ``sg13g2_buf_4``.

Every clock gate is found from the port by query. The tree builder places each gate and balances its branch against
the free ones. Gates are never copied, so a stopped gate also stops every buffer below it, and the clock tree stage
stops if a gate no longer clocks exactly the registers that it clocked before the tree was built. A gate's clock
arrives earlier than its registers' by the tree below it, and its enable loses that much setup.

The settings come from a sweep at the slow corner in which each buffer drives one ``sg13g2_buf_8`` over a growing
wire. A cell's reach is the longest wire that it drives within the slew aim.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Slew at the registers' clock pins
     - 150 ps at slow, aim 120 ps
     - The aim is four fifths of the limit, so that an ``sg13g2_buf_2`` (0.0101 pJ an edge, against 0.0184 pJ for
       ``sg13g2_buf_4``) drives most leaves. A register's clock-pin energy does not change with slew.
   * - Buffer distance
     - none
     - At 120 ps the reach is 146, 293, 487 and 579 um for sizes 2, 4, 8 and 16, longer than any wire of the tree. A
       distance of 160 um gave 13 stages, each wire repeated about every 150 um, and one of 450 um added two stages.
   * - Buffers
     - ``sg13g2_buf_2`` to ``sg13g2_buf_16``, root ``sg13g2_buf_16``
     - ``sg13g2_buf_1`` reaches only 52 um. The root drives the trunk within its reach.
   * - Leaves
     - 8 pins, at most 100 um across
     - Leaves strung further along the lane's columns took larger buffers and doubled the skew. At 70 um the tree
       needed another stage.
   * - Buffer choice
     - a tenth of the load limit
     - With the builder's own choice the branch point above the gates was an ``sg13g2_buf_8`` driving 1,174 um at
       0.20 ns of slew, and the tree came to 1.55 ns at global route. With a tenth it is an ``sg13g2_buf_16``, and the
       tree came to 1.40 ns at global route and 1.406 ns on the finished tile.

The clock tree report holds the tile to a mean insertion delay of 1.50 ns at the slow corner, late and without
derates, and fails on a repeater (a buffer that drives one cell) that neither slew nor balance calls for. Slew calls
for a repeater when the wire that its chain's last kept driver would carry without it, in Manhattan distance from
that driver through the repeater to its load, is longer than the driver's reach. Balance calls for it when its
registers' mean arrival lies less than half its own delay after the latest arrival that any register would have
without the repeaters that slew does not call for.

Clock tree of the macro
~~~~~~~~~~~~~~~~~~~~~~~

The macro's tree is built with the tile's settings and checks, gates and fanout included, but with the builder's own
buffer choice. An ``sg13g2_buf_16`` at the ``clk`` port on the west edge drives two trunk stages of about 760 and
650 um to a branch point near (1256, 824) um, which feeds one leaf buffer for each tile's ``clk`` pin and the root of the
register tree. The tiles' pins are served earlier than the macro's registers by the insertion delay of the tile's
timing views. The DAC port registers hang on a branch buffer of their own, kept within 0.2 ns of the registers' mean
arrival at every corner. The memories' clock pins, ``A_BIST_CLK`` and ``B_BIST_CLK`` among them, are taken off the
clock while the tree is built. All clock pins of one memory then join one leaf, so that the test's clock and the
function's arrive together. The leaf is the nearest one with room, within 150 um, that drives the memory's own
registers (those that read its outputs or drive its inputs). Where every such leaf is full, the memory gets a new leaf
beside the nearest one, of the same cell and on the same parent net, and only where that parent is full as well does
it join the nearest leaf of other registers. The memory's leaf is then sized up until the slew at the memory is within
the aim. The tile's buffer choice at a tenth of the load limit gains nothing here, since the branch point is an
``sg13g2_buf_16`` either way, and it widened the skew at the registers from 0.18 to 0.25 ns.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_bank0`` to ``u_bank7``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - Sample banks: port A writes, port B reads
   * - ``u_waypoint0`` to ``u_waypoint2``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Waypoint words, bits 0 to 191 in three slices

Each macro sits behind its own wrapper (``rte_sram_2p_256x32``, ``rte_sram_1p_256x64``), with the memory test's
compare stage. The BIST inputs are driven by the memory test (Memory test), and ``A_DLY``, ``B_DLY`` are tied to 1.

Sample ``n`` goes to bank ``n mod 8`` at row ``(n div 8) mod 256`` as ``{8'b0, q, i}``. Each clock port B of every
bank is read for one window. The window of eight consecutive samples touches every bank once, at one of two rows, and
the bank outputs are registered at the macro pins because the read clock-to-output is 5.25 ns at the slow corner. The
reads for sample ``n`` start in the clock after its write. The oldest sample that a window can hold is
``n - 2,046`` (base 2,039, which the delay clamp gives), so a read never meets the write of sample ``n + 1`` at the
same row and bank.

The waypoint memory is written from the APB staging register, all three macros at one address in one clock, when
``WP_DATA5`` is written. The sequencer reads it in the first clocks after a boundary. A commit that is requested while
the sequencer reads waits until the read is done, so a load sees either the whole old waypoint or the whole new one.

Memory test
-----------

A built-in self-test checks the eleven memories at the sample clock. It is started and read over APB (registers
``MBIST_CTRL`` to ``MBIST_BITS_HI`` in *Wrangel-RTE interface*, Macro registers). The test is made of the controller
``u_mbist`` (``rte_mbist``) in the macro's own logic and a compare stage ``u_test`` (``rte_mbist_compare``) inside
each memory's wrapper, beside the memory.

Memory ``m`` in the registers is ``u_bank0`` to ``u_bank7`` for ``m`` = 0 to 7 and ``u_waypoint0`` to
``u_waypoint2`` for ``m`` = 8 to 10. A start tests the memories selected in ``MBIST_CTRL.SELECT``, all of them at once
with one sequence of operations.

Algorithm
~~~~~~~~~

Each data background runs March C- over the 256 words:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

Up runs the address from 0 to 255 and down from 255 to 0. An element with two operations does both at one address
before it moves to the next. w0 writes the background word ``P(b, a)`` of background ``b`` at address ``a``, and w1 its
complement. r0 and r1 expect the same words. The backgrounds run in this order:

.. list-table::
   :header-rows: 1

   * - Background
     - ``P(b, a)``, 64 bits
     - Pairs of bits written with opposite values
   * - 0
     - ``0x5555_5555_5555_5555`` at even ``a``, ``0xAAAA_AAAA_AAAA_AAAA`` at odd ``a`` (checkerboard)
     - Bit indexes that differ in bit 0
   * - 1
     - ``0x3333_3333_3333_3333``
     - Bit indexes that differ in bit 1
   * - 2
     - ``0x0F0F_0F0F_0F0F_0F0F``
     - Bit indexes that differ in bit 2
   * - 3
     - ``0x00FF_00FF_00FF_00FF``
     - Bit indexes that differ in bit 3
   * - 4
     - ``0x0000_FFFF_0000_FFFF``
     - Bit indexes that differ in bit 4
   * - 5
     - ``0x0000_0000_FFFF_FFFF``
     - Bit indexes that differ in bit 5
   * - 6
     - ``0`` (solid)
     - None

The sample banks take bits 31 to 0 of the word, so background 5 is solid ones there. The checkerboard alternates by
logical address. The datasheet's scrambling section does not match the macro's size (it gives 2 x 64 x 256 cells), so
no physical checkerboard is claimed.

The test detects these faults in every selected memory:

- A cell stuck at 0 or at 1, and a cell that fails to make a rising or a falling transition, since every cell is
  written and read as 0 and as 1 in both orders.
- Address decoder faults: an address that reaches no word, a word that no address reaches, and two addresses that
  reach one word or one address that reaches two. These are the faults that March C- detects by its up and down
  elements.
- Coupling between cells of different words: inversion, idempotent and state coupling faults, for either order of
  aggressor and victim, as March C- detects them.
- Coupling between two bits of one word: any two bits are written with opposite values in some background (their
  indexes differ in at least one bit ``k``, and background ``k`` then sets them apart), and in both polarities, so a
  bit that takes or is forced to another bit's value is detected.

A stuck bit on a read or write port, or a stuck address line, shows in the same way as a stuck cell or an address
decoder fault. The testbench's own models of the memories inject a stuck read bit, an address fault, a write fault,
two couplings between bits of one word and three couplings between words (two idempotent and an inversion
coupling).
The other faults rest on the known coverage of March C- and are not simulated.
The bit-write masks are not tested: the function writes whole words, and the test holds every mask bit at 1.

Each background takes 256 x 10 = 2,560 operations, one a clock, and two idle clocks follow each background but the
last, so a test takes 17,932 clocks of operations. ``DONE`` is set 17,939 clocks after the clock edge that takes the
start, which is 134.9 us at 7.518 ns.

Operation at speed
~~~~~~~~~~~~~~~~~~

Every operation is made through the memories' own BIST inputs. ``A_BIST_CLK`` and ``B_BIST_CLK`` are on the same
clock net as ``A_CLK`` and ``B_CLK``. During a test ``A_BIST_EN`` (and ``B_BIST_EN`` of a sample bank) is high, so
the memory takes its address, data and enables from the BIST inputs, and the functional inputs keep their timing.
The kit's Liberty times the BIST inputs against ``A_BIST_CLK`` and ``B_BIST_CLK``, and ``A_DOUT`` and ``B_DOUT``
only from ``A_CLK`` and ``B_CLK``, while its Verilog model also clocks the outputs from the BIST clocks. With both
pins on one net the test's read is timed at sign-off as the function's read, from ``A_CLK`` or ``B_CLK`` into the
wrapper's read register, and its writes and read requests as setup and hold against the BIST clock pins. ``A_BIST_EN``
and ``B_BIST_EN`` have no timing arc in the Liberty. The memory's datasheet asks for no operation in the clock before
and after either changes, and the test keeps that window. A selected memory's functional enables are held low from
the clock before ``BIST_EN`` rises to the clock after it falls, so the function makes no access to it for the whole
test. The testbench asserts this window at every memory. While ``scan_mode`` is high every ``BIST_EN`` is held low.

A sample bank is tested as the function uses it: port A writes (``A_BIST_WEN``) and port B reads
(``B_BIST_REN``). ``A_BIST_REN``, ``B_BIST_WEN`` and ``B_BIST_DIN`` stay at 0. A waypoint memory reads and writes on
its single port.

The controller registers every operation (valid, read or write, address, polarity, background and element) and
broadcasts it to the compare stages, which register it again beside their memory and drive the memory's BIST inputs
from those registers. The word is formed in the stage from the background, the polarity and the address's lowest
bit, so 14 bits of operation (valid, write, address, polarity and background), the enables and each memory's
select cross the strips. A read's data is taken by the wrapper's read register two clocks after the stage drives the
operation, and the stage compares it in the next clock with the expected word, formed from the read's own background,
polarity and address, which the stage has delayed to match. The stage forms one word at a time, the expected one in
a clock that compares and else the one to write. A compare falls two clocks after its read, where the test drives a
read or nothing, except after the last reads of a background, which is why two idle clocks follow each background. At
the first read that differs in a selected memory the stage
keeps the bits that differ (read data XOR expected word) and signals the failure to the controller, which keeps the
address, element and background of that read. Later failures of the memory are not recorded.

The failing bits are read back through the stages: a read of ``MBIST_BITS_LO`` or ``MBIST_BITS_HI`` of a memory has
its stage put that word of its bits on a chain of 32 OR gates a stage, which runs along the strip (banks 7 to 4,
banks 3 to 0 and the waypoint memories 2 to 0). The chains of the two lower strips are ORed in the channel between
them, and that word with the chain of banks 7 to 4 in the logic band. A stage puts its word on the chain only if it
has failed. The stages take the choice at the end of the access's decode clock, the register file takes the chains'
word into a register of its own a clock later, and answers from that register the clock after, so that each part is
one clock's path. Each link of the chains, and the lower strips' word, is kept as written through synthesis, so that
only one word crosses each strip.

The controller's and the stages' registers are clocked through ``rte_clock_gate`` gates that are closed while no test
runs, except for the ``MBIST_CTRL`` and result registers, which load only on a start, a write or a first failure.
The stages' gates sit behind one gate a strip (*Clock gates*). A
stage passes the read register to its compare only in a compare clock, so that the idle stage does not switch with the
function's reads. A sample bank's read register keeps the function's 24 bits of a sample on the free clock, and loads
its upper 8 bits, which only the test compares, through the stage's operation gate, so that the function does not
clock them.

The edges below count from the clock edge at which the register file takes the ``MBIST_CTRL`` write that starts
the test. A stage drives its memory's pins from its registers, so the memory acts on them at the next edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - The start is taken, and ``SELECT`` is fixed until ``DONE``
   * - 1
     - ``BUSY`` rises, ``DONE``, ``FAIL`` and the results clear, and every beat launched from edge 2 on carries zero
       data for every element
   * - 2
     - The stages hold the selected memories' functional enables low
   * - 3
     - ``BIST_EN`` rises at the selected memories
   * - 4 to 17,935
     - The 17,920 operations, one an edge, with two idle edges after each of backgrounds 0 to 5 (background ``b``
       starts at edge ``4 + 2,562 b``), ending with r0 of background 6 at address 255
   * - 17,937
     - ``BIST_EN`` falls
   * - 17,938
     - The functional enables are released, and the last read is compared
   * - 17,939
     - ``DONE`` rises, ``BUSY`` falls, and every result is final

A failing read that a stage drives at edge ``k`` is compared at ``k + 3``, where the stage keeps its bits, and the
controller keeps its address, element and background and sets its ``FAIL`` bit at ``k + 4``.

Power
~~~~~

All eleven memories are tested at once. Each clock every selected memory makes one access, against one read a clock
and one write every 32nd clock in a sample bank, and a few waypoint reads an update, in the function. From the
kit's typical Liberty, the eleven memories take about 54 mW during a test (a bank 29.7 pJ, a waypoint memory 56.5 pJ
an access on average), against about 13 mW in the workload. This is an estimate from the memories' Liberty tables.
During a test every element is muted, so the tiles' lanes stop. The macro's power and static drop with the test
running are reported by the variant sign-off whose workload is the test (``make power-mbist``).

Test outcomes
~~~~~~~~~~~~~

While a test runs:

- Every element is muted from edge 2, whether frames run or not, and each element's mute history is held as if
  ``dac_mute`` had been high at every frame start. ``dac_strobe`` keeps the beats of each frame that carries a set,
  and ``dac_data`` is zero. The first eight frames that start at or after the edge at which ``DONE`` rises also carry
  zeros, and then the mutes follow ``dac_mute`` again, by the rule in Mutes.
- The stream, ``sweep_trigger``, ``dac_frame`` and the APB registers work as usual. Writes of samples to a selected
  bank and of a committed waypoint to a selected waypoint memory are lost, and reads of a selected memory return the
  test's data to the window and the sequencer.
- A memory that is not selected works as usual.

After a test each selected memory that passed holds zero in every word, since background 6 ends with r0. A failing
memory holds what its faults leave. The sample history (every sample accepted before ``DONE`` is set in a tested
bank) and the scenario (the waypoints, and the sequencer state that loads from them) are therefore not what the
function left. The macro's registers other than the test's are unchanged, and so are the tiles' configuration
registers, but steps made from test data can set the tiles' ``STATUS.TAP_CLAMP`` and ``STATUS.DELAY_CLAMP``.

A test made after ``rst_n`` and before the first ``stream_valid`` leaves nothing to restore but the waypoints. Load
them after ``DONE`` and start the stream no earlier than 40 clocks after ``DONE`` (eight frames of mute), and the
outputs follow the model from the first sample, as after any reset. After a test made while the stream ran, reload
the waypoint memory and assert ``rst_n``. The outputs then follow the model from the first sample after the reset.

``rst_n`` in a test ends it at once. The memories return to the function as ``rst_n`` falls, with undefined contents,
and ``MBIST_STATUS`` reads zero after the reset. ``presetn`` alone does not stop a test. Scan must not be used during
a test: ``scan_mode`` and ``scan_en`` give the test's registers to the scan chains, so a test in progress is lost and
its results are undefined. In scan shift and capture every ``BIST_EN`` is low and the memories' functional enables
are driven by scan registers, so the memories may be read and written, and their contents after a scan test are
undefined. A gate-level simulation that clocks the BIST clock pins takes the kit model's fixed delay from them to
``A_DOUT`` and ``B_DOUT`` (1.0 ns), which no SDF arc annotates; static timing is the check of those paths.

Size
----

The first synthesis of the full RTL (commit ``3e3015e``, slow corner, before scan) gave these counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Plan
   * - ``rte_tile``
     - 29,819
     - 3,897
     - 433,108
     - 19,000
   * - ``wrangel_rte``, own logic and 11 SRAMs
     - 10,676
     - 3,321
     - 226,828 and 1,049,675
     - 11,000
   * - Whole macro
     - 129,952
     - 18,909
     - 3,008,935
     - about 87,000

The tile is larger than planned because the lane alone takes 13,600 cells: three Horner multiplies by the 10-bit fraction on I
and on Q, four 15 by 12 bit rotation products and two 16 by 16 bit gain products, each pipelined for the clock. The
same synthesis gave 26,436 cells for a tile with ``ELEMENTS`` = 1 and 46,169 with ``ELEMENTS`` = 3. One element a
tile would come nearest the planned size, but four tiles would then drive four elements, not eight. ``ELEMENTS``
stays at 2, the only value that gives the eight elements of the function with four tiles.

Only ``ELEMENTS`` = 2 is built and verified. At any other value ``rte_tile`` stops elaboration with an error that names
the value and the supported value, in synthesis, in simulation and in the sign-off reads of the RTL. Two parts of the
design assume two elements a tile. The DAC framing (the beat table above) and the tile's output framing, which sends
element 0 first and element 1 two clocks later, have no place for one element a tile or for three. With three elements
the path unit also has more paths to compute in each step, and ``ref_valid`` can come about 250 clocks into the
256-clock update, later than the 16 clocks before the next boundary that *Wrangel-RTE interface* (Tile bus timing)
allows. The counts for one and three elements above come from before this guard. The finding is row C8 of *Design
review* (Review of the specification's changes).

Floorplan
---------

The RTL was frozen at commit ``d92a96d``, and the outline below was fixed with it. The outline is derived by
``flow/plan.tcl`` from the synthesized areas, with flip-flops counted as their scan versions and synthesis buffers
left out.

- The tile core is its cell area (481,631 um2) over 58%. Its margins are 3.84 um (whole sites) and 3.78 um (whole
  rows).
- The die is four tiles and three channels wide, and 1.6 times as wide as it is high. The band below the tiles must
  hold the macro's own cells (270,004 um2) and the memories (1,049,675 um2) at 52%. A wider tile is shorter and
  widens the die, so one tile width meets both. The die margin is 20 um.
- This gives a tile of 762.72 x 1107.54 um, a die of 3150.24 x 1969.38 um and a band of 816.48 um below the tiles.
  The channels between tiles are 19.68 um.
- Four banks (4 x 702.83 um with 10 um gaps) fit the core width of 3,109.9 um, so every strip holds four banks. Each
  strip has a 40 um channel above it for its wrapper's registers, which leaves a logic band of 306.9 um under the tiles.

The tiles sit in a row along the north edge, west to east. Every memory is flipped (``MX``) so that its pins face
north. From the south edge up come the waypoint strip, banks 0 to 3 and banks 4 to 7. The stream, sweep, APB, clock,
reset and scan ports are on the west edge, and the DAC ports on the east edge, with the DAC port registers held within
80 um of it. In each channel the read-capture registers are fixed over their memory pins in the first three rows, and
the registers of each memory's test stage in the rows above them, over the memory pins that they drive or the
read-capture registers that they read, with their rows filled to at most half. The placer leaves the rest of the
channel to the wires that cross it. The memory test controller is held to a region at the middle of the logic band's
south edge, over the strips' common centre, from which its broadcast reaches the stages at both ends in about the same
wire. Placement regions are not used in the channels, because the legalizer keeps every other cell out of a region,
and the clock tree's leaves for the stages then stood 300 to 400 um away. In each tile the lane takes the southern
half, with its pipeline registers from tap select to rotation output fixed in 24 bit-sliced columns of 30 um, in the
order of the ``win_`` pins and with stages running north. The path unit and registers fill the northern half.

The tile routes signals on Metal1 to Metal4 and has its supply grid on Metal5 (2.0 um straps at 50.4 um). The macro
adds Metal5 and TopMetal1 for signals and its grid (2.2 um TopMetal1 straps at 75.6 um), with Metal5 straps across
the memories' Metal4 supply pins. TopMetal2 is left for the chip. The static drop limit of 3% per rail is shared as 2%
in the tile and 1% in the macro.

Fill
~~~~

Each level fills the layers that it owns, so that a chip team can take the macro without filling inside it. Fill is
drawn on the kit's filler datatype in the level's own top cell, after the layout is finished, and the database holds
none of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers filled
     - Where
   * - ``rte_tile``
     - Activ, GatPoly, Metal1 to Metal5
     - Inside its outline
   * - ``wrangel_rte``
     - Activ, GatPoly, Metal1 to Metal5
     - Outside the tiles and, below Metal5, outside the memories
   * - ``wrangel_rte``
     - TopMetal1
     - Everywhere, over the tiles and memories too
   * - The chip
     - TopMetal2
     - Over the macro, with the chip's own grid

The tile owns Metal5 because its grid is there. TopMetal1 carries the macro's straps, so the macro fills it over the
tiles as well. TopMetal2 stays empty in the macro, since the chip routes and fills it.

The kit's own fill scripts, read in place, draw the Activ, GatPoly and TopMetal1 fill. The fill stage cuts the fill
of Metal1 to Metal5 itself from each layer's free space, at the rules that it reads from the kit's deck. These
keep-outs apply to both:

- Fill stays 1.5 um inside the level's outline, so that fill on both sides of an edge keeps the kit's fill spacing.
- Activ and GatPoly fill stay 1.1 um off every cell, memory and tile, which is the kit's largest spacing of device
  fill to wells, diffusion and poly. No device layer is drawn over a cell.
- Metal1 to Metal4 fill stays 1.0 um off the memories, whose own wiring uses those layers. Metal5 and TopMetal1
  fill may pass over them, as the macro's straps do.
- In the macro, fill below TopMetal1 stays 1.5 um off the tiles, which carry their own.

A layer's free space is the fill area less the keep-outs and less the layer's wires, pins and vias grown by 0.42 um.
The stage cuts it into strips along the layer's routing direction (Metal1, Metal3 and Metal5 horizontal, Metal2 and
Metal4 vertical). A strip is at most 5 um long, and consecutive strips are 0.42 um apart. Free space over 5 um wide
is split across the routing direction into strips 3.39 um apart, so that an open area fills to 55%. Each strip is then
trimmed to the 1 um minimum width. Where a trimmed strip still has a neck or a gap that the kit's Euclidean width and
space checks would flag, or merges with another into a shape over 5 um, the stage cuts it at that point and trims
again. It fails if any remain after eight
rounds, or if a shape is over 5 um, off the kit's 5 nm grid or outside the free space.

.. list-table::
   :header-rows: 1

   * - Rule of the kit's deck
     - Kit's limit
     - Drawn
   * - Filler width (MnFil.a1)
     - At least 1.0 um
     - 1.0 to 5.0 um
   * - Filler size (MnFil.a2)
     - Bounding box at most 5.0 um
     - Strips of up to 5.0 x 5.0 um
   * - Filler to filler (MnFil.b)
     - At least 0.42 um
     - 0.42 um along the routing direction (0.43 um where a neck or gap is cut), 3.39 um across it in open areas
   * - Filler to metal (MnFil.c)
     - At least 0.42 um
     - 0.42 um, grown as a square, so at least 0.42 um in every direction
   * - Filler to TRANS (MnFil.d)
     - At least 1.0 um
     - 1.0 um
   * - Global density (Mn.j, Mn.k)
     - 35% to 60%
     - Open areas at 55%
   * - Window density in 800 um windows (MnFil.h, MnFil.k)
     - 25% to 75%
     - Open areas at 55%

The open area's 55% is the global maximum of 60% less 5 points of margin, and it sets the spacing across the routing
direction: 5 / 5.42 x 5 / (5 + 3.39) = 0.55. Free space up to 5 um wide is filled solid, so the density can be higher
locally. Metal5 over the memories, between the macro's straps, reaches 77% over their area, while its highest window
stays at 60%. Every layer of both levels meets the global and window rules, and the integration notes give each
layer's density with its run.

The density rules hold a whole die to global minimums. Each level is held to those of the layers that it fills, and
a global rule on a layer that the level leaves to the level above (TopMetal1 and TopMetal2 in the tile, TopMetal2 in
the macro) is listed with its figure as open in the level's density run.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port is registered on both sides of the boundary. The macro's part of a path is a register in the logic
band and up to 1.1 mm of buffered wire to the farthest pin of an outer tile, and gets 4.5 ns. The tile keeps
7.518 - 0.226 - 4.5 = 2.79 ns for its port buffer, local wire and register setup. In ``shift`` each side has 20 ns.

Changes after the RTL freeze
----------------------------

The RTL was frozen at commit ``d92a96d``. Every later change to it is listed here, with the logic that it adds and the
proof of that.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Change
     - Reason
     - Logic added
     - Proof
   * - ``rte_tile`` stops elaboration at any ``ELEMENTS`` but 2 (a constant function with ``$fatal``)
     - *Design review*, Review of the specification's changes, row C8
     - None
     - Synthesis of the changed RTL at ``ELEMENTS`` = 2, with the project's script and 4 threads, gives a netlist
       byte for byte equal to that of the frozen RTL (SHA-256 ``443c0538...``). The equivalence checker proves the
       frozen netlist's ``rte_tile`` equal to the changed RTL in 11 s (86 compare points, scan held off). At 1 and 3,
       synthesis, Verilator, the simulator and ``read_slang`` each stop with the message.
   * - ``rte_tile_regs`` (``u_regs`` of the tile) clocks its shadow set and its active set through the gates
       ``u_shadow_gate`` (enable: a register write) and ``u_active_gate`` (enable: ``step_start && commit_pending``),
       and gets a ``scan_en`` input from the tile's port
     - *Power attribution and clock gating plan of release 1.3*, Clock gates. The unit takes 3.694 mW of the tile's
       40.958 mW at sign-off (run r16, workload, typical corner). Its 624 shadow and active bits load in 0.3% and
       0.1% of the workload's clocks, and their clock pins take 3.45 mW.
     - Two clock gates, one ``resetting`` flip-flop, and an OR with it in each enable
     - See the row of ``rte_path_unit``, whose proofs take the whole tile
   * - ``rte_path_unit`` (``u_path``) clocks its step words, sum, products, transmit terms, computed ends, boundary
       registers and accumulators through seven gates, whose enables are ``scn_valid``, ``square_valid``,
       ``root_bit_valid``, ``combine_valid && combine_target == 0``, ``clamp_valid``, ``boundary`` and
       ``boundary || advance``, and passes ``scan_en`` to ``u_isqrt``
     - *Power attribution and clock gating plan of release 1.3*, Clock gates. The unit with its square root takes
       9.174 mW at sign-off. The 1,222 gated bits load in 0.4% to 35% of the workload's clocks, and their clock pins
       take 5.82 mW.
     - Seven clock gates, one ``resetting`` flip-flop, and an OR with it in each enable. The tile's synthesis grows
       from 29,819 to 29,884 cells (433,108 to 433,660 um2) for all three units, with 3,900 flip-flops and 11 gates.
     - Three proofs of the tile, each scan input held at 0. The tile's netlist, with each gate taken as the enable of
       its registers and the three ``resetting`` flip-flops held at their value out of reset, equals the frozen RTL
       register by register (11,809 compare points, 47.6 s). The same netlist equals the changed RTL register by
       register, gates as cells (11,818 points, 37.5 s). The unchanged netlist acts as the frozen RTL from some
       power-up, registers free (11,818 points, 57.3 s). The checker cannot pair a ``resetting`` flip-flop, which the
       frozen RTL lacks, so no single paired proof covers the netlist with them.
   * - ``rte_isqrt`` (``u_path.u_isqrt``) clocks ``pending``, ``remainder`` and ``root`` through ``u_data_gate``
       (enable: ``start || busy``), and gets a ``scan_en`` input
     - *Power attribution and clock gating plan of release 1.3*, Clock gates. The 106 data bits load in 35% of the
       workload's clocks, and their clock pins take 0.38 mW.
     - One clock gate, one ``resetting`` flip-flop, and an OR with it in the enable
     - See the row of ``rte_path_unit``
   * - ``rte_sequencer`` (``u_sequencer``) clocks its step state through ``u_step_gate`` (enable: ``update_now``),
       and gets a ``scan_en`` input from the macro's port
     - *Power attribution and clock gating plan of release 1.3*, Clock gates. The unit takes 2.687 mW of the macro's
       own 38.36 mW at sign-off. Its 440 step bits load in 0.6% of the workload's clocks, and their clock pins take
       2.36 mW.
     - One clock gate, one ``resetting`` flip-flop, and an OR with it in the enable
     - The module's netlist, with the gate as an enable, ``resetting`` held out of reset and ``scan_en`` at 0, equals
       the frozen module register by register (1,701 compare points, 1.2 s), and equals the changed module with the
       gate as a cell (1,704 points, 6.8 s). The whole macro, tiles and memories as boxes, acts as the frozen macro
       from some power-up, registers free (14,602 points and 15 boxes, 15.6 s). The macro is not paired whole,
       because the scan bypass of its reset synchronizers keeps its clears from counting as plain, which pairing a
       flip-flop that stores the complement needs.
   * - ``rte_regs`` (``u_regs`` of the macro) clocks the access payload, the answers with the tile address and data,
       and the written registers through ``u_access_gate`` (enable: ``start``), ``u_answer_gate`` (enable:
       ``state == Decode || (state == WaitTile && tile_ready)``, in release 1.4 also ``state == WaitChain || state ==
       WaitResult`` for the memory test's result words) and ``u_write_gate`` (enable:
       ``state == Decode && access_write``), and gets a ``scan_en`` input
     - *Power attribution and clock gating plan of release 1.3*, Clock gates. The unit takes 2.050 mW at sign-off.
       Its 321 gated bits load in 0.3% to 1.2% of the workload's clocks, and their clock pins take 1.74 mW.
     - Three clock gates, one ``resetting`` flip-flop, and an OR with it in each enable
     - Paired against the frozen module, gates as enables (1,404 compare points, 0.4 s), and against the changed
       module, gates as cells (1,407 points, 0.5 s), as for ``rte_sequencer``
   * - ``rte_dac_out`` (``u_dac_out``) clocks each tile's set through its own gate ``g_set[t].u_set_gate`` (enable:
       ``collect_valid[t]``), the hold register through ``u_hold_gate`` (enable: ``load_hold``) and the mutes through
       ``u_mute_gate`` (enable: ``frame_start``), and gets a ``scan_en`` input
     - *Power attribution and clock gating plan of release 1.3*, Clock gates. The unit takes 4.145 mW at sign-off.
       Its 280 gated bits load in 16% to 32% of the workload's clocks, and their clock pins take 1.08 mW.
     - Six clock gates, one ``resetting`` flip-flop, and an OR with it in each enable
     - Paired against the frozen module, gates as enables (1,522 compare points, 1.8 s), and against the changed
       module, gates as cells (1,525 points, 0.5 s), as for ``rte_sequencer``. Bits 0 and 2 of ``frame_zero``, which
       synthesis drops as unread, are kept in the proof's netlist so that they pair.
   * - ``rte_sample_buffer`` (``u_sample_buffer``) clocks the issue rows, lows and bases through ``u_issue_gate``
       (enable: ``accept``), and gets a ``scan_en`` input
     - *Power attribution and clock gating plan of release 1.3*, Clock gates. The unit takes 2.733 mW at sign-off.
       Its 60 issue bits load in 16% of the workload's clocks, and their clock pins take 0.25 mW.
     - One clock gate, one ``resetting`` flip-flop, and an OR with it in the enable. The macro's own synthesis grows
       from 10,676 to 10,782 cells for its four units, with 3,325 flip-flops and 11 gates.
     - Paired against the frozen module, gate as enable (1,336 compare points, 0.3 s), and against the changed
       module, gate as a cell (1,339 points, 0.4 s), as for ``rte_sequencer``

   * - ``rte_clock_gate`` keeps its own register ``resetting`` and holds the gate open during reset; the units'
       ``resetting`` registers and the ORs in their enables are removed (release 1.4)
     - *Design review*, Review of the clock gating plan, row G1: the fix is kept, with one register a gate instead of
       one a unit, so that no unit repeats it
     - One flip-flop a gate in place of one a unit: 11 in each tile instead of 3, and 11 in the macro's gated units
       instead of 4. Synthesis merges the registers of gates that share a reset and a clock.
     - ``make equiv-gates`` against release 1.2's RTL, each gate taken as its registers' enable and each gate's
       ``resetting`` held at its value out of reset: the whole tile register by register, the tile's netlist against
       the changed RTL, the whole tile with registers free, and ``rte_sequencer`` and ``rte_sample_buffer`` paired
       and against their netlists. ``rte_regs``, ``rte_dac_out`` and the whole macro are left out, since the memory
       test changes them. The free proofs hold the ``resetting`` registers too, so they no longer compare the clocks
       during reset, which the bench covers.
   * - The memory test: ``rte_mbist`` (``u_mbist``) and ``rte_mbist_compare`` (``u_test`` in each memory's
       wrapper) added; the wrappers drive the memories' BIST inputs and hold the functional enables low during a
       test; ``rte_regs`` gains ``MBIST_CTRL``, ``MBIST_STATUS`` and the result registers and takes one decoded route
       for its state machine and its tile bus; ``rte_dac_out`` mutes every element during a test (release 1.4)
     - *Design review*, Review of the memory test plan, row T1, with the fixes of rows T2 to T15
     - 63 registers in each bank's stage and 95 in each waypoint memory's, with three gates each; 274 in the
       controller with two gates; 12 in ``rte_regs``. Synthesis of the whole design grows from 130,318 to 136,490
       cells and from 18,925 to 20,108 registers (builds of commits ``93a3544`` and ``41c6ea0``).
     - ``make equiv-release-1-3`` proves the macro's own logic and the tile equal to release 1.3's RTL with the test
       never started, from a reset, under one assumption: no request reaches the test's addresses, which answer where
       release 1.3 ended with an error. The memories' BIST inputs other than ``A_BIST_EN`` and ``B_BIST_EN`` are not
       compared, because the memory takes them only while ``BIST_EN`` is high. The bench's runs of release 1.3 pass
       unchanged but for the register run's list of unused addresses (*Testbench cases*).
   * - A sample bank's upper 8 read register bits load through its stage's operation gate, and each stage's bits
       gate opens in compare clocks up to the first failure (release 1.4, after the layout)
     - Run record *Runs r29 to r32: the fill's timing, the power goal and release 1.4*: the 64 upper bits took
       0.37 mW on the workload, clocked and never read, and the bits gate's enable, the compare's whole depth before
       a gate's early clock, was the macro's worst path with the fill
     - None: the compare stage passes its operation clock to the wrapper, and the bits gate's enable is an AND of two
       registers
     - Not proved. The bench's memory test runs pass unchanged, and assertions check that a stage's bits hold the
       first failing difference from the clock after it and stay until the next clear.
   * - ``rte_clock_gate`` takes ``!rst_n`` as a term of the gate's enable and loses its ``resetting`` register; the
       bank wrapper's read register is two registers, one a clock; the gates' hold assertions are disabled under
       ``scan_en`` and the stage's own checks under ``scan_mode`` (release 1.5)
     - Run record *Runs r33 to r35: the memory test's clock gating and the gates' reset term*: the 46
       registers took 0.27 mW in the macro and 0.06 mW in each tile. *Design review*, rows T18, T20, T21 and R4
     - None: 46 flip-flops fewer in the macro and 11 in each tile
     - ``make equiv-gates`` against release 1.2's RTL, the paired proofs with ``rst_n`` held at 1 inside each gate
       module alone, the whole tile free with nothing held but scan, and ``make equiv-release-1-3`` against release
       1.3's RTL with the test never started, on the assumption that no register access reaches the test's addresses
   * - The stages' gates take their clock from one gate a strip, ``g_strip[0]`` to ``g_strip[2]`` (release 1.5)
     - The same run record: the function's clock tree reached the stages' 33 gates along the channels
     - Three clock gates and an OR, and a port and an assertion in each stage
     - The stages' assertion that the strip's gate is open whenever one of theirs is, in every bench run, and ``make
       equiv-release-1-3``, whose macro proof includes the strip gates with the test never started
   * - The APB slave and the register file read the other domain's reset copy from one register of their own
       clock (``rte_reset_sample``, ``u_clk_reset_pclk_sample`` and ``u_apb_reset_clk_sample``), in place of the reset
       synchronizer's output
     - *Design review*, rows S3, C1 to C8: the copy asserts out of step with the reading clock and reached several
       registers in one edge, so a reset near an edge could end a read OKAY with stale data or start an access on the
       previous payload
     - Two flip-flops without reset
     - ``make check-reset-crossings``, which finds no other register that reads the other domain's reset, the bench's
       reset races, and ``make equiv-release-1-3``, whose macro proof takes release 1.3 with the same change

The clock gates of release 1.3 are proved by ``make equiv-gates`` against the RTL of release 1.2 (commit
``8d5ba5d``), which it takes from the repository's history.
