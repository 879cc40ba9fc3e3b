# Macro for synthesis and layout

set clk_period 7.518
set pclk_period 20.0
set clk_setup_uncertainty 0.226
set pclk_setup_uncertainty 0.600
source constraints/wrangel_rte_clocks.sdc

# Leave scan_en free and hold scan_mode low
# Without case analysis on scan_en the shift paths between scan flops are timed at speed and get hold repair.
# scan_mode only moves the resets onto the ports, and rst_n is held high in both test modes.
set_case_analysis 0 [get_ports scan_mode]

source constraints/wrangel_rte_interfaces.sdc

# Resets
# rst_n and presetn are asserted asynchronously. Bound their wires to one clk period in place of a budget, and
# drop hold, since release is resynchronized.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports
# The flow times the scan ports from the clock edge with no delay outside, so that scan_en and the chain ends get
# trees that fit a period. Their real budgets are in the shift file.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$clk_edge -max 0.0 $scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $scan_inputs
set_output_delay {*}$clk_edge -max 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out[*]}]

# Give scan_en five clk periods
# It changes only between shift and capture, on the 40 ns shift clock, and is constant while capturing at speed.
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]

source constraints/wrangel_rte_crossings.sdc
