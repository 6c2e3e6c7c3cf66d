# clocks; a speed grade sets acm_core_period ahead of this file
if {![info exists ::acm_core_period]} {
    set ::acm_core_period 1000
}
create_clock -name core_clk -period $::acm_core_period [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acm_common.sdc]

# sample stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 650 [get_ports stream_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports stream_in_*]
set_output_delay {*}$core_outside -max 650 [get_ports stream_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports stream_out_*]

# result port
set_input_delay {*}$core_outside -max 450 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {res_data res_valid res_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_data res_valid res_last}]

# register port
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 4000 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata}]

# scan at 40% of the period, chains 0 to 6 on core_clk and chain 7 on cfg_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_outside [expr {0.4 * $::acm_core_period}]
set_input_delay {*}$core_outside -max $scan_outside $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_outside $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]
