source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
set hold_repair_options {}
source_hook cts
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

source [file join $flow_dir corners.tcl]
read_db [file join $build_dir place.odb]
set block [ord::get_db_block]

# ideal clocks while the tree is built
set ::clock_tree_built 0
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

# a buffer at every port that switches, ahead of the tree and repair
buffer_ports -inputs -outputs
detailed_placement

# trunk and branches on the upper layers, estimated as M5 wire
set clock_trunk_layers M5-$top_signal_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAMs off the tree, which would clock them on a macro tree well ahead of their pin registers
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
    [$inst findITerm clk] disconnect
  }
}

# register tree
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_tree_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 50
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# nets of the ungated tree between the root and a register clock pin
proc ungated_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set nets {}
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    lappend nets $net
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

# every net of the tree ahead of the clock gates, from the root down
proc ungated_tree {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc pin_registers {sram} {
  set registers {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_cells $sram] -filter "direction == input"] -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc mean_arrival {pins corner clock} {
  set times [lmap pin $pins { clock_arrival $pin $corner $clock }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc sram_leads {sram means} {
  lmap corner $::corners mean $means {
    expr {$mean - [clock_arrival [get_pins $sram/clk] $corner core_clk]}
  }
}

# Each SRAM hangs on a net of the ungated tree through a short chain of buffers of its own, one for every
# sram_step microns of the way, since a long lone wire on the lower layers is far too slow. The net and the buffer size
# are chosen by measurement so that the macro's clock leads its pin registers' by the lead window of the settings
# at every corner (20 to 40 ps in the released flow), which covers most of the macro's 55 ps of hold without delay cells on its 1,300 inputs. Once repair has run, only the
# size is chosen again, so that the chain keeps its legal places.
set sram_reach 40.0
set sram_step 35.0
# sign-off allows 60 ps at a clock pin at the typical corner; routed wires add about 10 ps to the estimate
set sram_slew_limit 45.0
set sram_buffer_cells {}
foreach flavor $sram_buffer_flavors {
  foreach size {2 3 4f 6f 8 12f} {
    lappend sram_buffer_cells BUFx${size}_ASAP7_75t_$flavor
  }
}
set tree_nets [ungated_tree [[$block findBTerm core_clk] getNet]]
set sram_chains {}

proc build_chain {sram net} {
  global block sram_step sram_buffer_cells
  set clock_pin [$block findITerm $sram/clk]
  set box [$clock_pin getBBox]
  lassign [[[driver_of $net] getInst] getLocation] x0 y0
  set x1 [$box xMin]
  set y1 [$box yMin]
  set dbu [$block getDbUnitsPerMicron]
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $dbu / $sram_step)))}]
  set master [[ord::get_db] findMaster [lindex $sram_buffer_cells 0]]
  set source $net
  set chain {}
  for {set step 1} {$step <= $count} {incr step} {
    set inst [odb::dbInst_create $block $master ${sram}_clock_buffer_$step]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * double($step) / $count)}] \
      [expr {round($y0 + ($y1 - $y0) * double($step) / $count)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    set source [odb::dbNet_create $block ${sram}_clock_$step]
    [$inst findITerm Y] connect $source
    lappend chain $inst
  }
  $clock_pin connect $source
  return $chain
}

