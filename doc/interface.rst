Wrangel-RTE interface
=====================

This page gives what you see at the ports and registers of the macro (``wrangel_rte``) and of its tile (``rte_tile``).
Number formats and the arithmetic are in the specification (*Wrangel-RTE specification*). Sizes below are for
``ELEMENTS`` = 2, the delivered value. Every signal is active high unless its name ends in ``_n``.

Macro ports
-----------

Every input is sampled, and every output is launched, by the rising edge of its clock. Budgets are counted from the
mean clock arrival at the macro's registers and apply in the ``func`` and ``capture`` modes. In ``shift`` every port
has 10 ns in and out.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - Sample clock, 133 MHz (7.518 ns)
   * - ``pclk``
     - in
     - 1
     -
     - west
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     -
     - Reset of the ``clk`` domain
   * - ``presetn``
     - in
     - 1
     - async
     - west
     -
     - Reset of the ``pclk`` domain
   * - ``stream_valid``
     - in
     - 1
     - ``clk``
     - west
     - 3.0 ns
     - A transmit sample is on ``stream_i`` and ``stream_q``
   * - ``stream_i``, ``stream_q``
     - in
     - 12 each
     - ``clk``
     - west
     - 3.0 ns
     - Transmit sample, two's complement
   * - ``sweep_trigger``
     - in
     - 1
     - ``clk``
     - west
     - 3.4 ns
     - Restart the scenario at the next update
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - west
     - 10 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - west
     - 10 ns
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - 10 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - west
     - 10 ns
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - west
     - 10 ns
     - Transfer done, transfer failed
   * - ``dac_frame``
     - in
     - 1
     - ``clk``
     - east
     - 4.9 ns
     - First beat of a DAC frame
   * - ``dac_mute``
     - in
     - 8
     - ``clk``
     - east
     - 4.9 ns
     - Force element output to zero, bit per element
   * - ``dac_data``
     - out
     - 48
     - ``clk``
     - east
     - 4.9 ns
     - Two element samples a beat
   * - ``dac_strobe``
     - out
     - 1
     - ``clk``
     - east
     - 4.9 ns
     - The beat carries a new sample
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in ``func``
     - west
     - 10 ns in ``shift``
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11 each
     - ``clk`` or ``pclk`` in ``shift``
     - west
     - 10 ns in ``shift``
     - Scan chains; ``scan_out`` is tied low in the RTL

Elements are numbered ``2*t + e`` for element ``e`` of tile ``t``, tile 0 at the west end.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - ``scan_in[2*t+c]`` to ``scan_out[2*t+c]``, ``c`` = 0, 1
     - ``clk``
     - chain ``c`` of tile ``t``
   * - ``scan_in[8]``, ``scan_in[9]``
     - ``clk``
     - the macro's own ``clk`` registers
   * - ``scan_in[10]``
     - ``pclk``
     - the APB slave's registers

Tile ports
----------

All signal pins of ``rte_tile`` are on its south edge. Every input and output is registered inside the tile, so a
path across the tile boundary ends or starts at one register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Clock, synchronized reset from the macro
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 2, 2
     - Scan
   * - ``win_valid``
     - in
     - 1
     - A window is on ``win_data``
   * - ``win_scatterer``
     - in
     - 1
     - Scatterer of the window
   * - ``win_slot``
     - in
     - 2
     - Lane slot of the window, 0 to 3
   * - ``win_base``
     - in
     - 11
     - Window base of the scatterer for this update
   * - ``win_data``
     - in
     - 192
     - Eight samples, ``win_data[24*k +: 24]`` = ``{q, i}`` of sample ``n - win_base - k``
   * - ``scn_update``
     - in
     - 1
     - First window (slot 0) of the first sample of an update
   * - ``scn_valid``
     - in
     - 1
     - A scenario word is on ``scn_data``
   * - ``scn_index``
     - in
     - 3
     - ``{scatterer, field}``: field 0 to 2 are x, y, z, field 3 the gain
   * - ``scn_data``
     - in
     - 32
     - Position, sign-extended, or gain in bits 15:0
   * - ``scn_restart``
     - in
     - 1
     - The step being sent starts a scenario
   * - ``cfg_sel``
     - in
     - 1
     - The configuration access is for this tile
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1 each
     - Configuration access and direction
   * - ``cfg_addr``
     - in
     - 8
     - Register byte address within the tile
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ready``
   * - ``cfg_ready``
     - out
     - 1
     - The access is done
   * - ``ref_valid``
     - out
     - 1
     - The tile's minimum delays for the next update are on ``ref_base0``, ``ref_base1``
   * - ``ref_base0``, ``ref_base1``
     - out
     - 11 each
     - Smallest clamped integer delay minus one, per scatterer
   * - ``out_valid``
     - out
     - 1
     - An element sample is on ``out_i``, ``out_q``
   * - ``out_element``
     - out
     - 2
     - Element within the tile
   * - ``out_i``, ``out_q``
     - out
     - 12 each
     - Element sample
   * - ``elem_mute``
     - in
     - 2
     - Element mute as sampled at the last frame start. Both high stop the lane clock

