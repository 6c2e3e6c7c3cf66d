source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
source_hook finish
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

# A metal-only change starts from its edit's database and keeps the fill of the layout that it changes.
set start eco
if {[info exists ::env(FINISH_START)]} {
  set start $::env(FINISH_START)
}
source [file join $flow_dir corners.tcl]
read_db [file join $build_dir $start.odb]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]

# fill every gap in the rows, the wide gaps with decoupling cells, each threshold flavor beside its own cells; the
# taps stay where they are
set fill_cells {}
foreach flavor $vt_flavors {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
if {$start eq "eco"} {
  filler_placement $fill_cells
}
global_connect

# checks
if {[catch {check_placement -verbose -report_file_name [file join $report_dir final_placement.rpt]} message]} {
  lappend failures "placement: $message"
}
set drc_report [file join $report_dir final_drc.rpt]
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
  set fd [open $drc_report]
  set violations [regexp -all -line -nocase {^violation type} [read $fd]]
  close $fd
}
if {$violations > 0} {
  lappend failures "routing: $violations violations, see reports/final_drc.rpt"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  lappend failures "routing: $wiring_faults wiring faults"
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "grid: $unconnected supply pins on no net"
}

# the database and DEF are written before extraction, which drops the router's patches
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build_dir final.v]

# extracted timing at every corner; the platform's rules hold one set of values, read for each corner
set rcx_rules [file join $platform_dir rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir final.spef]
write_spef $spef
read_spef $spef

set summary [timing_summary final]
lappend summary {*}[clock_summary final] {*}[port_summary final]
lassign [clock_pin_slew typical] slew slew_pin
lappend summary [format "final clock pin slew at typical %.1f ps, worst at %s" $slew $slew_pin]
with_output_to_variable limit_text { report_check_types -violators -max_slew -max_capacitance -max_fanout }
set fd [open [file join $report_dir final_limits.txt] w]
puts $fd $limit_text
close $fd
lappend summary "final slew, capacitance and fanout violations: [regexp -all -nocase {VIOLATED} $limit_text]"

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > [file join $report_dir final_setup_paths.txt]
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > [file join $report_dir final_hold_paths.txt]
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 \
  > [file join $report_dir final_hold_paths_slow.txt]

# cells, threshold mix and wire
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr counts physical
  } else {
    dict incr counts cell
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  }
}
lappend summary [format "final cells %d (slvt %.1f%%), macros %d, fill and taps %d" [dict get $counts cell] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}] [dict get $counts macro] [dict get $counts physical]]
with_output_to_variable area_text { report_design_area }
lappend summary "final [string trim $area_text]" "final router violations $violations, wiring faults $wiring_faults"
with_output_to_variable wire_text { report_wire_length -summary -detailed_route }
set fd [open [file join $report_dir final_wire_length.txt] w]
puts $fd $wire_text
close $fd

set fd [open [file join $report_dir final_summary.txt] w]
puts $fd [join $summary \n]
close $fd
puts [join $summary \n]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
