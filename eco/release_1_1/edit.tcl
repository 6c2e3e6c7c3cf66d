set edit_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $edit_dir]] flow settings.tcl]
set_thread_count $thread_count
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

source [file join $flow_dir corners.tcl]
read_db [file join $build_dir start.odb]
set block [ord::get_db_block]

# the start of sign-off's frozen check
write_def [file join $build_dir start.def]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]

set route_layers M2-$top_signal_layer
set clock_trunk_layers M5-$top_signal_layer
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_layers 0.25

# the four registers of release 1.1, each with its clock and the chain it joins
set new_flops {
  calibrator_clipped  {u_calibrator.clipped$_DFF_P_}                     core_clk
  status_clipped      {u_core_control.status_clipped$_SDFF_PP0_}         core_clk
  first_stage         {u_registers.u_status_sync.first_stage[7]$_DFF_P_}  cfg_clk
  second_stage        {u_registers.u_status_sync.second_stage[7]$_DFF_P_} cfg_clk
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_flop {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    puts "FAIL no register $name in the start database"
    exit 1
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_flop $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    puts "FAIL $name/$pin is not connected"
    exit 1
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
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

# each clock net from its port through buffers, inverters and gates: its root, whether a gate lies above it, its
# driver and its loads
proc clock_nets {} {
  set found {}
  set queue {}
  foreach clock {core_clk cfg_clk} {
    lappend queue [list [[$::block findBTerm $clock] getNet] $clock 0]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net clock gated
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $pin
        continue
      }
      lappend loads $pin
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $clock [expr {$gated || [string match ICG* $master]}]]
          }
        }
      }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    dict set found [$net getName] [dict create clock $clock gated $gated driver $driver loads [lsort $loads] \
      length $length]
  }
  return $found
}

# nets from each SRAM clock pin back through its buffers to the leaf it hangs on
proc sram_clock_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
      dict set nets [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}

# leaf nets that clock a register on the path of a data port
proc port_register_leaves {} {
  set leaves {}
  set endpoints {}
  foreach port [get_ports -filter "direction == input"] {
    if {[regexp {clk$|rst_n$|^scan_en$} [get_full_name $port]]} {
      continue
    }
    lappend endpoints {*}[get_fanout -from $port -endpoints_only]
  }
  foreach port [get_ports -filter "direction == output"] {
    lappend endpoints {*}[get_fanin -to $port -startpoints_only]
  }
  foreach pin $endpoints {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict set leaves [[$clock_pin getNet] getName] 1
    }
  }
  return $leaves
}

# an allowed leaf is ungated, of the right clock, and clocks neither an SRAM chain nor a port register
set clock_before [clock_nets]
set sram_nets [sram_clock_nets]
set port_leaves [port_register_leaves]
proc allowed_leaf {net_name clock} {
  if {![dict exists $::clock_before $net_name]} {
    return 0
  }
  set info [dict get $::clock_before $net_name]
  expr {[dict get $info clock] eq $clock && ![dict get $info gated] && ![dict exists $::sram_nets $net_name]
        && ![dict exists $::port_leaves $net_name]}
}

# chains of release 1.0, in shift order
set chains {}
set fd [open $::env(START_SCAN_ORDER)]
foreach line [split [read $fd] \n] {
  if {[scan $line "%d %s" chain flop] == 2} {
    dict lappend chains $chain $flop
  }
}
close $fd

# The new flops take a chain position between two flops of one allowed leaf, as near as possible to the registers
# that they are wired to. A synchronizer's two stages go in together, first stage ahead.
proc chain_slot {clock target} {
  set best ""
  set best_distance 1e12
  dict for {chain flops} $::chains {
    if {($clock eq $::cfg_clock) != ($chain == $::cfg_chain)} {
      continue
    }
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set before [$::block findInst [lindex $flops $index]]
      set after [$::block findInst [lindex $flops [expr {$index + 1}]]]
      set leaf [[$before findITerm CLK] getNet]
      if {$leaf ne [[$after findITerm CLK] getNet] || ![allowed_leaf [$leaf getName] $clock]} {
        continue
      }
      # a synchronizer's first stage feeds its second stage alone
      if {[string match "*[lindex $::sync_stages 0]*" [$before getName]]} {
        continue
      }
      set gap [distance [location $before] $target]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best [list $chain $index]
      }
    }
  }
  if {$best eq ""} {
    puts "FAIL no chain position on an allowed $clock leaf"
    exit 1
  }
  return $best
}

