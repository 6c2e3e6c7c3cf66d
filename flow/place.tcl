source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
source_hook place
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db [file join $build_dir floorplan.odb]
set block [ord::get_db_block]

# ideal clocks until the tree is built, and any warning from the constraints counts as a miss
set ::clock_tree_built 0
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[string match -nocase *WARNING* $line] || [string match -nocase *ERROR* $line]} {
    lappend failures "constraints: $line"
  }
}
# a broken constraint for the stage's failing cases in tests/cases
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density

source [file join $flow_dir scan_stitch.tcl]
global_connect

global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect
estimate_parasitics -placement

# checks
if {[catch {check_placement -verbose -report_file_name [file join $report_dir placement.rpt]} message]} {
  lappend failures "placement: $message"
}

with_output_to_variable setup_messages { check_setup -unconstrained_endpoints -verbose }
set fd [open [file join $report_dir unconstrained.txt] w]
puts $fd $setup_messages
close $fd
# the timer prints a count line and then one endpoint a line
if {[regexp -nocase {unconstrained endpoint} $setup_messages]} {
  set endpoints {}
  foreach line [split $setup_messages \n] {
    set line [string trim $line]
    if {$line ne "" && ![regexp -nocase {unconstrained endpoint} $line]} {
      lappend endpoints $line
    }
  }
  set shown [join [lrange $endpoints 0 19] " "]
  if {[llength $endpoints] > 20} {
    append shown " and [expr {[llength $endpoints] - 20}] more"
  }
  lappend failures "unconstrained endpoints: [llength $endpoints], $shown (reports/unconstrained.txt)"
}

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macros: $name is not fixed"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % [[ord::get_db_tech] getManufacturingGrid] != 0} {
      lappend failures "macros: $name is off the manufacturing grid"
    }
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros: $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "grid: $unconnected supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [file join $report_dir grid_$net.rpt]} message]} {
    lappend failures "grid: $net $message"
  }
}

# reports
with_output_to_variable area_text { report_design_area }
with_output_to_variable cell_text { report_cell_usage -verbose }
set fd [open [file join $report_dir cells.txt] w]
puts $fd $cell_text
close $fd
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > [file join $report_dir worst_endpoints.txt]
report_checks -path_delay max -path_group $core_clock -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} > [file join $report_dir worst_paths.txt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 > [file join $report_dir hold_paths.txt]

with_output_to_variable worst_text { report_worst_slack -max -digits 1 }
with_output_to_variable tns_text { report_tns -max -digits 1 }
set worst [lindex $worst_text end]
set total [lindex $tns_text end]
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

# worst endpoint of each module, two levels down
set by_module {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set module [join [lrange [lrange [split [lindex [split $endpoint /] 0] .] 0 end-1] 0 1] .]
  if {![regexp {^u_} $module]} {
    set module top
  }
  set slack [get_property $path slack]
  if {![dict exists $by_module $module] || [lindex [dict get $by_module $module] 0] > $slack} {
    dict set by_module $module [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
  }
  dict incr count_by_module $module
}
set fd [open [file join $report_dir worst_by_module.txt] w]
foreach entry [lsort -real -index 1 [lmap {module value} $by_module { list $module {*}$value }]] {
  lassign $entry module slack startpoint endpoint
  puts $fd [format "%-40s %8.1f %6d  %s -> %s" $module $slack [dict get $count_by_module $module] $startpoint $endpoint]
}
close $fd

set summary [list [string trim $area_text] \
  [format "cells %d, slvt %.1f%%" $standard_cells [expr {100.0 * $slvt_cells / max(1, $standard_cells)}]] \
  [format "wns %.1f ps (target %.0f ps), tns %.1f ps, setup at the slow corner, ideal clocks" \
    [expr {min(0.0, $worst)}] $wns_target $total]]

write_db [file join $build_dir place.odb]
write_def [file join $build_dir place.def]
write_verilog [file join $build_dir place.v]

# a trial global route gives the congestion figures, after the design was saved without routes
with_output_to_variable route_text {
  global_route -allow_congestion -verbose -congestion_report_file [file join $report_dir congestion.rpt]
}
set fd [open [file join $report_dir global_route.txt] w]
puts $fd $route_text
close $fd
set congestion {}
foreach line [split $route_text \n] {
  if {[regexp -nocase {GRT-9038} $line]} {
    set overflow $line
  }
  if {[regexp -nocase {^Total +[0-9]+ +[0-9]+ +([0-9.]+%)} $line match usage]} {
    lappend congestion "global route uses $usage of the routing tracks"
  }
  if {[regexp -nocase {GRT-9011} $line]} {
    lappend congestion $line
  }
}
if {[info exists overflow]} {
  lappend congestion $overflow
}
lappend summary {*}$congestion
set fd [open [file join $report_dir summary.txt] w]
puts $fd [join $summary \n]
close $fd
puts [join $summary \n]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
