# Macro port budgets at speed

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Stream input
set stream_ports [get_ports {stream_valid stream_i[*] stream_q[*]}]
set_input_delay {*}$clk_edge -max 3.0 $stream_ports
set_input_delay {*}$clk_edge -min 0.0 $stream_ports

# Sweep trigger
set_input_delay {*}$clk_edge -max 3.4 [get_ports sweep_trigger]
set_input_delay {*}$clk_edge -min 0.0 [get_ports sweep_trigger]

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 10.0 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max 10.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# DAC interface
set dac_inputs [get_ports {dac_frame dac_mute[*]}]
set dac_outputs [get_ports {dac_data[*] dac_strobe}]
set_input_delay {*}$clk_edge -max 4.9 $dac_inputs
set_input_delay {*}$clk_edge -min 0.0 $dac_inputs
set_output_delay {*}$clk_edge -max 4.9 $dac_outputs
set_output_delay {*}$clk_edge -min 0.0 $dac_outputs
