# Tile port budgets at speed

# Budget the boundary
# Every tile port is registered inside the tile and on the macro's side. The macro's part of each path is a register
# in the logic band and up to 1.1 mm of buffered wire to the farthest pin of the outer tiles. It gets 4.5 ns, and
# the tile keeps 7.518 - 0.226 - 4.5 = 2.79 ns for its port buffer, local wire and register setup.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set boundary_budget 4.5

# Window and scenario broadcast
set broadcast_inputs [get_ports {win_valid win_scatterer win_slot[*] win_base[*] win_data[*]
    scn_update scn_valid scn_index[*] scn_data[*] scn_restart}]
set_input_delay {*}$clk_edge -max $boundary_budget $broadcast_inputs
set_input_delay {*}$clk_edge -min 0.0 $broadcast_inputs

# Configuration bus
set config_inputs [get_ports {cfg_sel cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_rdata[*] cfg_ready}]
set_input_delay {*}$clk_edge -max $boundary_budget $config_inputs
set_input_delay {*}$clk_edge -min 0.0 $config_inputs
set_output_delay {*}$clk_edge -max $boundary_budget $config_outputs
set_output_delay {*}$clk_edge -min 0.0 $config_outputs

# Window base report
set reference_outputs [get_ports {ref_valid ref_base0[*] ref_base1[*]}]
set_output_delay {*}$clk_edge -max $boundary_budget $reference_outputs
set_output_delay {*}$clk_edge -min 0.0 $reference_outputs

# Element output and mutes
set element_outputs [get_ports {out_valid out_element[*] out_i[*] out_q[*]}]
set_output_delay {*}$clk_edge -max $boundary_budget $element_outputs
set_output_delay {*}$clk_edge -min 0.0 $element_outputs
set_input_delay {*}$clk_edge -max $boundary_budget [get_ports {elem_mute[*]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {elem_mute[*]}]
