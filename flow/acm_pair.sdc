# clocks, shared by both instances, at the block's functional period
if {![info exists ::acm_core_period]} {
    set ::acm_core_period 1000
}
create_clock -name core_clk -period $::acm_core_period [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# on-chip variation as in the block, and twice that on the typical-only SRAM views
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]

# functional mode in both instances
set_case_analysis 0 [get_ports {first_scan_en second_scan_en}]
set_load 8 [all_outputs]

# Port delays here count from the clock port rather than from the mean clock arrival, so the slack at the pair's own
# ports is no sign-off figure. Both timings use the same delays, and only their differences are judged.

# sample stream into the first instance and out of the second, at the block's budget
set_input_delay -clock core_clk -max 650 [get_ports stream_in_*]
set_input_delay -clock core_clk -min 0 [get_ports stream_in_*]
set_output_delay -clock core_clk -max 650 [get_ports stream_out_*]
set_output_delay -clock core_clk -min 0 [get_ports stream_out_*]

# each instance's own ports, at the block's budgets
foreach side {first second} {
  set_input_delay -clock core_clk -max 450 [get_ports ${side}_res_ready]
  set_input_delay -clock core_clk -min 0 [get_ports ${side}_res_ready]
  set_output_delay -clock core_clk -max 450 [get_ports "${side}_res_data* ${side}_res_valid ${side}_res_last"]
  set_output_delay -clock core_clk -min 0 [get_ports "${side}_res_data* ${side}_res_valid ${side}_res_last"]

  set_input_delay -clock cfg_clk -max 4000 [get_ports "${side}_reg_req ${side}_reg_write ${side}_reg_addr* ${side}_reg_wdata*"]
  set_input_delay -clock cfg_clk -min 0 [get_ports "${side}_reg_req ${side}_reg_write ${side}_reg_addr* ${side}_reg_wdata*"]
  set_output_delay -clock cfg_clk -max 4000 [get_ports "${side}_reg_ack ${side}_reg_rdata*"]
  set_output_delay -clock cfg_clk -min 0 [get_ports "${side}_reg_ack ${side}_reg_rdata*"]

  # The reset pins are timed as inputs on their own clock, so that both timings show their arcs. As in the block,
  # their release is the synchronizers' job and has no hold check.
  set_input_delay -clock core_clk 0 [get_ports ${side}_core_rst_n]
  set_input_delay -clock cfg_clk 0 [get_ports ${side}_cfg_rst_n]
  set_false_path -hold -from [get_ports "${side}_core_rst_n ${side}_cfg_rst_n"]

  set core_scan_in [lmap chain {0 1 2 3 4 5 6} { get_ports "${side}_scan_in\[$chain\]" }]
  set core_scan_out [lmap chain {0 1 2 3 4 5 6} { get_ports "${side}_scan_out\[$chain\]" }]
  set_input_delay -clock core_clk -max [expr {0.4 * $::acm_core_period}] $core_scan_in
  set_input_delay -clock core_clk -min 0 $core_scan_in
  set_output_delay -clock core_clk -max [expr {0.4 * $::acm_core_period}] $core_scan_out
  set_output_delay -clock core_clk -min 0 $core_scan_out
  set_input_delay -clock cfg_clk -max 4000 [get_ports "${side}_scan_in\[7\]"]
  set_input_delay -clock cfg_clk -min 0 [get_ports "${side}_scan_in\[7\]"]
  set_output_delay -clock cfg_clk -max 4000 [get_ports "${side}_scan_out\[7\]"]
  set_output_delay -clock cfg_clk -min 0 [get_ports "${side}_scan_out\[7\]"]
}

# crossings inside each instance, bounded as in the block
set_max_delay $::acm_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $::acm_core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
