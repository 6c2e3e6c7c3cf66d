# clock uncertainty and latency
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are characterized at the typical corner only, so their arcs carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# neighbouring channel and controller
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl

# one bound for the resets and crossings in both modes, the functional core_clk period unless a speed grade sets
# acm_bound ahead of this file
if {![info exists ::acm_bound]} {
    set ::acm_bound 1000
}

# resets
# The reset pins assert asynchronously and are released through a synchronizer in each domain, so they have no
# launching clock. The bound keeps them within one core_clk period of the synchronizers.
set_max_delay $::acm_bound -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# removal is the synchronizer's job rather than a hold check
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# core_clk and cfg_clk crossings
# Every crossing is a two-flop synchronizer or a word that is held stable while a four-phase request passes one.
# Bounding the data to one core_clk period keeps it settled before the synchronized request samples it, whichever
# side receives.
set_max_delay $::acm_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $::acm_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# hold between the unrelated clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