proc points_of {names} {
  lmap name $names { location [find_flop $name] }
}

set entry_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend entry_flops "u_calibrator.u_entry_round.entry_real\[$bit\]\$_DFF_P_" \
    "u_calibrator.u_entry_round.entry_imag\[$bit\]\$_DFF_P_"
}
set product_flops {}
for {set bit 15} {$bit < 27} {incr bit} {
  lappend product_flops "u_calibrator.u_gain_product.u_round_real.result\[$bit\]\$_DFF_P_" \
    "u_calibrator.u_gain_product.u_round_imag.result\[$bit\]\$_DFF_P_"
}
set targets [dict create \
  calibrator_clipped [centroid [points_of [concat $entry_flops $product_flops]]] \
  status_clipped [centroid [points_of {u_core_control.solve_start$_SDFF_PP0_ u_core_control.readout_start$_SDFF_PP0_}]] \
  first_stage [location [find_flop {u_registers.u_status_sync.first_stage[6]$_DFF_P_}]]]

set before_cells [placement_snapshot]
set before_nets [net_snapshot]
global_route -start_incremental

# new flops, each stitched after the flop that its slot names
set flop_names [dict create]
foreach {key name clock} $new_flops {
  dict set flop_names $key $name
}
set inserted {}
foreach {key name clock} $new_flops {
  if {$key eq "second_stage"} {
    continue
  }
  lassign [chain_slot $clock [dict get $targets $key]] chain index
  set parts [expr {$key eq "first_stage" ? {first_stage second_stage} : [list $key]}]
  set flops [dict get $chains $chain]
  set previous [$block findInst [lindex $flops $index]]
  set next [$block findInst [lindex $flops [expr {$index + 1}]]]
  set leaf [[$previous findITerm CLK] getNet]
  set scan_enable [[$previous findITerm SE] getNet]
  set shift_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  set names {}
  foreach part $parts {
    set inst [odb::dbInst_create $block $flop_master [odb_name [dict get $flop_names $part]]]
    $inst setLocation {*}[$previous getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $shift_in
    set shift_in [odb::dbNet_create $block "eco11_${part}_QN"]
    [$inst findITerm QN] connect $shift_in
    dict set inserted $part $inst
    lappend names [$inst getName]
  }
  [$next findITerm SI] connect $shift_in
  dict set chains $chain [linsert $flops [expr {$index + 1}] {*}$names]
  puts "edit: [join $names { and }] into chain $chain after [lindex $flops $index], on [$leaf getName]"
}

# the nets that the added logic reads and drives
proc core_reset_net {target} {
  # the reset synchronizer's QN is high in reset; so is every net of its tree after an even number of inverters
  set best ""
  set best_distance 1e12
  set queue [list [list [pin_net {u_core_reset_sync.stage[1]$_DFF_PN0_} QN] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {!$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          continue
        }
        set gap [distance [location [$iterm getInst]] $target]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best $net
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "OUTPUT" && [is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
        }
      }
    }
  }
  return $best
}

