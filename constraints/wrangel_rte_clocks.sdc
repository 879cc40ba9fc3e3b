# Macro clocks and environment

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Apply on-chip variation
# The layout's ECO scales the late figure for the metal fill, so it is kept in a variable.
set late_derate 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay $late_derate

# Drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