Tile bus timing
~~~~~~~~~~~~~~~

- A window is valid for one clock. Each sample brings four windows on consecutive clocks, slots 0 to 3, for the
  (element, scatterer) pairs (0, 0), (0, 1), (1, 0) and (1, 1); slots 0 and 2 carry scatterer 0, slots 1 and 3
  scatterer 1.
- ``scn_update`` is high with the slot 0 window of sample ``64u``. On it the tile moves its computed ends into the
  interpolators.
- The eight words of the step made at boundary ``u`` follow ``scn_update`` of that boundary, starting 1 to 16 clocks
  after it, in index order, one a clock. On word 7 the tile copies its shadow configuration registers into the active ones and starts computing the
  step's paths. ``scn_restart`` is high with every word of a restart step.
- ``ref_valid`` is high for one clock when the paths of a step have been computed, at least 16 clocks before the
  boundary valid of the next update.
- A configuration access is high on ``cfg_valid`` for one clock. The tile answers with ``cfg_ready`` (and
  ``cfg_rdata`` for a read) two clocks later, because both ports are registered inside the tile. ``cfg_rdata`` is zero when ``cfg_ready`` is low.
- An element sample leaves on ``out_valid`` in the clock after its second scatterer has been added.

Registers
---------

The registers are reached over APB3 at byte addresses, 32 bits wide. An access that no reset meets crosses to the
``clk`` domain and takes 7 to 10 ``pclk`` cycles from its setup phase to the edge that samples ``apb_pready``.
``apb_prdata`` and ``apb_pslverr`` are zero while ``apb_pready`` is low. An address that is not listed ends with
``apb_pslverr`` and reads as zero. Fields that are not listed read as zero, and writes to them are ignored. Signed
fields read back sign-extended. Every register resets to zero.

Macro registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Function
   * - 0x0000
     - ``CTRL``
     - RW
     - 0 ``RUN``
     - Scenario runs. Steps made while it is 0 have zero gain
   * - 0x0004
     - ``STATUS``
     - RW1C
     - 0 ``STREAM_EARLY``, 1 ``STREAM_LATE``, 2 ``FRAME_MISS``, 3 ``FRAME_EARLY``
     - Sticky, a write of 1 clears the bit
   * - 0x0008
     - ``SAMPLES``
     - RO
     - 11:0
     - Samples written since ``rst_n``, saturating at 2,048
   * - 0x000C
     - ``COMMIT``
     - WO
     - 0
     - A write of 1 makes every tile copy its shadow registers into the active ones with the next step. Reads as 0
   * - 0x0010, 0x0014, 0x0018
     - ``TX_X``, ``TX_Y``, ``TX_Z``
     - RW
     - 25:0 signed
     - Transmit point, 1/64 mm
   * - 0x001C
     - ``DELAY_SCALE``
     - RW
     - 23:0
     - Samples per position unit, units of 2^-40
   * - 0x0020
     - ``PHASE_SCALE``
     - RW
     - 31:0
     - Turns per position unit, units of 2^-32. The lane rotates by +``PH``, so for an echo whose phase lags with
       its path, write 2^32 minus 2^32 x (1/64 mm) / wavelength
   * - 0x0024
     - ``DELAY_OFFSET``
     - RW
     - 21:0
     - Samples, units of 2^-16
   * - 0x0028
     - ``FRAME_WAIT``
     - RO
     - 1:0
     - Clocks that the last set sent waited for its frame, 0 to 3, saturating
   * - 0x0100 to 0x0114
     - ``WP_DATA0`` to ``WP_DATA5``
     - RW
     - 31:0
     - Waypoint staging register, bits ``32*k`` to ``32*k+31``. Writing ``WP_DATA5`` commits it
   * - 0x0118
     - ``WP_ADDR``
     - RW
     - 7:0
     - Waypoint address of the next commit
   * - 0x0200
     - ``MBIST_CTRL``
     - RW
     - 10:0 ``SELECT``, 31 ``START``
     - Memories to test, bit ``m`` for memory ``m``. A write with ``START`` set starts a test of them. ``START``
       reads as 0. Written only while no test runs
   * - 0x0204
     - ``MBIST_STATUS``
     - RO
     - 0 ``BUSY``, 1 ``DONE``, 26:16 ``FAIL``
     - ``BUSY`` while a test runs. ``DONE`` from its end to the next start. ``FAIL`` bit ``m``: memory ``m`` failed
       in the last test, set at its first failing read
   * - 0x0300 + 0x10 * ``m``
     - ``MBIST_FAIL_AT``
     - RO
     - 7:0 ``ADDRESS``, 10:8 ``ELEMENT``, 14:12 ``BACKGROUND``
     - Where memory ``m`` first failed in the last test
   * - 0x0304 + 0x10 * ``m``, 0x0308 + 0x10 * ``m``
     - ``MBIST_BITS_LO``, ``MBIST_BITS_HI``
     - RO
     - 31:0
     - Bits 31:0 and 63:32 that differed at that read (read data XOR expected word). ``MBIST_BITS_HI`` is zero for
       a sample bank

