# Macro in functional mode

set clk_period 7.518
set pclk_period 20.0
set clk_setup_uncertainty 0.226
set pclk_setup_uncertainty 0.600
source constraints/wrangel_rte_clocks.sdc

# Hold the test inputs inactive
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/wrangel_rte_interfaces.sdc

# Resets
# rst_n and presetn are asserted asynchronously and reach only the reset synchronizers while scan_mode is low.
# Bound their wires to one clk period in place of a budget, and drop hold, since release is resynchronized.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports
# The chip ties the scan inputs low in functional use. The scan outputs carry a register that nothing
# reads in this mode, so they keep only their hold check, with the shift budget as delay.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

source constraints/wrangel_rte_crossings.sdc
