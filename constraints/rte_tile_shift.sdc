# Tile in scan shift mode

set clk_period 40.0
set clk_setup_uncertainty 1.200
source constraints/rte_tile_clocks.sdc

# Select test mode with shifting on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the reset inactive
# A reset while shifting would clear the chains, so the macro holds its reset ports high.
set_case_analysis 1 [get_ports rst_n]

# Give every port half the shift period
# The macro's scan ports have 10 ns outside it, and the wire to a tile takes a few more, so 20 ns leaves the tile
# the other half.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set shift_inputs [get_ports {scan_in[*] win_valid win_scatterer win_slot[*] win_base[*] win_data[*] scn_update
    scn_valid scn_index[*] scn_data[*] scn_restart cfg_sel cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] elem_mute[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$clk_edge -max 20.0 $shift_inputs
set_input_delay {*}$clk_edge -min 0.0 $shift_inputs
set_output_delay {*}$clk_edge -max 20.0 $shift_outputs
set_output_delay {*}$clk_edge -min 0.0 $shift_outputs