proc port_input_net {name} {
  # past the port's own buffers, to the net that the logic reads
  set net [[$::block findBTerm $name] getNet]
  while {1} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      break
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

set ports {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set ports "entry_real_n\[$bit\]" [pin_net "u_calibrator.u_entry_round.entry_real\[$bit\]\$_DFF_P_" QN]
  dict set ports "entry_imag_n\[$bit\]" [pin_net "u_calibrator.u_entry_round.entry_imag\[$bit\]\$_DFF_P_" QN]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set ports "shift_n\[$bit\]" [pin_net "u_core_control.shift\[$bit\]\$_DFF_P_" QN]
}
dict set ports solve_round_n [pin_net {u_calibrator.u_solve.tag_valid[3]$_SDFF_PP0_} QN]
dict set ports readout_round_n [pin_net {u_calibrator.u_correct.tag_valid[3]$_SDFF_PP0_} QN]
dict set ports pair_valid_n [pin_net {u_calibrator.u_correct.tag_valid[13]$_SDFF_PP0_} QN]
for {set bit 15} {$bit < 27} {incr bit} {
  dict set ports "product_real_n\[$bit\]" [pin_net "u_calibrator.u_gain_product.u_round_real.result\[$bit\]\$_DFF_P_" QN]
  dict set ports "product_imag_n\[$bit\]" [pin_net "u_calibrator.u_gain_product.u_round_imag.result\[$bit\]\$_DFF_P_" QN]
}
dict set ports core_in_reset [core_reset_net [dict get $targets status_clipped]]
dict set ports solve_start_next [pin_net {u_core_control.solve_start$_SDFF_PP0_} D]
dict set ports readout_start_next [pin_net {u_core_control.readout_start$_SDFF_PP0_} D]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ports "reg_addr\[$bit\]" [port_input_net "reg_addr\[$bit\]"]
}
dict set ports read_status_bit_old [pin_net {u_registers.reg_rdata[11]$_DFF_P_} D]
dict set ports read_version_bit_old [pin_net {u_registers.reg_rdata[16]$_DFF_P_} D]
foreach {key port} {calibrator_clipped clipped_n status_clipped status_clipped_n first_stage first_stage_n
                    second_stage status_synced_n} {
  dict set ports $port [[[dict get $inserted $key] findITerm QN] getNet]
}

# outputs drive the new flops' D pins and, for the read data, the existing flops' D pins in place of the old nets
set loads [dict create \
  clipped_next [list [dict get $inserted calibrator_clipped] D] \
  status_clipped_next [list [dict get $inserted status_clipped] D] \
  first_stage_next [list [dict get $inserted first_stage] D] \
  second_stage_next [list [dict get $inserted second_stage] D] \
  read_status_bit_next [list [find_flop {u_registers.reg_rdata[11]$_DFF_P_}] D] \
  read_version_bit_next [list [find_flop {u_registers.reg_rdata[16]$_DFF_P_}] D]]
dict for {port load} $loads {
  lassign $load inst pin
  [$inst findITerm $pin] disconnect
  set net [odb::dbNet_create $block "eco11_$port"]
  [$inst findITerm $pin] connect $net
  dict set ports $port $net
}

# the added logic as synthesis mapped it
set fd [open [file join $build_dir acm_eco_logic.v]]
set text [read $fd]
close $fd
if {[regexp -line {^\s*assign\s} $text]} {
  puts "FAIL the added logic's netlist has assignments, which this edit does not read"
  exit 1
}
set logic_cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    puts "FAIL the added logic uses $master, which the kit does not have"
    exit 1
  }
  set inst [odb::dbInst_create $block $master_object "eco11_[string trim $name _]"]
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net_name [string trim $net_name]
    if {[dict exists $ports $net_name]} {
      set net [dict get $ports $net_name]
    } else {
      set local "eco11_net_[string trim $net_name _]"
      set net [$block findNet $local]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $local]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  lappend logic_cells $inst
}
puts "edit: [llength $logic_cells] logic cells and [dict size $inserted] flops added"

# a test case may break the edit here, to show that its check can fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# Each logic cell goes to the mean place of the cells that it is wired to, the new ones as they settle. Of an
# existing net only the driver counts.
set fixed_points {}
foreach inst [concat $logic_cells [dict values $inserted]] {
  dict set fixed_points [$inst getName] [location $inst]
}
proc settle {cells} {
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[dict exists $::fixed_points [$peer getName]]} {
            lappend points [dict get $::fixed_points [$peer getName]]
          } elseif {[$other getIoType] eq "OUTPUT" || [$iterm getIoType] eq "OUTPUT"} {
            lappend points [location $peer]
          }
        }
      }
      if {[llength $points] > 0} {
        dict set ::fixed_points [$inst getName] [centroid $points]
      }
    }
  }
}
settle $logic_cells

