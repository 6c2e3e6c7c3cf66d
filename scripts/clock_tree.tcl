set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
set_thread_count $thread_count
source [file join $flow_dir corners.tcl]

set insertion_limit 350.0
set skew_limit 80.0

read_db [file join $build_dir final.odb]
read_spef [file join $build_dir final.spef]
set ::clock_tree_built 1
read_sdc $sdc_file

# a test case may alter the timing here, to show that the check can fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# sinks: the flops of each clock and the macros' clock pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}

# the latency of a sink midway between its early and late arrival, so that the derates cancel
proc latencies {clock corner pins} {
  set found {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend found [list $time [get_full_name $pin]]
    }
  }
  lsort -real -index 0 $found
}

set misses 0
foreach clock {core_clk cfg_clk} {
  set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set macros {}
  foreach pin $macro_clock_pins {
    if {$clock in [lmap item [get_property $pin clocks] { get_name $item }]} {
      lappend macros $pin
    }
  }
  foreach corner $corners {
    set found [latencies $clock $corner [concat $registers $macros]]
    set expected [expr {[llength $registers] + [llength $macros]}]
    if {[llength $found] == 0} {
      puts [format "%-8s %-7s FAIL  no arrival at its %d sinks" $clock $corner $expected]
      incr misses
      continue
    }
    lassign [lindex $found 0] earliest first_pin
    lassign [lindex $found end] latest last_pin
    set skew [expr {$latest - $earliest}]
    set figures [format "insertion %.1f ps, skew %.1f ps over %d flops and %d macros (earliest %s, latest %s)" \
      $latest $skew [llength $registers] [llength $macros] $first_pin $last_pin]
    if {$clock ne "core_clk"} {
      puts [format "%-8s %-7s note  %s" $clock $corner $figures]
    } elseif {[llength $found] == $expected && $latest <= $insertion_limit && $skew <= $skew_limit} {
      puts [format "%-8s %-7s pass  %s" $clock $corner $figures]
    } else {
      puts [format "%-8s %-7s FAIL  %s, %d of %d sinks timed" $clock $corner $figures [llength $found] $expected]
      incr misses
    }
  }
}

# registers on the paths of the clocked ports, against their clock's mean arrival
foreach line [port_summary final] {
  regexp {^final (\S+) +(\S+) +(.*)$} $line match clock corner figures
  regexp {farthest +([-+0-9.]+) ps} $figures match offset
  if {abs($offset) <= $port_offset_limit} {
    puts [format "port     %-8s %-7s pass  %s" $clock $corner $figures]
  } else {
    puts [format "port     %-8s %-7s FAIL  %s, over %.0f ps" $clock $corner $figures $port_offset_limit]
    incr misses
  }
}

# Each SRAM's clock leads the registers that drive its inputs, within the lead window of the settings at every
# corner as the tree stage planned it, so that it covers most of the macro's hold. The lead is reported, and hold
# itself is judged by sign-off.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set registers {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  set leads {}
  foreach corner $corners {
    set times {}
    foreach pin $registers {
      set time [clock_arrival $pin $corner core_clk]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend leads [format "%s %.1f" $corner [expr {$mean - [clock_arrival [get_pins $name/clk] $corner core_clk]}]]
  }
  puts [format "sram     %-44s note  leads %s ps over its %d input registers" $name [join $leads {, }] \
    [llength $registers]]
}

if {$misses > 0} {
  puts [format "clock tree: FAIL (%d corners over %.0f ps of insertion, %.0f ps of skew or %.0f ps from a port register to its clock's mean)" \
    $misses $insertion_limit $skew_limit $port_offset_limit]
  exit 1
}
puts [format "clock tree: PASS (insertion within %.0f ps, skew within %.0f ps and port registers within %.0f ps of their clock's mean at every corner)" \
  $insertion_limit $skew_limit $port_offset_limit]
