# Tile settings by stage

# Floorplan
set utilization 0.58
set core_margin 3.78

# Pins, all on the south edge
set pin_layer Metal4

# Routing and supply layers, with Metal1 left to the cells
set signal_layers {Metal2 Metal4}
set supply_layer Metal5

# Power grid
set strap_width 2.0
set strap_pitch 50.4
set joint_width 1.0
set joint_pitch 60.0

# Placement
set place_density 0.70

# Scan chains: {name clock scan_in scan_out}
set scan_chains {{0 clk scan_in[0] scan_out[0]} {1 clk scan_in[1] scan_out[1]}}

# Lane pipeline registers placed by script
set lane_pattern {u_lane*}
set lane_share 0.5

# Global routing capacity kept back per layer, which the placer reads too
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# Synchronizer first stages and the second stage that follows each
set synchronizer_stages {}

# Tile chains passed through to the ports: none at this level
set tile_chain_outputs {}

# Clock tree
# No buffer distance is given, so that the builder repeats a wire only where slew calls for it. Leaves aim at
# four fifths of the 150 ps that registers' clock pins may see at the slow corner, and span at most 100 um.
set clock_root_cell sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_aim 0.120
set clock_cluster_size 8
set clock_cluster_diameter 100
# Buffers are chosen for a tenth of their load limit. With the builder's own choice the branch point above the ten
# gates was an sg13g2_buf_8 driving 1,174 um at 0.20 ns slew, and the tree came to 1.55 ns at global route; with this
# it is an sg13g2_buf_16 and the tree comes to 1.40 ns.
set clock_cap_derate 0.1

# Limits of the clock tree report
# A cell's reach is the longest wire to one sg13g2_buf_8 that it drives within the slew aim at the slow corner.
set clock_insertion_limit 1.50
set clock_reach {sg13g2_buf_1 52 sg13g2_buf_2 146 sg13g2_buf_4 293 sg13g2_buf_8 487 sg13g2_buf_16 579 sg13g2_slgcp_1 55}

# Keep the bit-sliced lane registers fixed and at their size from detailed placement on
set hold_scripted_registers 1

# Timing repair after the clock tree and at global route
set setup_margin 0.05
set hold_margin 0.06

# Timing ECO on the finished level, on sign-off's corner parasitics
# Both keep 0.1 ns in hand, so that the spread between rebuilds cannot bring a path to zero.
set eco_setup_margin 0.1
set eco_hold_margin 0.1

# Antenna repair, with a margin below the kit's ratios
set antenna_margin 10
