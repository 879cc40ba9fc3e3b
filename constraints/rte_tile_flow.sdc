# Tile for synthesis and layout

set clk_period 7.518
set clk_setup_uncertainty 0.226
source constraints/rte_tile_clocks.sdc

# Leave scan_en free and hold scan_mode low
# Without case analysis on scan_en the shift paths between scan flops are timed at speed and get hold repair.
# scan_mode only moves the resets onto the ports, and rst_n is held high in both test modes.
set_case_analysis 0 [get_ports scan_mode]

source constraints/rte_tile_interfaces.sdc

# Reset
# rst_n comes from the macro's clk reset synchronizer, so its release is timed like the other broadcast inputs.
set_input_delay {*}$clk_edge -max $boundary_budget [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0.0 [get_ports rst_n]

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
