# clocks, both at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] acm_common.sdc]

# every port at 40% of the shift period
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {stream_in_* res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {stream_out_* res_data res_valid res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {reg_req reg_write reg_addr reg_wdata scan_in[7]}]
set cfg_outputs [get_ports {reg_ack reg_rdata scan_out[7]}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
