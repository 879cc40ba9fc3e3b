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
# rst_n and presetn are asserted asynchronously. While scan_mode is low they reach the reset synchronizers, and
# presetn also clears apb_pready itself, whose release is not in step with pclk (the APB slave's comment gives why the
# master sees no wrong data). Bound their wires to one clk period in place of a budget, and drop hold, since every
# other release is resynchronized.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports
# The chip ties the scan inputs low in functional use. The scan outputs carry a register that nothing
# reads in this mode, so they keep only their hold check, with the shift budget as delay.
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

# Memory test enables
# The memories' BIST_EN pins have no timing arc, so their wires would go unchecked. Bound each to one clk period from
# the stage register that drives it. The test keeps an idle clock before and after every change of BIST_EN.
set_max_delay 7.518 -to [get_pins {u_bank*.u_macro/A_BIST_EN u_bank*.u_macro/B_BIST_EN u_waypoint*.u_macro/A_BIST_EN}]