Memory ``m`` of the test registers is ``u_bank0`` to ``u_bank7`` for ``m`` = 0 to 7 and ``u_waypoint0`` to
``u_waypoint2`` for ``m`` = 8 to 10 (``m`` up to 10, so the result registers end at 0x03A8). A start clears
``FAIL`` and every memory's result registers, and a memory that passed, or was not selected, reads zero there. The
test, its length and its effects are given in the specification's Memory test.

``TX_X`` to ``DELAY_OFFSET`` are written to every tile at once and read from tile 0. The waypoint memory is written
only through the staging register, and reads of ``WP_DATA0`` to ``WP_DATA5`` return the staging register.

Tile registers
~~~~~~~~~~~~~~

Tile ``t`` is at 0x1000 + 0x100 * ``t`` (tiles 0 to 3). The offsets below are also the ``cfg_addr`` values.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Function
   * - 0x00 + 0x10 * ``e``, +0x4, +0x8
     - ``E_X``, ``E_Y``, ``E_Z`` of element ``e``
     - RW
     - 25:0 signed
     - Element position, 1/64 mm
   * - 0x80
     - ``STATUS``
     - RW1C
     - 0 ``TAP_CLAMP``, 1 ``DELAY_CLAMP``
     - Sticky, a write of 1 clears the bit
   * - 0xC0, 0xC4, 0xC8
     - ``TX_X``, ``TX_Y``, ``TX_Z``
     - RW
     - 25:0 signed
     - This tile's copy of the transmit point
   * - 0xCC, 0xD0, 0xD4
     - ``DELAY_SCALE``, ``PHASE_SCALE``, ``DELAY_OFFSET``
     - RW
     - as above
     - This tile's copy of the constants
   * - 0xFC
     - ``COMMIT``
     - WO
     - 0
     - Copy the shadow registers into the active ones with the next step. Reads as 0