# the same signal from the buffer tree of a net, at the driver nearest to a place
proc nearest_copy {net target} {
  set best $net
  set best_distance 1e12
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item candidate inverted
    if {[dict exists $seen [$candidate getName]]} {
      continue
    }
    dict set seen [$candidate getName] 1
    set driver [driver_of $candidate]
    if {!$inverted && $driver ne "NULL"} {
      set gap [distance [location [$driver getInst]] $target]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $candidate
      }
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" || [dict exists $::fixed_points [$inst getName]] || ![is_buffer $inst]} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
      }
    }
  }
  return $best
}

# Each existing net that the logic reads gets one new load. The logic takes the nearest copy of the signal, through
# a buffer of its own where several cells read it, so that the existing paths on the net keep their timing. The
# buffer stands a quarter of the way from the driver, to drive the long wire itself.
set tap_master [$db findMaster BUFx4f_ASAP7_75t_L]
set tap_cells {}
foreach port [lsort [dict keys $ports]] {
  set net [dict get $ports $port]
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [lsearch -exact $logic_cells [$iterm getInst]] >= 0} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] == 0} {
    continue
  }
  set target [centroid [lmap iterm $readers { dict get $fixed_points [[$iterm getInst] getName] }]]
  set source [nearest_copy $net $target]
  if {[llength $readers] > 1} {
    set tap [odb::dbInst_create $block $tap_master "eco11_tap_[llength $tap_cells]"]
    set tapped [odb::dbNet_create $block "eco11_tap_net_[llength $tap_cells]"]
    [$tap findITerm A] connect $source
    [$tap findITerm Y] connect $tapped
    foreach iterm $readers {
      $iterm disconnect
      $iterm connect $tapped
    }
    set driver [driver_of $source]
    if {$driver ne "NULL"} {
      set start [location [$driver getInst]]
      lassign $start x0 y0
      lassign $target x1 y1
      set target [list [expr {$x0 + ($x1 - $x0) / 4}] [expr {$y0 + ($y1 - $y0) / 4}]]
    }
    dict set fixed_points [$tap getName] $target
    $tap setLocation [expr {int([lindex $target 0])}] [expr {int([lindex $target 1])}]
    $tap setPlacementStatus PLACED
    lappend tap_cells $tap
  } elseif {$source ne $net} {
    set iterm [lindex $readers 0]
    $iterm disconnect
    $iterm connect $source
  }
}
settle $logic_cells
set logic_cells [concat $logic_cells $tap_cells]
foreach inst $logic_cells {
  lassign [dict get $fixed_points [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
puts "edit: [llength $tap_cells] buffers on the nets that the logic reads"

# supplies of the new cells
global_connect

# only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::fixed_points [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moves {}
foreach inst [concat $logic_cells [dict values $inserted]] {
  lappend moves [distance [location $inst] [dict get $fixed_points [$inst getName]]]
}
set micron [$block getDbUnitsPerMicron]
puts [format "edit: new cells moved up to %.1f um by legalization" [expr {[tcl::mathfunc::max {*}$moves] / double($micron)}]]

# placement of release 1.0 kept
set after_cells [placement_snapshot]
set moved 0
dict for {name place} $before_cells {
  if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $place} {
    incr moved
  }
}
if {$moved > 0} {
  lappend failures "placement: $moved cells of release 1.0 moved or removed"
}

# clock nets: only the new flops' clock pins may join, and only on allowed leaves of their own clock
set new_clock_pins {}
foreach {key name clock} $new_flops {
  dict set new_clock_pins "[[dict get $inserted $key] getName]/CLK" $clock
}
set clock_after [clock_nets]
set clock_faults {}
dict for {name info} $clock_after {
  if {![dict exists $clock_before $name]} {
    lappend clock_faults "new clock net $name"
    continue
  }
  set old [dict get $clock_before $name]
  if {[dict get $info driver] ne [dict get $old driver]} {
    lappend clock_faults "$name has another driver"
  }
  set old_loads [dict get $old loads]
  foreach pin [dict get $info loads] {
    if {[lsearch -exact -sorted $old_loads $pin] >= 0} {
      continue
    }
    if {![dict exists $new_clock_pins $pin]} {
      lappend clock_faults "$pin joined $name"
    } elseif {![allowed_leaf $name [dict get $new_clock_pins $pin]]} {
      lappend clock_faults "$pin joined $name, which is not an ungated [dict get $new_clock_pins $pin] leaf free of SRAM chains and port registers"
    } else {
      puts "edit: $pin joined $name"
    }
  }
  foreach pin $old_loads {
    if {[lsearch -exact [dict get $info loads] $pin] < 0} {
      lappend clock_faults "$pin left $name"
    }
  }
}
dict for {name info} $clock_before {
  if {![dict exists $clock_after $name]} {
    lappend clock_faults "clock net $name lost"
  }
}
foreach pin [dict keys $new_clock_pins] {
  set found 0
  dict for {name info} $clock_after {
    if {[lsearch -exact [dict get $info loads] $pin] >= 0} {
      set found 1
    }
  }
  if {!$found} {
    lappend clock_faults "$pin is on no clock net"
  }
}
foreach fault $clock_faults {
  lappend failures "clock: $fault"
}

# route the nets whose pins changed; every other wire stays
set touched {}
dict for {name pins} [net_snapshot] {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    dict set touched $name 1
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set drc_report [file join $report_dir route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
write_db [file join $build_dir route.odb]

# The router may move other wires aside near the new ones. A clock net other than the joined leaves may change by a
# detour of up to 1 um, which moves its arrival by far less than 0.1 ps, and each one is reported.
set joined {}
dict for {name info} $clock_after {
  foreach pin [dict get $info loads] {
    if {[dict exists $new_clock_pins $pin]} {
      dict set joined $name 1
    }
  }
}
set micron [$block getDbUnitsPerMicron]
set detour_limit [expr {1.0 * $micron}]
set detours {}
dict for {name info} [clock_nets] {
  if {![dict exists $clock_before $name] || [dict exists $joined $name]} {
    continue
  }
  set before_length [dict get [dict get $clock_before $name] length]
  set change [expr {[dict get $info length] - $before_length}]
  if {$change == 0} {
    continue
  }
  set text [format "%s from %.1f to %.1f um" $name [expr {$before_length / double($micron)}] \
    [expr {[dict get $info length] / double($micron)}]]
  if {abs($change) > $detour_limit} {
    lappend failures "clock: the wire of $text"
  } else {
    lappend detours $text
  }
}
foreach text $detours {
  puts "edit: clock wire detour on $text"
}
if {[catch {check_placement -verbose -report_file_name [file join $report_dir edit_placement.rpt]} message]} {
  lappend failures "placement: $message"
}
set violations 0
if {[file exists $drc_report]} {
  set fd [open $drc_report]
  set violations [regexp -all -line -nocase {^violation type} [read $fd]]
  close $fd
}
if {$violations > 0} {
  lappend failures "routing: $violations violations after the edit, see reports/route_drc.rpt"
}

# chains as stitched now
set fd [open [file join $build_dir scan_order.txt] w]
dict for {chain flops} $chains {
  foreach flop $flops {
    puts $fd "$chain $flop"
  }
}
close $fd

set summary {}
lappend summary [format "edit cells added %d (%d logic, %d flops), nets routed again %d" \
  [expr {[llength $logic_cells] + [dict size $inserted]}] [llength $logic_cells] [dict size $inserted] [dict size $touched]]
lappend summary "edit chain lengths [join [lmap {chain flops} $chains { list $chain [llength $flops] }] {, }]"
lappend summary "edit router violations $violations"
lappend summary "edit clock wires moved by the router, other than the joined leaves: [llength $detours]"
set fd [open [file join $report_dir edit_summary.txt] w]
puts $fd [join $summary \n]
close $fd
puts [join $summary \n]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "edit: FAIL"
  exit 1
}
puts "edit: PASS"
