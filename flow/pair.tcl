source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
source_hook pair

set view_dir [file join $build_dir views]
set pair_dir [file join $build_dir pair]
file mkdir $pair_dir
set tolerance 10.0

# one corner a session, as the views were written
set corner [string tolower $::env(PAIR_CORNER)]
if {$corner ni {ss tt ff}} {
  error "pair: unknown corner $corner"
}
if {[info exists ::env(PAIR_MODEL)]} {
  set model_lib [file normalize $::env(PAIR_MODEL)]
} else {
  set model_lib [file join $view_dir acm_$corner.lib]
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_liberty $model_lib
read_verilog [file join $flow_dir acm_pair.v]

# The repeated channel between the instances is one buffer a bit, the kind that the block's constraints assume as the
# neighbour's driver, with its delay set to the specification's 300 ps. Only the slow corner's figure is given, so
# the same 300 ps is used at every corner. It is common to both timings and drops out of each difference, while the
# instances still see a real cell's load and slew at the boundary.
set channel_cell BUFx4_ASAP7_75t_L
set channel_delay 300
proc prepare_pair {} {
  set channel_pins {}
  foreach net [get_nets hop_*] {
    set name channel_[string map {[ _ ] {}} [get_name $net]]
    set loads [lmap pin [get_pins -of_objects $net] {
      expr {[string match u_second/* [get_full_name $pin]] ? $pin : [continue]}
    }]
    make_instance $name $::channel_cell
    make_net $name
    foreach load $loads {
      disconnect_pin $net $load
      connect_pin $name $load
    }
    connect_pin $net $name/A
    connect_pin $name $name/Y
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] $::channel_delay
    lappend channel_pins [get_pins $name/A]
  }

  set ::acm_core_period $::core_period
  read_sdc [file join $::flow_dir acm_pair.sdc]
  set inputs [lmap port [all_inputs] { expr {[get_name $port] in {core_clk cfg_clk} ? [continue] : $port }}]
  concat $inputs [all_outputs] $channel_pins
}

# setup and hold slack through each port of the pair and each bit of the hop, rising and falling
proc arc_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set figures {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $pin $property]
      lappend figures [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "untimed"}]
    }
    dict set slacks [get_full_name $pin] $figures
  }
  return $slacks
}

# timed once with the block's timing model
link_design acm_pair
set pins [prepare_pair]
set model_arcs [arc_slacks $pins]

# and once flat, with the routed netlist and parasitics in both instances
read_verilog [file join $view_dir acm.v]
link_design acm_pair
set pins [prepare_pair]
foreach instance {u_first u_second} {
  read_spef -path $instance [file join $view_dir acm_$corner.spef]
}

# The instances' extracted port wires end at their pins. Each net of the pair joins those pins by a resistor of a
# milliohm, because without it the timer finds no resistive path from a driver outside an instance to the loads
# inside it, and drops the port wire's delay (about 12 ps on the clock ports).
set joining_spef [file join $pair_dir joining_$corner.spef]
set out [open $joining_spef w]
puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"acm_pair\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $out "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach net [get_nets *] {
  set nodes {}
  foreach port [get_ports -quiet -of_objects $net] {
    lappend nodes "*P [get_full_name $port] [expr {[get_property $port direction] eq "input" ? "I" : "O"}]"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    regsub {/([^/]+)$} [get_full_name $pin] {:\1} node
    lappend nodes "*I $node [expr {[get_property $pin direction] eq "input" ? "I" : "O"}]"
  }
  if {[llength $nodes] < 2} {
    continue
  }
  puts $out "*D_NET [get_full_name $net] 0\n*CONN\n[join $nodes \n]\n*CAP\n*RES"
  set first [lindex $nodes 0 1]
  set index 0
  foreach node [lrange $nodes 1 end] {
    puts $out "[incr index] $first [lindex $node 1] 0.001"
  }
  puts $out "*END\n"
}
close $out
read_spef $joining_spef
set flat_arcs [arc_slacks $pins]

# every check at the edge where the two timings differ most
set misses 0
set untimed {}
set largest 0.0
puts [format "%-30s %-5s %10s %10s %10s" arc check model flat difference]
foreach arc [lsort -dictionary [dict keys $model_arcs]] {
  if {![dict exists $flat_arcs $arc]} {
    puts [format "%-30s missing in the flat timing FAIL" $arc]
    incr misses
    continue
  }
  foreach {check first} {setup 0 hold 2} {
    set worst {}
    foreach edge [list $first [expr {$first + 1}]] {
      set model [lindex [dict get $model_arcs $arc] $edge]
      set flat [lindex [dict get $flat_arcs $arc] $edge]
      if {$model eq "untimed" && $flat eq "untimed"} {
        set difference -1.0
      } elseif {$model eq "untimed" || $flat eq "untimed"} {
        set difference Inf
      } else {
        set difference [expr {abs($model - $flat)}]
      }
      if {$worst eq "" || $difference > [lindex $worst 2]} {
        set worst [list $model $flat $difference]
      }
    }
    lassign $worst model flat difference
    if {$difference < 0.0} {
      lappend untimed "$arc $check"
      continue
    }
    set verdict ""
    if {$difference > $tolerance} {
      set verdict FAIL
      incr misses
    } else {
      set largest [expr {max($largest, $difference)}]
    }
    puts [format "%-30s %-5s %10s %10s %10.2f %s" $arc $check $model $flat $difference $verdict]
  }
}
puts "untimed in both timings: [join $untimed {, }]"
if {$misses > 0} {
  puts [format "pair %s: FAIL (%d checks differ by more than %.0f ps)" $corner $misses $tolerance]
  exit 1
}
puts [format "pair %s: PASS (every check within %.2f ps, limit %.0f ps)" $corner $largest $tolerance]
