# Tile in functional mode

set clk_period 7.518
set clk_setup_uncertainty 0.226
source constraints/rte_tile_clocks.sdc

# Hold the test inputs inactive
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rte_tile_interfaces.sdc

# Reset
# rst_n comes from the macro's clk reset synchronizer, so its release is timed like the other broadcast inputs.
set_input_delay {*}$clk_edge -max $boundary_budget [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0.0 [get_ports rst_n]

# Scan ports
# The chip ties the scan inputs low in functional use. The scan outputs carry a register that nothing
# reads in this mode, so they keep only their hold check, with the shift budget as delay.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
