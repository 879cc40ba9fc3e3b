# Tile in scan capture mode

set clk_period 7.518
set clk_setup_uncertainty 0.226
source constraints/rte_tile_clocks.sdc

# Select test mode with shifting off
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the reset inactive
# The macro holds its reset ports high while it captures, and its bypassed synchronizer passes that to rst_n.
set_case_analysis 1 [get_ports rst_n]

source constraints/rte_tile_interfaces.sdc

# Scan ports
# The tester holds the scan inputs low while it captures and reads the scan outputs only while shifting, so
# these keep only their hold check, with the shift budget as delay.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
