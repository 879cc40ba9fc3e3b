# Macro settings by stage

# Floorplan
set utilization 0.52
set aspect_ratio 1.6
set core_margin 20.0
set tile_channel 20.0
set strip_channel 40.0
set memory_gap 10.0

# Memory test: the registers of each memory's compare stage fixed over it, filling their rows to at most
# test_row_fill, and the controller in a region at the middle of the logic band, filled to test_region_fill
set memory_test_stage u_test
set test_row_fill 0.5
set memory_test_controller u_mbist
set test_region_fill 0.5

# Pins, by edge
set pin_layer Metal3
set west_patterns {clk pclk rst_n presetn stream_* sweep_* apb_* scan_*}
set east_patterns {dac_*}
set dac_register_reach 80.0

# Routing and supply layers, with Metal1 left to the cells
set signal_layers {Metal2 TopMetal1}
set supply_layer TopMetal1

# Power grid
set strap_width 2.2
set strap_pitch 75.6
set memory_strap_width 2.0
set memory_strap_pitch 10.0

# Placement
set place_density 0.60

# Scan chains of the macro's own registers: {name clock scan_in scan_out}
set scan_chains {{8 clk scan_in[8] scan_out[8]} {9 clk scan_in[9] scan_out[9]} {10 pclk scan_in[10] scan_out[10]}}

# Global routing capacity kept back per layer, which the placer reads too
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Synchronizer first stages and the second stage that follows each
set synchronizer_stages {stage1 stage2 stage1_n stage2_n}

# Tile chains, from each tile's scan outputs to the macro's: {instance pin port}
set tile_chain_outputs {}
foreach tile {0 1 2 3} {
    foreach chain {0 1} {
        lappend tile_chain_outputs [list u_tile$tile "scan_out\[$chain\]" "scan_out\[[expr {2 * $tile + $chain}]\]"]
    }
}

# Tie cells, one for each constant pin, this far from it
set tie_separation 1.0

# Clock tree
# No buffer distance is given, so that the builder repeats a wire only where slew calls for it. Leaves aim at
# four fifths of the 150 ps that registers' clock pins may see at the slow corner, and span at most 100 um.
set clock_root_cell sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_aim 0.120
set clock_cluster_size 8
set clock_cluster_diameter 100
# Buffers are the builder's own choice, not the tile's at a tenth of their load limit. The macro's branch point is an
# sg13g2_buf_16 either way, and the tenth only widened the skew at the registers, from 0.18 to 0.25 ns.

# Farthest leaf of a memory's own registers that the memory joins, from its clock pins (um)
set memory_leaf_reach 150.0

# DAC port registers on a branch of their own, and the most their mean arrival may differ from all registers'
set dac_register_pattern {u_dac_out.dac_port_*}
set dac_branch_cell sg13g2_buf_8
set dac_branch_window 0.2

# Release the read-capture registers to the legalizer and to repair from detailed placement on
set hold_scripted_registers 0

# Timing repair after the clock tree and at global route
# Hold into the memories needs the wider margin. At global route setup keeps more in hand, because sign-off reads
# the slow corner's wires with 12% more capacitance than the extraction rules that the flow uses.
set setup_margin 0.05
set route_setup_margin 0.3
set hold_margin 0.1

# Register that releases the clk reset, whose output the gates' reset terms take on a net of their own, and its buffer
set gate_reset_register {u_clk_reset_sync.stage2_n$_DFF_PN0_}
set gate_reset_buffer sg13g2_buf_8

# Delay cells beside the memories' BIST inputs, shortest first, for the pins that hold repair would reach through the
# stage's shared word, and the hold that they keep in hand there
# The margin covers the change from global route to the routed wires, so that the ECO's hold repair finds nothing at
# these pins: with 0.1 ns the ECO of r34 put three hold cells on a bank's shared word, and its compare read -0.470 ns.
set memory_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set memory_hold_margin 0.2

# Further rounds of setup repair at global route, on the routes of the nets that the last round changed
set route_repair_rounds 1

# Calls of the detailed router in all, each going on from the wires that the last one left with violations
set route_calls 3

# Buffers behind each tile chain's output and each memory output
set tile_output_buffer sg13g2_buf_4
set memory_output_buffer sg13g2_buf_4
set memory_output_reach 20.0

# Buffer that drives a lower channel's loads of a net from the logic band, so that the net crosses the upper strip once
set strip_crossing_buffer sg13g2_buf_4

# Timing ECO on the finished level, on sign-off's corner parasitics
# Setup keeps 0.1 ns in hand, so that the spread between rebuilds cannot bring a path to zero. Hold keeps 0.05 ns:
# at 0.1 ns the ECO of the first build with one crossing a channel put 588 delay cells on 76 endpoints whose hold was
# met, and its route over the upper strip did not close.
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# The ECO derates the data paths late by 6% on top of the constraints' on-chip variation, for the metal fill that is
# drawn after it
# The fill-timing check of run r28 extracted the macro with its fill as grounded metal: setup at the slow corner fell
# from +0.217 to -0.171 ns, and the worst endpoint lost 0.432 ns on a data path of about 7.3 ns (5.9%), on the chains
# of failing bits into the register file's chain word. A capacitance scale of 15% in its place (run r30) had the ECO's
# limit repair put some 45 buffers on one memory data net, which then missed setup by 1.16 ns.
set eco_fill_derate 1.06

# Drivers that the ECO strengthens first: size-1 cells on over 0.1 pF in a path into a memory input or a clock gate's
# enable within 1.5 ns of failing
set eco_weak_driver_cap 0.1
set eco_weak_driver_slack 1.5
# Registers whose paths count as well: the memory test's compares, the longest logic that a stage holds, and the
# register file's word of the failing bits' chains, which run along the strips (run r38: -0.035 ns after the ECO, through
# an sg13g2_a22oi_1, an sg13g2_inv_1 and an sg13g2_or2_1 of 0.88 to 0.98 ns each)
set eco_weak_driver_registers {*.u_test.fail$* *.u_test.bits_kept* u_regs.chain_word*}

# Buffer that the ECO's check pass puts right at a memory input over its slew limit
set memory_input_buffer sg13g2_buf_4

# Antenna repair, with a margin below the kit's ratios
set antenna_margin 10
