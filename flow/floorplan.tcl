source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
source_hook floorplan

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog [file join $build_dir synth.v]
link_design acm

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

# area of the netlist as it stands after the scan swap
set twin_area {}
foreach {plain scan} $scan_swap {
  foreach flavor $vt_flavors {
    set master [$db findMaster ${scan}_ASAP7_75t_$flavor]
    if {$master ne "NULL"} {
      dict set twin_area ${plain}_ASAP7_75t_$flavor [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[dict exists $twin_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $twin_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: die north-south edge at the aspect ratio, core at the target utilization
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set margin [expr {($margin_x + $margin_y) / 2.0}]
set linear [expr {2.0 * $margin * (1.0 + $aspect_ratio)}]
set die_width [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * (4.0 * $margin * $margin - $core_target))) / (2.0 * $aspect_ratio)}]
set core_width [snap [expr {$die_width - 2.0 * $margin_x}] $site_width]
set core_height [snap [expr {$core_target / $core_width}] $row_height]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# A grade that takes a released macro's place reads the die, the core and the pins of that release's final DEF.
# The core is the bounding box of its rows.
if {$outline_def ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set released_pins {}
  set row_box {}
  set in [open $outline_def]
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line match x y]} {
      set die_width [expr {double($x) / $dbu}]
      set die_height [expr {double($y) / $dbu}]
    } elseif {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line match x y count step]} {
      set right [expr {$x + $count * $step}]
      if {$row_box eq ""} {
        set row_box [list $x $y $right $y]
      }
      lassign $row_box x0 y0 x1 y1
      set row_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $right)}] [expr {max($y1, $y)}]]
    } elseif {[regexp {^\s+- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL} $line match name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line match layer x0 y0 x1 y1]} {
      set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {$pin ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;} $line match x y]} {
      lassign $shape layer x0 y0 x1 y1
      dict set released_pins $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      set pin ""
    } elseif {[string match "END PINS*" $line]} {
      break
    }
  }
  close $in
  if {![info exists die_width] || $row_box eq "" || [dict size $released_pins] == 0} {
    error "$outline_def gives no die, rows or signal pins"
  }
  lassign $row_box x0 y0 x1 y1
  set margin_x [expr {double($x0) / $dbu}]
  set margin_y [expr {double($y0) / $dbu}]
  set core_width [expr {double($x1 - $x0) / $dbu}]
  set core_height [expr {double($y1 - $y0) / $dbu + $row_height}]
  puts [format "floorplan: die, core and %d signal pins from %s" [dict size $released_pins] $outline_def]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# macros
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

set pair_macros {}
foreach {role patterns half side} $macro_pairs {
  set west [find_macro [lindex $patterns 0]]
  set east [find_macro [lindex $patterns 1]]
  lassign [macro_size $west] width height
  set pair_width [expr {2.0 * $width + $macro_channel}]
  if {$side eq "west"} {
    set x $core_left
  } else {
    set x [expr {$core_right - $pair_width}]
  }
  if {$half eq "south"} {
    set y $core_bottom
  } else {
    # half a micron low, since moving the pins onto the M4 track grid may push a macro up
    set y [expr {$core_top - $height - 0.5}]
  }
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $macro_channel}] $y] -orientation R0
  lappend pair_macros $west $east
}

# stream corridor midway between the south and north macro rows
set south_top $core_bottom
set north_bottom $core_top
set core_middle [expr {($core_bottom + $core_top) / 2.0}]
foreach inst $pair_macros {
  set y0 [microns [[$inst getBBox] yMin]]
  set y1 [microns [[$inst getBBox] yMax]]
  if {($y0 + $y1) / 2.0 < $core_middle} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
}
set corridor_middle [expr {($south_top + $north_bottom) / 2.0}]
set corridor_top [expr {$corridor_middle + $corridor_height / 2.0}]

# gains above the corridor, between the north pairs
set gains [find_macro $gains_pattern]
lassign [macro_size $gains] width height
set gains_x [snap [expr {($core_left + $core_right - $width) / 2.0}] $site_width]
set gains_y [snap [expr {$corridor_top + $macro_halo}] $row_height]
set orientation [expr {$gains_facing eq "west" ? "R0" : "MY"}]
place_macro -macro_name [$gains getName] -location [list $gains_x $gains_y] -orientation $orientation

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

