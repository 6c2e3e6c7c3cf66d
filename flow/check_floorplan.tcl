source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $project_dir eco release_1_2 islands.tcl]

if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
} else {
  set def_file [file join $build_dir place.def]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a test case may alter the layout here, to show that the check can fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set misses 0
proc item {name pass figure} {
  if {$pass} {
    puts [format "%-12s pass  %s" $name $figure]
  } else {
    puts [format "%-12s FAIL  %s" $name $figure]
    incr ::misses
  }
}
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc box_area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# utilization of cells, taps and macros over the core
set used 0.0
foreach inst [concat $macros $cells] {
  set used [expr {$used + [box_area [$inst getBBox]]}]
}
set utilization [expr {100.0 * $used / [box_area $core]}]
lassign $utilization_tolerance below above
set target [expr {100.0 * $target_utilization}]
item utilization [expr {$utilization >= $target - $below && $utilization <= $target + $above}] \
  [format "%.1f%% (target %.0f%%, allowed %.0f%% to %.0f%%)" $utilization $target [expr {$target - $below}] [expr {$target + $above}]]

set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$die_height / $die_width}]
item outline [expr {abs($ratio - $aspect_ratio) < 0.01}] \
  [format "die %.2f x %.2f um, north-south over east-west %.3f" $die_width $die_height $ratio]

# no cell inside a macro's halo
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
}
item keep-outs [expr {$intruders == 0}] "$intruders cells inside the [format %.1f $macro_halo] um halos of [llength $macros] macros"

# pin sides and stream tracks
set wrong_side {}
set stream_y {}
set ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]} }]
foreach bterm $ports {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {[string match stream_in_* $name]} {
    set side west
    set on_side [expr {[$shape xMin] == [$die xMin]}]
    dict set stream_y in [string range $name 10 end] [list $layer [expr {[$shape yMin] + [$shape yMax]}]]
  } elseif {[string match stream_out_* $name]} {
    set side east
    set on_side [expr {[$shape xMax] == [$die xMax]}]
    dict set stream_y out [string range $name 11 end] [list $layer [expr {[$shape yMin] + [$shape yMax]}]]
  } else {
    set side north
    set on_side [expr {[$shape yMax] == [$die yMax] && $layer eq $north_layer}]
  }
  if {!$on_side} {
    lappend wrong_side "$name ($side)"
  }
}
item pin-sides [expr {[llength $wrong_side] == 0}] \
  "[expr {[llength $ports] - [llength $wrong_side]}] of [llength $ports] signal ports on their edge [lrange $wrong_side 0 4]"

set unmatched {}
foreach {bit place} [dict get $stream_y in] {
  if {![dict exists $stream_y out $bit] || [dict get $stream_y out $bit] ne $place || [lindex $place 0] ne $stream_layer} {
    lappend unmatched $bit
  }
}
set matched [expr {[dict size [dict get $stream_y in]] - [llength $unmatched]}]
item tracks [expr {[llength $unmatched] == 0 && [dict size [dict get $stream_y in]] == [dict size [dict get $stream_y out]]}] \
  "$matched of [dict size [dict get $stream_y in]] stream bits leave on the track and layer ($stream_layer) they enter on [lrange $unmatched 0 4]"

# each pair's pins face its channel
proc pin_side {macro} {
  set box [$macro getBBox]
  set left 0
  set right 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax]} {
      incr left
    } else {
      incr right
    }
  }
  expr {$left > $right ? "west" : "east"}
}
set facing 0
set astray {}
foreach {role patterns half side} $macro_pairs {
  set pair {}
  foreach pattern $patterns {
    foreach macro $macros {
      if {[string match $pattern [$macro getName]]} {
        lappend pair $macro
      }
    }
  }
  lassign [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $pair] west east
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {[llength $pair] == 2 && [pin_side $west] eq "east" && [pin_side $east] eq "west" && abs($channel - $macro_channel) < 1.0} {
    incr facing
  } else {
    lappend astray "$role ([format %.1f $channel] um)"
  }
}
foreach macro $macros {
  if {[string match $gains_pattern [$macro getName]] && [pin_side $macro] ne $gains_facing} {
    lappend astray "gains ([pin_side $macro])"
  }
}
item orientation [expr {[llength $astray] == 0}] \
  "$facing of [expr {[llength $macro_pairs] / 4}] macro pairs face a [format %.0f $macro_channel] um channel, gains faces $gains_facing $astray"

# scan chains traced from the ports, each flop's domain from its clock pin
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [clock_port [$inst findITerm CLK]]
    }
    set inputs [lmap pin [$inst getITerms] {
      expr {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL" ? $pin : [continue]}
    }]
    if {[llength $inputs] == 1} {
      return [clock_port [lindex $inputs 0]]
    }
  }
  return ""
}
# scan inputs and output ports that a net reaches, also through buffers and inverters that repair put in
proc scan_loads {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lassign [scan_loads [$output getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  list $flops $ports
}
# A spare flop is unused while each input is on a tie net of its own island and its output drives nothing. Only
# such flops and the reset synchronizers, whose flops have an asynchronous reset, stay out of the chains.
proc unused_spare {inst} {
  set parsed [spare_island [$inst getName]]
  if {$parsed eq ""} {
    return 0
  }
  set tie_pattern [format "%s%02d_tie_*" $::spare_prefix [lindex $parsed 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match $tie_pattern [[$driver getInst] getName]]
          && [[$driver getInst] getMaster] eq [[ord::get_db] findMaster $::spare_tie_master]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}
set scan_flops {}
set unscanned 0
set spare_flops 0
set stray {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [unused_spare $inst]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFFASR* $master]} {
    incr unscanned
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend stray [$inst getName]
  }
}
set chain_count [expr {$core_chains + 1}]
set chain_faults {}
set lengths {}
set domains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domain {}
  set ended 0
  set last_flop ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    lassign [scan_loads $net] next ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    set last_flop [$flop getName]
    dict incr scan_flops [$flop getName]
    dict set domain [clock_port [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  lappend lengths $length
  set domain [dict keys $domain]
  lappend domains [join $domain +]
  set expected [expr {$chain == $cfg_chain ? $cfg_clock : $core_clock}]
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[string match *[lindex $sync_stages 0]* $last_flop]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last_flop"
  } elseif {$domain ne [list $expected]} {
    lappend chain_faults "chain $chain is clocked by [join $domain { and }]"
  }
}
set unchained [llength [lmap {name count} $scan_flops { expr {$count == 0 ? $name : [continue]} }]]
set repeated [llength [lmap {name count} $scan_flops { expr {$count > 1 ? $name : [continue]} }]]
if {$unchained || $repeated} {
  lappend chain_faults "$unchained scan flops on no chain, $repeated on more than one"
}
if {[llength $stray] > 0} {
  lappend chain_faults "[llength $stray] flops without scan such as [lindex $stray 0]"
}
item chains [expr {[llength $chain_faults] == 0}] \
  "lengths [join $lengths {, }], domains [join $domains {, }], $unscanned reset synchronizer flops and $spare_flops unused spare flops unscanned [join $chain_faults {; }]"

# nothing above the top signal layer but the supply
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_codes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      lappend above [$net getName]
      break
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$net getName]
        break
      }
    }
  }
}
set above [lsort -unique $above]
item layers [expr {[llength $above] == 0}] "[llength $above] nets or pins above $top_signal_layer [lrange $above 0 4]"

if {$misses > 0} {
  puts "floorplan check: FAIL ($misses items)"
  exit 1
}
puts "floorplan check: PASS"
