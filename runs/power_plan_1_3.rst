Power attribution and clock gating plan of release 1.3
======================================================

Release 1.2 (run r16, commit ``8d5ba5d``) takes 215.3 mW on the workload at the typical corner in functional mode.
Each tile takes 40.96 mW of it, the eleven memories 13.09 mW (an estimate, since their Liberty is typical-only) and
the macro's own cells 38.36 mW. This record gives where that power goes, and the clock gates and clock tree that
release 1.3 adds to cut it. Its tables come from ``make power-attribution`` on r16's sign-off power tables and stage
netlists, joined with ``make register-activity`` (the bench's workload run on the RTL, seed 1, 15,924 clock edges
after reset, of which 7,680 lie in the bench's throughput window).

Where the power goes
--------------------

.. list-table:: Power by class, r16, typical corner, workload (mW)
   :header-rows: 1

   * - Class
     - Tile cells
     - Tile
     - Macro cells
     - Macro's own
   * - Flip-flops
     - 3,897
     - 24.574
     - 3,321
     - 21.770
   * - Clock tree buffers
     - 1,032
     - 10.078
     - 892
     - 10.040
   * - Clock gates
     - 1
     - 0.006
     - 0
     - 0
   * - Logic from synthesis
     - 23,787
     - 4.577
     - 6,442
     - 0.762
   * - Repeaters and repair buffers
     - 4,512
     - 1.271
     - 5,226
     - 5.323
   * - Port buffers
     - 370
     - 0.217
     - 177
     - 0.036
   * - Hold buffers
     - 490
     - 0.097
     - 1,606
     - 0.380
   * - Logic rebuilt by repair
     - 641
     - 0.139
     - 365
     - 0.049
   * - Tie cells, antenna diodes
     - 1
     - 0
     - 4,997
     - 0
   * - Memories (estimate)
     - 
     - 
     - 11
     - 13.089
   * - Total
     - 34,731
     - 40.958
     - 23,026
     - 51.449

Flip-flops are 60% of the tile, and the clock tree another 25%. A flip-flop whose data never changes takes 5.71 uW
in the sign-off table (median of 1,159), and the table fits 5.36 uW plus 5.17 uW times the share of clocks in which
its output toggles. So most of a flip-flop's power is its clock pin. 1,170 of the tile's flip-flops (6.84 mW) and 902
of the macro's (5.11 mW) never toggle on the workload.

Note that the sign-off power run counts the clock pin's default internal power group on top of the matching
conditional one. The kit's Liberty gives 2.82 uW for an idle ``sg13g2_sdfrbpq_1`` at 133 MHz, and the same one
flip-flop read 5.81 uW with the kit's file and 2.88 uW with the default group deleted. The targets are set on the
sign-off figure, so the savings below are given in its terms, and the physical savings are about half of them.

.. list-table:: Cells added after synthesis (count / mW)
   :header-rows: 1

   * - Kind, stage
     - Tile
     - Macro
   * - Repeaters of timing-driven global placement (``rebuffer*``)
     - 3,387 / 0.734
     - 4,315 / 4.674
   * - Repair buffers of detailed placement (``fanout*``, ``load_slew*``, ``max_length*``, ``max_cap*``)
     - 178 / 0.096
     - 303 / 0.236
   * - Clock buffers (``clkbuf_*``; the macro's memory clock copies and DAC branch)
     - 1,032 / 10.078
     - 892 / 10.040
   * - Port buffers (``input*``, ``output*``, the tile chains' buffers)
     - 370 / 0.217
     - 177 / 0.036
   * - Repair buffers and rebuilt logic of the clock tree stage
     - 934 / 0.308
     - 608 / 0.200
   * - Hold buffers of the clock tree stage, global route and ECO
     - 490 / 0.097
     - 1,606 / 0.380
   * - Repair at global route and detailed route
     - 654 / 0.271
     - 362 / 0.256
   * - Tie cells and antenna diodes of the clock tree stage
     - 1 / 0
     - 4,997 / 0

Synthesis gave 29,819 tile cells and 10,665 macro cells. Removed synthesis buffers and inverters and the cells above
give the 34,731 and 23,026 placed cells. In the macro, 997 of the repeaters drive tile pins, so the window broadcast
takes 2.66 mW of the repeaters' 4.67 mW.

.. list-table:: Power by unit, own cells with the logic attributed by connectivity (mW)
   :header-rows: 1

   * - Tile unit
     - mW
     - Macro unit
     - mW
   * - ``g_lane[0].u_lane`` with ``u_farrow`` and ``u_rotator``
     - 15.422
     - ``u_window``
     - 12.954
   * - Clock tree
     - 10.078
     - Clock tree
     - 10.040
   * - ``u_path`` with ``u_isqrt``
     - 9.174
     - ``u_dac_out``
     - 4.145
   * - ``u_regs``
     - 3.694
     - ``u_sample_buffer``
     - 2.733
   * - ``win_data_q``
     - 1.691
     - ``u_sequencer``
     - 2.687
   * - Other input and output registers
     - 0.999
     - ``u_regs``
     - 2.050

A logic cell belongs to the unit that owns most of the registers or memories whose inputs it reaches through logic.
The lane's gate has 1,324 flip-flops and 231 clock buffers (3.95 mW) below it, and its enable stays high through
the whole workload, since no element is muted.

How often each register group loads
-----------------------------------

The share is of the clock edges after reset at which any bit of the group changes, over the whole run and in the
throughput window.

.. list-table:: Largest register groups of the tile (tile 0; the four tiles differ by less than 0.001)
   :header-rows: 1

   * - Group
     - Bits
     - Whole run
     - Window
   * - ``win_data_q``
     - 192
     - 0.627
     - 1.000
   * - ``u_regs.element_shadow``, ``element_position``, ``transmit_*`` and the scales
     - 624
     - 0.001
     - 0
   * - ``u_path.position``, ``step_gain``
     - 188
     - 0.012
     - 0.018
   * - ``u_path.delay_acc``, ``phase_acc``
     - 284
     - 0.137
     - 0.250
   * - ``u_path.computed_delay``, ``computed_phase``
     - 236
     - 0.011
     - 0.016
   * - ``u_path.delay_step``, ``phase_step``
     - 240
     - 0.002
     - 0.004
   * - ``u_path.u_isqrt`` data, ``delay_product``, ``phase_product``
     - 188
     - 0.348
     - 0.515
   * - ``u_path.magnitude``, ``square_*``
     - 130
     - 0.048
     - 0.072
   * - Lane pipeline (1,324 registers)
     - 
     - 0.611
     - 1.000

.. list-table:: Largest register groups of the macro
   :header-rows: 1

   * - Group
     - Bits
     - Whole run
     - Window
   * - ``u_window.pair_win_data``, ``centre_data``, ``rotate_data``, ``u_sample_buffer.strip_data``
     - 960
     - 0.627
     - 1.000
   * - ``u_sequencer.acc``, ``velocity``, ``gain``, ``remaining``, ``last``, ``index``
     - 440
     - 0.005
     - 0.008
   * - ``u_regs.staging``
     - 192
     - 0.002
     - 0
   * - ``u_dac_out.set_sample``
     - 192
     - 0.306
     - 0.500
   * - ``u_waypoint0`` to ``2.read_data``
     - 189
     - 0.004
     - 0.006
   * - ``u_dac_out.collect_sample``
     - 96
     - 0.611
     - 1.000
   * - ``u_window.report_base0``, ``report_base1``
     - 88
     - 0.001
     - 0

In the throughput window every bank is read in every clock, and about half the words read reach no tap of any
running lane. Which words a lane takes depends on the tap offsets that the tiles form seven clocks after the read, so
no enable can drop those reads earlier. 72 of the 84 waypoint reads are not used, but the memories' Liberty gives
them about 1 uW each on the workload, so nothing is gained there.

Clock gates
-----------

Every gate is an ``rte_clock_gate``, with ``scan_en`` on its test enable as the lane's gate has, so that every
flip-flop shifts in scan. Each gate's enable is the condition under which its registers load in the RTL, or the
OR of its registers' conditions where a gate serves several. The registers keep their own load conditions, so
with each gate read as an enable of its registers the changed RTL is the frozen RTL, and the equivalence checker
can pair every register. The saving is the clock pins' power in the sign-off table times the share of clocks in
which the gate is closed. The enable's share is estimated from the activity of the registers that it loads.

.. list-table:: Gates of the tile
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
     - Share open
     - Saving (mW)
   * - ``u_regs`` shadow
     - ``element_shadow``, ``transmit_shadow``, ``delay_scale_shadow``, ``phase_scale_shadow``,
       ``delay_offset_shadow``
     - 312
     - a register write (``request && write``)
     - 0.003
     - 1.76
   * - ``u_regs`` active set
     - ``element_position``, ``transmit_position``, ``delay_scale``, ``phase_scale``, ``delay_offset``
     - 312
     - ``step_start && commit_pending``
     - 0.001
     - 1.69
   * - ``u_path`` step words
     - ``position``, ``step_gain``
     - 188
     - ``scn_valid``
     - 0.02
     - 0.98
   * - ``u_path`` computed ends
     - ``computed_delay``, ``computed_phase`` of the four pairs
     - 236
     - ``clamp_valid``
     - 0.01
     - 1.15
   * - ``u_path`` boundary
     - ``delay_step``, ``phase_step``, ``gain``, ``end_min``
     - 294
     - ``boundary``
     - 0.004
     - 1.50
   * - ``u_path`` accumulators
     - ``delay_acc``, ``phase_acc``
     - 284
     - ``boundary || advance``
     - 0.16
     - 1.23
   * - ``u_path`` transmit terms
     - ``transmit_delay``, ``transmit_phase``
     - 83
     - ``combine_valid && combine_target == 0``
     - 0.006
     - 0.40
   * - ``u_path`` sum
     - ``sum``
     - 54
     - ``square_valid``
     - 0.05
     - 0.26
   * - ``u_path.u_isqrt`` data
     - ``pending``, ``remainder``, ``root``
     - 105
     - ``start || busy``
     - 0.35
     - 0.38
   * - ``u_path`` products
     - ``delay_product``, ``phase_product``
     - 83
     - ``root_bit_valid``
     - 0.35
     - 0.30

The tile's gates take 1,951 of its 3,897 flip-flops off the clock for most of the run, for 9.66 mW of clock pins.

.. list-table:: Gates of the macro
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
     - Share open
     - Saving (mW)
   * - ``u_sequencer`` step state
     - ``acc``, ``velocity``, ``gain``, ``remaining``, ``last``, ``index``
     - 440
     - ``update_now``
     - 0.006
     - 2.36
   * - ``u_regs`` writes
     - ``run``, ``staging``, ``waypoint_address``
     - 201
     - ``state == Decode && access_write``
     - 0.003
     - 1.08
   * - ``u_regs`` access capture
     - ``access_address``, ``access_write``, ``access_wdata``
     - 47
     - ``start``
     - 0.012
     - 0.26
   * - ``u_regs`` answers
     - ``response_rdata``, ``response_error``, ``cfg_addr``, ``cfg_wdata``
     - 73
     - ``state == Decode || (state == WaitTile && tile_ready)``
     - 0.012
     - 0.40
   * - ``u_dac_out`` set, one gate a tile
     - ``set_sample[t]``
     - 4 x 48
     - ``collect_valid[t]``
     - 0.31
     - 0.70
   * - ``u_dac_out`` hold
     - ``beat_hold``
     - 48
     - ``load_hold``
     - 0.32
     - 0.19
   * - ``u_dac_out`` mutes
     - ``mute_frames``, ``elem_mute``
     - 40
     - ``frame_start``
     - 0.16
     - 0.19
   * - ``u_sample_buffer`` issue
     - ``issue_row``, ``issue_row_prev``, ``issue_low``, ``issue_base``
     - 60
     - ``accept``
     - 0.16
     - 0.25

The macro's gates take 1,101 of its 3,321 flip-flops off the clock for 5.43 mW of clock pins. The clock buffers below
each gate stop with it, which the designed tile tree makes the rule (see below). With today's tree the buffers below
the tile's gated groups would take about a third of the tile tree's 10.1 mW.

Expected result, in the sign-off power's terms: each tile 41.0 mW less 9.7 mW of clock pins and 2 to 4 mW of clock
buffers, about 28 to 30 mW; the macro about 4 x 29 + 13.1 + 38.4 - 5.4 - 1.5, about 160 mW. Both are well under the
targets of 36.0 and 193.0 mW, so the groups below are left as they are.

.. list-table:: Groups examined and not gated
   :header-rows: 1

   * - Group
     - Reason
   * - Window path (``win_data_q``, ``rotate_data``, ``centre_data``, ``pair_win_data``, ``strip_data``, bank
       ``read_data``), lane pipeline, ``collect_sample``, ``dac_port_data``
     - They load in every clock of the throughput window.
   * - ``u_path.magnitude``, ``square_*``, ``delay_signed``, ``path_phase``; ``u_window.report_base*``,
       ``centre_scn_data``, ``pair_scn_data``; ``u_dac_out.collect_sample``; ``u_regs.tile_rdata``
     - The RTL loads them in every clock and reads them only under a valid. A gate would change what they hold
       between valids, which no register pairing can prove, and the targets are met without them.
   * - ``u_waypoint*.read_data`` (189 bits)
     - They load the memory's output in every clock. A gate would need a new register marking a read, and rests on
       the memory holding its output between reads, which the equivalence checker sees as a free input.
   * - Input registers ``cfg_wdata_q``, ``cfg_addr_q``, ``scn_data_q``, ``stream_port_i``, ``stream_port_q``
     - Their enable would come from a port within the input budget of 4.5 ns, for under 0.2 mW each.
   * - Groups of under 40 bits (flags, counters, the path schedule)
     - Each saves under 0.15 mW, about what its gate and enable logic cost.

Where the gates stand in the tree
---------------------------------

Each gate drives the whole tree of its registers, and no register of another group hangs below it. The layout
places a gate near its registers, and the tree builder builds each gated net's tree on its own. The gate's clock
therefore arrives earlier than its registers' by that tree, which is one to three buffer stages for 48 to 440
registers, about 0.15 to 0.45 ns at the slow corner, and the gate's own delay of 0.18 ns adds to that.

Every enable above comes from registers on the same clock through at most four levels of logic, or straight from a
register. At the slow corner with the 5% derates, a tile enable launched at the registers' mean insertion delay of
1.87 ns arrives about 1.87 + 0.40 (clock to output) + 0.8 = 3.1 ns after the edge. A gate 0.6 ns early, with its own
0.18 ns, needs it by about 7.52 + (1.78 - 0.63) x 0.95 - 0.19 (setup) - 0.23 (uncertainty) = 8.2 ns, which leaves
about 5 ns. The macro's enables move with its clock and come out alike. Hold at the gate gains from the early gate
clock. The gating checks are read at the clock tree stage and at global route in every mode, and sign-off times them
at both corners.

In scan shift every gate is open through ``scan_en``. In capture the gates follow their enables, as the lane's does.
Each unit with gates has a register ``resetting``, set while its ``rst_n`` is low and cleared at the next clock, and
ORed into every gate's enable, so that every gated register sees the clock during reset. A two-state simulator can
start the reset synchronizer's output low, so that the reset at time zero has no falling edge, and a register with
an asynchronous reset is then cleared only by a clock edge during reset (row G1 of *Design review*, Review of the
clock gating plan). The enable stays a superset of its registers' load conditions. The level's ``rst_n`` port is not
used in an enable, since the tile's worst recovery path already starts there.
