# Macro in scan shift mode

set clk_period 40.0
set pclk_period 40.0
set clk_setup_uncertainty 1.200
set pclk_setup_uncertainty 1.200
source constraints/wrangel_rte_clocks.sdc

# Select test mode with shifting on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the resets inactive
# A reset while shifting would clear the chains, so the tester keeps rst_n and presetn high.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Give every port the shift budget on its own clock
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[10]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[10]}]
set clk_inputs [get_ports {stream_valid stream_i[*] stream_q[*] sweep_trigger dac_frame dac_mute[*] scan_in[0] scan_in[1]
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_outputs [get_ports {dac_data[*] dac_strobe scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs
set_input_delay {*}$pclk_edge -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_edge -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_edge -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0.0 $pclk_outputs

source constraints/wrangel_rte_crossings.sdc
