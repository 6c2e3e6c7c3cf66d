lassign $argv result_dir lanes threads sdc
set sources [lrange $argv 4 end]
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set lef $::env(PLATFORM_DIR)/lef

set_thread_count $threads

# slow corner, LVT cells with SLVT twins for late paths, flip-flops and clock gates in LVT
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

read_lef -tech $lef/asap7_tech_1x_201209.lef
read_lef -library $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $lef/fakeram_256x128.lef
read_lef -library $lef/fakeram_256x64.lef

# Scan replacement after the floorplan needs a scan twin for every flip-flop, so DFFHQx4 (no twin) and the
# falling-edge flops and latches are barred. The fractional sizes are barred as in the platform, since the router
# cannot reach all of their pins. The asynchronous flop stays for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

# Registers stay as written, so that the netlist pairs with the RTL register by register. The block rule also keeps
# registers whose power-up value would let synthesis drop them, because the proof against the RTL starts from any state.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -block
set_reset_inputs {core_rst_n cfg_rst_n}

read_rtl -top acm -parameter LANES=$lanes $sources

# 5% more on register paths than the constraints ask, because placement stretched the lane accumulator chains by
# about that much
set_layout_estimate -figures [concat {derate 0.05} [expr {[info exists ::env(SYNTH_FIGURES)] ? $::env(SYNTH_FIGURES) : {}}]]
read_sdc -read_dir /opt/signoff $sdc

# clock gates placed by hand stay, also those whose enable synthesis finds constant
set_dont_touch [get_cells *.u_cell]

# leave out rewrites that the equivalence check cannot follow, and keep the stages as its hints
# a speed grade may ask for more effort
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -provable -effort $effort -stages $result_dir/synth_stages

write_netlist $result_dir/synth.v
report_results > $result_dir/synth_results.txt
report_cell_usage > $result_dir/synth_cells.txt
report_estimate -path_count 4 > $result_dir/synth_estimate.txt
report_checks -path_count 50 > $result_dir/synth_paths.txt

# cell count and threshold mix
set cells [get_cells *]
set slvt 0
set area 0.0
foreach cell $cells {
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
    set area [expr {$area + [get_property $cell area]}]
}
set channel [open $result_dir/synth_summary.txt w]
puts $channel [format "cells %d, of them SLVT %d (%.1f%%), area %.0f um2, worst slack %.0f ps with ideal clocks" \
    [llength $cells] $slvt [expr {100.0 * $slvt / [llength $cells]}] $area [worst_slack]]
close $channel