A write through the tile's own address changes that tile alone. Element positions, the transmit point and the
constants are double-buffered: a write changes the shadow register, which is read back. A write of 1 to the macro's
``COMMIT`` (a broadcast write to tile offset 0xFC) marks the shadow registers, and the active copy takes them when the
next scenario step reaches the tile (on its word 7), so that a position written as x, y and z never takes effect half
written. Until the first commit after reset the active registers are zero.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB commit and sequencer load on the waypoint memory
     - The sequencer goes first. The commit waits, so a load reads the whole old or the whole new waypoint. A commit
       that ends more than 32 clocks before a boundary valid is seen by the loads of that boundary. One that ends within
       32 clocks may be seen at that boundary or the next.
   * - Stream write and window reads on a bank
     - Never meet at one row: the reads use rows that the write of the next sample does not touch.
   * - ``COMMIT`` and update boundary
     - A commit whose APB transfer ends more than 32 clocks before a boundary valid is used from the step made at that
       boundary, and one that ends more than 32 clocks after it from the next step. One that ends within 32 clocks
       before or after it may take effect at either step. A shadow write that ends in that window while a commit
       waits may be taken with the commit or left for the next one. Writes to shadow registers never change a step
       by themselves.
   * - ``CTRL.RUN`` and update boundary
     - A write whose APB transfer ends more than 32 clocks before a boundary valid acts at that boundary. One that
       ends within 32 clocks before or after it acts at that boundary or the next.
   * - Mute and lane clock gate
     - ``elem_mute`` carries the mutes as sampled at the last frame start, and the tile's gate follows it one clock
       later. A mute pulse between two frame starts therefore never stops a lane. Output samples of an element are
       zero for the frame in which its mute is sampled high and eight frames after it is released, and the tile
       holds its lane outputs off for 15 clocks after the lane clock restarts, so the order of a mute change against
       the gate is free.
   * - ``sweep_trigger`` and boundary
     - A trigger within four clocks of a boundary valid may act at that boundary or the next.
   * - ``rst_n`` alone
     - As in the specification's reset table. For an APB access waiting for the ``clk`` side, ``apb_pready`` and
       ``apb_pslverr`` rise at the second rising ``pclk`` edge after ``rst_n`` falls, and the master samples them at
       the third (each one edge later where ``rst_n`` falls within the setup time of the register that takes its
       copy). One that the ``clk`` side has already answered ends normally with its data. The first setup phase that
       the APB slave takes after the reset is sampled at the fourth rising ``pclk`` edge after ``rst_n`` rises, and
       that access works normally.
   * - ``presetn`` alone
     - The APB slave returns to idle. A write already requested completes whole or not at all in the ``clk`` domain,
       which starts no access from the second rising ``clk`` edge after ``presetn`` falls. The first setup phase taken
       after the reset is sampled at the third rising ``pclk`` edge after ``presetn`` rises.
   * - Both resets together
     - Everything restarts. The first APB access after both are released works normally.
   * - ``MBIST_CTRL`` write while ``BUSY``, or with ``START`` and ``SELECT`` zero
     - The write is ignored and ends with ``apb_pslverr``. A test that runs goes on. ``BUSY`` is taken in the clock
       in which the register file decodes the write, so a write in the clock in which a test ends may see either.
   * - Writes to ``MBIST_STATUS``, ``MBIST_FAIL_AT`` and ``MBIST_BITS_LO``, ``MBIST_BITS_HI``
     - Ignored, with no error, as for the other read-only registers.
   * - A read of the test's registers in the clock in which a memory's first failure is recorded
     - Either the old or the new value. ``FAIL`` is never set before that memory's ``MBIST_FAIL_AT`` and
       ``MBIST_BITS`` hold the failure, and ``DONE`` is set only once every result is final.
   * - Register accesses during a memory test
     - Every register, the tiles' included, is read and written as usual. A ``WP_DATA5`` write completes, but its
       waypoint is lost in a waypoint memory under test. ``COMMIT`` and ``CTRL.RUN`` act as usual.
   * - Stream, ``sweep_trigger``, ``dac_frame`` and ``dac_mute`` during a memory test
     - The stream is accepted and counted, and its samples are lost in the banks under test. A trigger acts on the
       sequencer, which loads test data from a waypoint memory under test. Frames run as usual, with every element
       muted, whether frames run or not: a frame that carries a set has ``dac_strobe`` high in its beats and
       ``dac_data`` zero. ``dac_mute`` is taken again from the frame that starts at the edge at which ``DONE`` rises,
       and the first eight frames that start at or after that edge carry zeros.
   * - ``rst_n`` during a memory test
     - The test ends as ``rst_n`` falls, the memories return to the function with undefined contents, and the test's
       registers read zero. The first access after the reset works normally.
   * - ``presetn`` during a memory test
     - The APB slave returns to idle and the test runs on. The first access after ``presetn`` is released works
       normally and reads the test's state.
   * - Both resets during a memory test
     - As ``rst_n``.
   * - ``scan_mode`` or ``scan_en`` during a memory test
     - Not allowed. The test's registers are scan registers, so the test is lost and its results are undefined.
