# Macro in scan capture mode

set clk_period 7.518
set pclk_period 20.0
set clk_setup_uncertainty 0.226
set pclk_setup_uncertainty 0.600
source constraints/wrangel_rte_clocks.sdc

# Select test mode with shifting off
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the resets inactive
# The tester keeps rst_n and presetn high while it captures, and scan_mode routes them straight to every register.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

source constraints/wrangel_rte_interfaces.sdc

# Scan ports
# The tester holds the scan inputs low while it captures and reads the scan outputs only while shifting, so
# these keep only their hold check, with the shift budget as delay.
set_case_analysis 0 [get_ports {scan_in[*]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$clk_edge -max 10.0 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs
# The last chain shifts on pclk, so its end is timed from pclk
set_output_delay {*}$pclk_edge -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[10]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

source constraints/wrangel_rte_crossings.sdc
