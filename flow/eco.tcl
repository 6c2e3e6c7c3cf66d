source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
set setup_repair_options {}
set hold_repair_options {}
source_hook eco
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

source [file join $flow_dir corners.tcl]
read_db [file join $build_dir route.odb]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

# the delay cells, barred elsewhere, give the most hold for one cell
set hold_cells [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells

set route_layers M2-$top_signal_layer
set clock_trunk_layers M5-$top_signal_layer
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_layers 0.25

# The repair times the wires as sign-off extracts them. From the same rules the router's own extraction gives about
# 8% more capacitance, which put hold at FF up to 3 ps better than sign-off's on the same layout, so OpenROAD
# extracts a DEF of the database here.
proc extract {name} {
  set def [file join $::build_dir $name.def]
  set spef [file join $::build_dir $name.spef]
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set log [file join $::build_dir ${name}_extract.log]
  if {[catch {exec openroad -no_init -no_splash -threads $::thread_count -exit [file join $::flow_dir extract.tcl] \
                > $log 2>@1} message]} {
    puts "FAIL extraction of $name, see $log: $message"
    exit 1
  }
  file delete $def
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
extract eco_before

# the block keeps this much hold slack for the top, whose flat timing reads hold inside it a few ps worse
set hold_margin 6

proc wire_length {} {
  set total 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr total [$wire getLength]
    }
  }
  expr {$total / double([$::block getDbUnitsPerMicron])}
}

proc cell_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr count
    }
  }
  return $count
}

proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set fd [open $report]
  set count [regexp -all -line -nocase {^violation type} [read $fd]]
  close $fd
  return $count
}

# each clock net from its port through buffers and gates, with its driver, loads and wire
proc clock_tree_signature {} {
  set lines {}
  set queue {}
  foreach name {core_clk cfg_clk} {
    lappend queue [[$::block findBTerm $name] getNet]
  }
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      set pin "[$inst getName]/[[$iterm getMTerm] getName] $master $x $y [$inst getOrient]"
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $pin
        continue
      }
      lappend loads $pin
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    lappend lines "[$net getName] wire $length driver $driver loads [lsort $loads]"
  }
  lsort $lines
}

proc placement_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets {}
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# before
set drc_report [file join $report_dir eco_drc.rpt]
set before_rows [timing_summary before]
set before_clock [clock_tree_signature]
set before_wire [wire_length]
set before_count [cell_count]
set before_violations [route_violations [file join $report_dir route_drc.rpt]]

# The new cells' wires shift hold by a few tenths of a ps once extracted, so a round that ends short of the margin
# is followed by another on the new extraction.
set rounds 0
set max_rounds 3
set touched {}
while {1} {
  incr rounds
  set round_cells [placement_snapshot]
  set round_nets [net_snapshot]
  global_route -start_incremental

  # later changes to the frozen design, each a script on the routed database
  if {$rounds == 1} {
    foreach change [lsort [glob -nocomplain [file join $project_dir eco *.tcl]]] {
      puts "eco: applying [file tail $change]"
      source $change
    }
    # a test case may break the database here, to show that the checks can fail
    if {[info exists ::env(CHECK_CASE)]} {
      source $::env(CHECK_CASE)
    }
  }

  # only new and resized cells may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set setup_misses 0
  foreach corner $corners {
    incr setup_misses [lindex [corner_slack $corner max] 2]
  }
  if {$setup_misses > 0} {
    repair_timing -setup -skip_last_gasp {*}$setup_repair_options
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # the wires of every net whose pins changed or whose cells moved are routed again
  set cells [placement_snapshot]
  dict for {name pins} [net_snapshot] {
    set changed [expr {![dict exists $round_nets $name] || [dict get $round_nets $name] ne $pins}]
    foreach pin $pins {
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {![dict exists $round_cells $inst] || [dict get $round_cells $inst] ne [dict get $cells $inst]} {
        set changed 1
      }
    }
    if {$changed} {
      dict set touched $name 1
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
  extract eco

  set short 0
  foreach corner $corners {
    lassign [corner_slack $corner max] setup_worst
    lassign [corner_slack $corner min] hold_worst
    if {$setup_worst < 0 || $hold_worst < $hold_margin} {
      set short 1
    }
  }
  puts [format "eco round %d: %d cells, %d nets routed again so far" $rounds [cell_count] [dict size $touched]]
  if {!$short || $rounds == $max_rounds || [route_violations $drc_report] > 0} {
    break
  }
}
write_db [file join $build_dir eco.odb]
if {[catch {check_placement -verbose -report_file_name [file join $report_dir eco_placement.rpt]} message]} {
  lappend failures "placement: $message"
}

set after_rows [timing_summary after]

# checks
set violations [route_violations $drc_report]
if {$violations > $before_violations} {
  lappend failures "routing: $violations violations after the ECO against $before_violations, see reports/eco_drc.rpt"
}
set hold_short {}
foreach corner $corners {
  lassign [corner_slack $corner max] setup_worst
  lassign [corner_slack $corner min] hold_worst
  if {$setup_worst < 0} {
    lappend failures [format "setup: %.1f ps at %s" $setup_worst $corner]
  }
  if {$hold_worst < 0} {
    lappend failures [format "hold: %.1f ps at %s" $hold_worst $corner]
  } elseif {$hold_worst < $hold_margin} {
    lappend hold_short [format "%s %.1f ps" $corner $hold_worst]
  }
}
set after_clock [clock_tree_signature]
if {$after_clock ne $before_clock} {
  set changes 0
  foreach line $after_clock {
    if {[lsearch -exact $before_clock $line] < 0} {
      incr changes
      if {$changes <= 5} {
        puts "clock tree changed: [string range $line 0 200]"
      }
    }
  }
  lappend failures "clock tree: $changes clock nets changed"
}

# before and after
set added [expr {[cell_count] - $before_count}]
set summary [concat $before_rows $after_rows]
lappend summary [format "eco cells %d before, %d after (%+d), %d nets routed again, %d rounds" $before_count [cell_count] \
  $added [dict size $touched] $rounds]
lappend summary [format "eco wire %.0f um before, %.0f um after" $before_wire [wire_length]]
lappend summary "eco router violations $before_violations before, $violations after"
if {[llength $hold_short] > 0} {
  lappend summary "eco hold under the $hold_margin ps margin: [join $hold_short {, }]"
} else {
  lappend summary "eco hold margin of $hold_margin ps met at every corner"
}
lappend summary {*}[clock_summary eco]
set fd [open [file join $report_dir eco_summary.txt] w]
puts $fd [join $summary \n]
close $fd
puts [join $summary \n]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "eco: FAIL"
  exit 1
}
puts "eco: PASS"
