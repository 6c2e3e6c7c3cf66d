lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set nldm $::env(PLATFORM_DIR)/lib/NLDM

# the cells of the main synthesis, for logic that an edit adds to a placed design
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_design_rules -same_polarity -block

read_rtl -top $top $sources
read_sdc $sdc
synthesize -provable
write_netlist $netlist
report_cell_usage
