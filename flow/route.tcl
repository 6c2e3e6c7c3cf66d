source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
set hold_repair_options {}
source_hook route
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

source [file join $flow_dir corners.tcl]
read_db [file join $build_dir cts.odb]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

# M1 carries the cells' pins and rails, so signals start on M2; clock branches stay on the upper layers
set route_layers M2-$top_signal_layer
set clock_trunk_layers M5-$top_signal_layer
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_layers 0.25

# global route, judged for overflow before any detailed routing
with_output_to_variable route_text {
  global_route -verbose -allow_congestion -congestion_report_file [file join $report_dir route_congestion.rpt]
}
puts $route_text
set fd [open [file join $report_dir route_global.txt] w]
puts $fd $route_text
close $fd
# a few tracks over at the macros' pin edges are left to the detailed router; more means that placement must change
set overflow_limit 50
set summary {}
foreach line [split $route_text \n] {
  if {[regexp -nocase {GRT-9038|GRT-9011} $line]} {
    set last([string toupper [lindex [regexp -nocase -inline {GRT-[0-9]+} $line] 0]]) $line
  }
  if {[regexp -nocase {^Total +[0-9]+ +[0-9]+ +([0-9.]+%) +[0-9]+ */ *[0-9]+ */ *([0-9]+)} $line match usage overflow]} {
    lappend summary "global route: $usage of the tracks used, overflow $overflow"
    if {$overflow > $overflow_limit} {
      lappend failures "global route: overflow on $overflow tracks"
    }
  }
}
if {![info exists overflow]} {
  lappend failures "global route: no usage table with an overflow figure in reports/route_global.txt"
}
foreach code {GRT-9038 GRT-9011} {
  if {[info exists last($code)]} {
    lappend summary "global route: $last($code)"
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

# repair on the global routes, whose wires the detailed router then follows; scan_en is constant in both modes, so
# timing leaves its net out, but its slew is still judged, and extraction reads slews a little worse
set slew_margin 10
estimate_parasitics -global_routing
lappend summary {*}[timing_summary global]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
# the block keeps some hold slack for the top, whose flat timing reads hold inside it a few ps worse
set hold_margin 6
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lappend summary {*}[timing_summary repaired]
if {[catch {check_placement -verbose -report_file_name [file join $report_dir route_placement.rpt]} message]} {
  lappend failures "placement: $message"
}
write_db [file join $build_dir global_route.odb]

# detailed route to no violation
set drc_report [file join $report_dir route_drc.rpt]
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set fd [open $report]
  set count [regexp -all -line -nocase {^violation type} [read $fd]]
  close $fd
  return $count
}
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
write_db [file join $build_dir route.odb]

# timing on the extracted wires of the platform's rules, which serve every corner; extraction drops the router's
# patches, so the database is written ahead of it
set rcx_rules [file join $platform_dir rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef $spef
}
set spef [file join $build_dir route.spef]
extract $spef
lappend summary {*}[timing_summary routed]

set violations [route_violations $drc_report]
lappend summary "detailed route: $violations violations" {*}[clock_summary routed]
if {$violations > 0} {
  lappend failures "detailed route: $violations violations, see reports/route_drc.rpt"
}

with_output_to_variable wire_text { report_wire_length -summary -detailed_route }
set fd [open [file join $report_dir route_wire_length.txt] w]
puts $fd $wire_text
close $fd
set fd [open [file join $report_dir route_summary.txt] w]
puts $fd [join $summary \n]
close $fd
puts [join $summary \n]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