proc remove_chain {sram chain} {
  [[ord::get_db_block] findITerm $sram/clk] disconnect
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc size_chain {chain cell} {
  foreach inst $chain {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
}

# slowest edge at the macro's clock pin at the typical corner, in ps
proc sram_slew {sram} {
  with_output_to_variable text { report_slews -corner typical -digits 2 [get_pins $sram/clk] }
  set worst 0.0
  foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    if {[string is double $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# least time outside the window at any corner, slew over its bound counted alike, then the leads nearest its middle
proc chain_score {sram leads} {
  global sram_lead_low sram_lead_high sram_slew_limit
  set middle [expr {($sram_lead_low + $sram_lead_high) / 2.0}]
  set outside [expr {max(0.0, [sram_slew $sram] - $sram_slew_limit)}]
  set spread 0.0
  foreach lead $leads {
    set outside [expr {$outside + max(0.0, $sram_lead_low - $lead) + max(0.0, $lead - $sram_lead_high)}]
    set spread [expr {max($spread, abs($lead - $middle))}]
  }
  list $outside $spread
}

proc better {score best} {
  expr {$best eq "" || [lindex $score 0] < [lindex $best 0] - 0.05 ||
        (abs([lindex $score 0] - [lindex $best 0]) <= 0.05 && [lindex $score 1] < [lindex $best 1])}
}

proc hang_sram {sram} {
  global block sram_lead_low sram_lead_high sram_buffer_cells sram_reach tree_nets sram_chains corners
  set registers [pin_registers $sram]
  set means [lmap corner $corners { mean_arrival $registers $corner core_clk }]

  # later passes size the chain that stands
  if {[dict exists $sram_chains $sram]} {
    set chain [dict get $sram_chains $sram]
    unset_dont_touch [lmap inst $chain { $inst getName }]
    set best ""
    foreach cell $sram_buffer_cells {
      size_chain $chain $cell
      set score [chain_score $sram [sram_leads $sram $means]]
      if {[better $score $best]} {
        set best [list {*}$score $cell]
      }
    }
    size_chain $chain [lindex $best 2]
    set_dont_touch [lmap inst $chain { $inst getName }]
    return
  }

  # nets that arrive ahead of the window: those above the pin registers and those whose driver stands near the pin
  set target [expr {[lindex $means 0] - $sram_lead_low}]
  set box [[$block findITerm $sram/clk] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set nearby {}
  foreach pin $registers {
    lappend nearby {*}[ungated_nets [$block findITerm [get_full_name $pin]]]
  }
  foreach net $tree_nets {
    lassign [[[driver_of $net] getInst] getLocation] x y
    if {hypot(double($x - [$box xMin]) / $dbu, double($y - [$box yMin]) / $dbu) < $sram_reach} {
      lappend nearby $net
    }
  }
  set candidates {}
  foreach net $nearby {
    set driver [driver_of $net]
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow core_clk]
    if {$net ni $candidates && $arrival ne "" && $arrival < $target && $arrival > $target - 4.0 * $sram_lead_high} {
      lappend candidates $net
    }
  }
  if {[llength $candidates] == 0} {
    error "no net of the tree arrives ahead of the clock of $sram"
  }

  set best ""
  foreach net $candidates {
    set chain [build_chain $sram $net]
    estimate_parasitics -placement
    foreach cell $sram_buffer_cells {
      size_chain $chain $cell
      set score [chain_score $sram [sram_leads $sram $means]]
      if {[better $score $best]} {
        set best [list {*}$score $net $cell]
      }
    }
    remove_chain $sram $chain
  }
  set chain [build_chain $sram [lindex $best 2]]
  size_chain $chain [lindex $best 3]
  set_dont_touch [lmap inst $chain { $inst getName }]
  dict set sram_chains $sram $chain
}

proc report_srams {stage} {
  set lines {}
  foreach sram $::srams {
    set means [lmap corner $::corners { mean_arrival [pin_registers $sram] $corner core_clk }]
    set leads [sram_leads $sram $means]
    set chain [dict get $::sram_chains $sram]
    set source [[[[lindex $chain 0] findITerm A] getNet] getName]
    lappend lines [format "%s sram %-44s %-24s %d x %-20s leads %s ps" $stage $sram $source [llength $chain] \
      [[[lindex $chain 0] getMaster] getName] [join [lmap lead $leads { format %5.1f $lead }] " "]]
  }
  return $lines
}

foreach sram $srams {
  hang_sram $sram
}
detailed_placement
foreach sram $srams {
  hang_sram $sram
}

# chains in leaf order, now that the leaves are known
source [file join $flow_dir scan_reorder.tcl]

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set summary [concat [timing_summary tree] [report_srams tree]]

# scan_en is constant in both modes, so timing leaves its net out, but its slew is still judged
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup first, then the SRAM buffers again for the tree as repair left it, then hold
repair_timing -setup
foreach sram $srams {
  hang_sram $sram
}
detailed_placement
estimate_parasitics -placement
# the block keeps some hold slack for the top, whose flat timing reads hold inside it a few ps worse
set hold_margin 6
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_connect
estimate_parasitics -placement

# checks against the clock targets
set max_insertion 350.0
set max_skew 80.0
if {[catch {check_placement -verbose -report_file_name [file join $report_dir cts_placement.rpt]} message]} {
  lappend failures "placement: $message"
}
set clock_lines [clock_summary cts]
foreach line $clock_lines {
  if {[regexp {insertion +([-0-9.]+) to +([-0-9.]+) ps.*skew +([-0-9.]+) ps} $line match low high skew]} {
    if {$high > $max_insertion || $skew > $max_skew} {
      lappend failures "clock: $line"
    }
  }
}
set port_lines [port_summary cts]
foreach line $port_lines {
  if {[regexp {farthest +([-+0-9.]+) ps} $line match offset] && abs($offset) > $port_offset_limit} {
    lappend failures "clock: $line"
  }
}
set sram_lines [report_srams cts]
foreach line $sram_lines {
  regexp {leads (.*) ps} $line match leads
  if {[tcl::mathfunc::min {*}$leads] < $sram_lead_low || [tcl::mathfunc::max {*}$leads] > $sram_lead_high} {
    lappend sram_lines "cts note: [lindex $line 2] leads outside $sram_lead_low to $sram_lead_high ps"
  }
}

# reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  > [file join $report_dir cts_setup_endpoints.txt]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > [file join $report_dir cts_setup_paths.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > [file join $report_dir cts_hold_paths.txt]
report_cts -out_file [file join $report_dir cts.txt]
with_output_to_variable limit_text { report_check_types -violators -max_slew -max_capacitance -max_fanout }
set fd [open [file join $report_dir cts_limits.txt] w]
puts $fd $limit_text
close $fd
set limit_count [regexp -all -nocase {VIOLATED} $limit_text]
with_output_to_variable area_text { report_design_area }

lappend summary {*}[timing_summary cts] {*}$clock_lines {*}$port_lines {*}$sram_lines \
  "cts [string trim $area_text]" "cts slew, capacitance and fanout violations: $limit_count"
set fd [open [file join $report_dir cts_summary.txt] w]
puts $fd [join $summary \n]
close $fd
puts [join $summary \n]

write_db [file join $build_dir cts.odb]
write_def [file join $build_dir cts.def]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