if {$outline_def eq ""} {
  # stream pins on matched tracks, in on the west edge and out on the east edge
  set layer [[ord::get_db_tech] findLayer $stream_layer]
  set track_grid [$block findTrackGrid $layer]
  set track_start [microns [lindex [$track_grid getGridY] 0]]
  set track_pitch [expr {[microns [lindex [$track_grid getGridY] 1]] - $track_start}]
  set stream_bits {}
  foreach {bus width} {data 64 band 3} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend stream_bits "${bus}\[$bit\]"
    }
  }
  lappend stream_bits sos valid
  set step [expr {$stream_step_tracks * $track_pitch}]
  set first_y [expr {$corridor_middle - $step * ([llength $stream_bits] - 1) / 2.0}]
  set first_y [expr {$track_start + round(($first_y - $track_start) / $track_pitch) * $track_pitch}]
  set index 0
  foreach bit $stream_bits {
    set y [expr {$first_y + $index * $step}]
    place_pin -pin_name stream_in_$bit -layer $stream_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name stream_out_$bit -layer $stream_layer -location [list $die_width $y] -force_to_die_boundary
    incr index
  }

  # north pins: the groups in a row around the middle, scan pins above the chains that they serve
  set layer [[ord::get_db_tech] findLayer $north_layer]
  set track_grid [$block findTrackGrid $layer]
  set track_start [microns [lindex [$track_grid getGridX] 0]]
  set track_pitch [expr {[microns [lindex [$track_grid getGridX] 1]] - $track_start}]
  set step [expr {$north_step_tracks * $track_pitch}]
  set north_pins {}
  foreach group $north_groups {
    foreach pattern $group {
      foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
        if {[string match $pattern $bterm] && $bterm ni $north_pins} {
          lappend north_pins $bterm
        }
      }
    }
  }
  set span [expr {$step * ([llength $north_pins] - 1)}]
  set first_x [expr {$track_start + round(($die_width / 2.0 - $span / 2.0 - $track_start) / $track_pitch) * $track_pitch}]
  set used {}
  foreach pin $north_pins {
    set x [expr {$first_x + [llength $used] * $step}]
    place_pin -pin_name $pin -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
    lappend used $x
  }

  # each scan pair takes the free slots nearest the middle of its chain's strip
  proc free_pair {target used step} {
    for {set k 0} {$k < 1000} {incr k} {
      foreach x [list [expr {$target - $k * $step}] [expr {$target + $k * $step}]] {
        set clear 1
        foreach other $used {
          if {abs($other - $x) < $step - 1e-6 || abs($other - $x - $step) < $step - 1e-6} {
            set clear 0
          }
        }
        if {$clear} {
          return $x
        }
      }
    }
    error "no room for a scan pair near $target"
  }
  set targets [list $cfg_chain [expr {$first_x - 2.0 * $step}]]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend targets $chain [expr {$core_left + $core_width * ($chain + 0.5) / $core_chains}]
  }
  foreach {chain target} $targets {
    set x [free_pair [expr {$track_start + round(($target - $track_start) / $track_pitch) * $track_pitch}] $used $step]
    foreach pin [list scan_in\[$chain\] scan_out\[$chain\]] {
      place_pin -pin_name $pin -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
      lappend used $x
      set x [expr {$x + $step}]
    }
  }
} else {
  # every signal pin on the layer and box that the released macro has, and no port left over
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $released_pins $name]} {
      error "port $name is not among the pins of $outline_def"
    }
    lassign [dict get $released_pins $name] layer x0 y0 x1 y1
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    dict unset released_pins $name
  }
  if {[dict size $released_pins] > 0} {
    error "pins of $outline_def with no port: [dict keys $released_pins]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}

# rows, taps and grid
set_routing_layers -signal $signal_layers
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join $flow_dir pdn.tcl]

source [file join $flow_dir scan_swap.tcl]

# capture and forward stages within a few microns of their pins, fenced after the swap because it makes the flops anew
proc fence {name pattern x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cell matches $pattern"
  }
}
set fence_bottom [expr {$corridor_middle - $corridor_height / 2.0}]
set fence_top [expr {$corridor_middle + $corridor_height / 2.0}]
fence stream_capture $stream_capture_pattern $core_left $fence_bottom [expr {$core_left + $stream_region_width}] $fence_top
fence stream_forward $stream_forward_pattern [expr {$core_right - $stream_region_width}] $fence_bottom $core_right $fence_top

global_connect

write_db [file join $build_dir floorplan.odb]
write_def [file join $build_dir floorplan.def]
