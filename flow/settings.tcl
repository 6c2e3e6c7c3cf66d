set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir [file join $project_dir build acm]
}
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file [file normalize $::env(SDC_FILE)]
} else {
  set sdc_file [file join $project_dir constraints acm_func.sdc]
}
if {[info exists ::env(SHIFT_SDC_FILE)]} {
  set shift_sdc_file [file normalize $::env(SHIFT_SDC_FILE)]
} else {
  set shift_sdc_file [file join [file dirname $sdc_file] acm_shift.sdc]
}
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
} else {
  set thread_count 8
}

# a step's additions for the router in use, from LAYOUT_HOOKS/STEP.tcl
proc source_hook {step} {
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set hook [file join $::env(LAYOUT_HOOKS) $step.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
}
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set vt_flavors {L SL R}
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]

set lib_dir [file join $platform_dir lib NLDM]
set slow_libs {}
foreach vt {LVT SLVT RVT} {
  lappend slow_libs \
    [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz] \
    [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] \
    [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
foreach master $macro_masters {
  lappend slow_libs [file join $lib_dir $master.lib]
}

# cells that repair may not choose
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan; a grade that replaces a released macro takes its die, core and pins from that release's final DEF
set site_name asap7sc7p5t
if {[info exists ::env(OUTLINE_DEF)]} {
  set outline_def [file normalize $::env(OUTLINE_DEF)]
} else {
  set outline_def ""
}
set target_utilization 0.52
set utilization_tolerance {1.0 8.0}
set aspect_ratio 1.4
set core_margin 1.08
set macro_channel 20.0
set macro_halo 2.0
set corridor_height 24.0

# macro pairs by instance name, the first of each standing west with its pins facing east
set macro_pairs {
  store  {*u_store0.* *u_store1.*}  south west
  bank_s {*u_bank0.* *u_bank1.*}    south east
  model  {*u_model.* *u_sums.*}     north west
  bank_n {*u_bank2.* *u_bank3.*}    north east
}
set gains_pattern *u_gains.*
set gains_facing west

# pass-through stages held beside their pins
set stream_capture_pattern *u_stream_pass.capture_*
set stream_forward_pattern *u_stream_pass.out_*
set stream_region_width 4.32

# pins
set stream_layer M6
set stream_step_tracks 5
set north_layer M5
set north_step_tracks 8
set north_groups {
  {reg_wdata* reg_addr* reg_write reg_req reg_ack reg_rdata*}
  {cfg_clk cfg_rst_n core_clk core_rst_n scan_en}
  {res_ready res_valid res_last res_data*}
}

# routing
set signal_layers M1-M7
set top_signal_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.9}
# the deck wants 45 nm between V6 cuts, more than pdngen leaves by default
set m6_m7_cut_pitch {0.34 0.08}

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_clock core_clk
set cfg_clock cfg_clk
set core_chains 7
set cfg_chain 7
set sync_stages {first_stage second_stage}

# placement
set place_density 0.62
set wns_target -50

# the functional core_clk period of the constraints, which the two-instance comparison's own constraints follow
set core_period 1000

# clock tree: port registers within 5% of the period of their clock's mean arrival, each SRAM's clock ahead of its
# pin registers' by the lead window
set port_offset_limit 50.0
set sram_lead_low 20.0
set sram_lead_high 40.0
set sram_buffer_flavors {SL L}

# a speed grade's own settings over the released ones above
if {[info exists ::env(GRADE_SETTINGS)]} {
  source [file normalize $::env(GRADE_SETTINGS)]
}
