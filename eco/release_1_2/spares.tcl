set edit_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $edit_dir]] flow settings.tcl]
source [file join $edit_dir islands.tcl]

# a speed grade's own reach, derived at its period
if {[info exists grade_spare_reach]} {
  set spare_reach $grade_spare_reach
  set spare_placement_reach [expr {$grade_spare_reach - 3.0}]
}
set_thread_count $thread_count
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

source [file join $flow_dir corners.tcl]
read_db [file join $build_dir start.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# the start of sign-off's frozen check
write_def [file join $build_dir start.def]
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]

set route_layers M2-$top_signal_layer
set clock_trunk_layers M5-$top_signal_layer
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $route_layers 0.25

foreach inst [$block getInsts] {
  if {[spare_island [$inst getName]] ne ""} {
    puts "FAIL the start database already holds [$inst getName]"
    exit 1
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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

# each clock net from its port through buffers, inverters and gates, with its driver, loads and wire
proc clock_nets {} {
  set found {}
  set queue {}
  foreach clock [list $::core_clock $::cfg_clock] {
    lappend queue [[$::block findBTerm $clock] getNet]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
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
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    dict set found [$net getName] [dict create driver $driver loads [lsort $loads] length $length]
  }
  return $found
}

# points to cover: every placed standard cell, binned to 1 um
set bins {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lassign [location $inst] x y
  dict incr bins "[expr {int($x / $micron)}] [expr {int($y / $micron)}]"
  incr cell_count
}
puts "edit: $cell_count placed cells in [dict size $bins] bins of 1 um"

# Island centres may stand in any region, 3 um inside its edges (past the macros' halos), on whole microns.
set regions [spare_regions $block]
set inset 3
set region_boxes {}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  dict set region_boxes $name [list [expr {ceil(double($x0) / $micron) + $inset}] [expr {ceil(double($y0) / $micron) + $inset}] \
    [expr {floor(double($x1) / $micron) - $inset}] [expr {floor(double($y1) / $micron) - $inset}]]
}
proc region_of {x y} {
  dict for {name box} $::region_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

proc nearest_valid {x y limit} {
  for {set step 0} {$step <= $limit} {incr step} {
    for {set dx -$step} {$dx <= $step} {incr dx} {
      set rest [expr {$step - abs($dx)}]
      foreach dy [lsort -unique [list -$rest $rest]] {
        if {[region_of [expr {$x + $dx}] [expr {$y + $dy}]] ne ""} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return ""
}

# the bins within the reach of a point
proc covered {point} {
  lassign $point x y
  set reach [expr {int($::spare_placement_reach)}]
  set found {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    set rest [expr {$reach - abs($dx)}]
    for {set dy -$rest} {$dy <= $rest} {incr dy} {
      set key "[expr {$x + $dx}] [expr {$y + $dy}]"
      if {[dict exists $::bins $key]} {
        lappend found $key
      }
    }
  }
  return $found
}

# A chequered lattice of the placement reach tiles the plane with the diamonds that the reach covers. Of sixteen
# offsets of the lattice, the one that covers most cells with fewest centres is kept; a lattice point outside the
# regions moves to the nearest point inside one, within half the pitch.
set pitch [expr {int($spare_placement_reach)}]
lassign [list [expr {int(ceil(double([[$block getCoreArea] xMin]) / $micron))}] \
  [expr {int(ceil(double([[$block getCoreArea] yMin]) / $micron))}] \
  [expr {int(floor(double([[$block getCoreArea] xMax]) / $micron))}] \
  [expr {int(floor(double([[$block getCoreArea] yMax]) / $micron))}]] core_x0 core_y0 core_x1 core_y1
set best ""
foreach offset_x [list 0 [expr {$pitch / 4}] [expr {$pitch / 2}] [expr {3 * $pitch / 4}]] {
  foreach offset_y [list 0 [expr {$pitch / 4}] [expr {$pitch / 2}] [expr {3 * $pitch / 4}]] {
    set points {}
    for {set column -1} {$core_x0 + $offset_x + $column * $pitch <= $core_x1 + $pitch} {incr column} {
      for {set row -1} {$core_y0 + $offset_y + $row * $pitch <= $core_y1 + $pitch} {incr row} {
        if {($column + $row) % 2 != 0} {
          continue
        }
        set point [nearest_valid [expr {$core_x0 + $offset_x + $column * $pitch}] \
          [expr {$core_y0 + $offset_y + $row * $pitch}] [expr {$pitch / 2}]]
        if {$point ne "" && [lsearch -exact $points $point] < 0} {
          lappend points $point
        }
      }
    }
    set reached {}
    foreach point $points {
      foreach key [covered $point] {
        dict set reached $key 1
      }
    }
    set score [list [dict size $reached] [expr {-[llength $points]}]]
    if {$best eq "" || [lindex $score 0] > [lindex $best 0 0] ||
        ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] > [lindex $best 0 1])} {
      set best [list $score $points]
    }
  }
}
set centres [lindex $best 1]

# the bins that the lattice leaves are covered one centre at a time, each where it reaches most of them
set coverage {}
proc add_coverage {point} {
  foreach key [covered $point] {
    dict incr ::coverage $key
  }
}
foreach point $centres {
  add_coverage $point
}
set candidates {}
dict for {name box} $region_boxes {
  lassign $box x0 y0 x1 y1
  for {set x [expr {int($x0)}]} {$x <= $x1} {incr x 2} {
    for {set y [expr {int($y0)}]} {$y <= $y1} {incr y 2} {
      lappend candidates [list $x $y]
    }
  }
}
while {1} {
  set left [lmap key [dict keys $bins] { expr {[dict exists $coverage $key] ? [continue] : $key} }]
  if {[llength $left] == 0} {
    break
  }
  set best_point ""
  set best_count 0
  foreach point $candidates {
    lassign $point x y
    set count 0
    foreach key $left {
      lassign $key bx by
      if {abs($bx - $x) + abs($by - $y) <= $spare_placement_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best_point $point
    }
  }
  if {$best_point eq ""} {
    puts "FAIL [llength $left] bins of cells lie out of reach of every point in the regions, such as [lindex $left 0]"
    exit 1
  }
  lappend centres $best_point
  add_coverage $best_point
}

# every region holds an island
foreach name [dict keys $region_boxes] {
  if {[llength [lmap point $centres { expr {[region_of {*}$point] eq $name ? $point : [continue]} }]] == 0} {
    lassign [dict get $region_boxes $name] x0 y0 x1 y1
    set point [list [expr {int(($x0 + $x1) / 2)}] [expr {int(($y0 + $y1) / 2)}]]
    lappend centres $point
    add_coverage $point
    puts "edit: region $name had no island, one added at its centre"
  }
}

# A centre whose every bin is reached by another goes, fewest bins first, unless it is its region's last one.
set ranked [lsort -integer -index 1 [lmap point $centres { list $point [llength [covered $point]] }]]
foreach item $ranked {
  set point [lindex $item 0]
  set region [region_of {*}$point]
  set others [llength [lmap other $centres { expr {$other ne $point && [region_of {*}$other] eq $region ? 1 : [continue]} }]]
  if {$others == 0} {
    continue
  }
  set needed 0
  foreach key [covered $point] {
    if {[dict get $coverage $key] < 2} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach key [covered $point] {
      dict incr coverage $key -1
    }
    set centres [lsearch -all -inline -not -exact $centres $point]
  }
}
set centres [lsort -real -index 0 [lsort -real -index 1 $centres]]
puts "edit: [llength $centres] islands"

# islands, in three rows of cells about each centre, ties in the middle
set before_cells [placement_snapshot]
set before_nets [net_snapshot]
set clock_before [clock_nets]
global_route -start_incremental

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spare_cells {}
set tie_cells {}
set island_members {}
set island_number 0
foreach centre $centres {
  incr island_number
  set tag [format "%s%02d" $spare_prefix $island_number]
  set members {}
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list ${tag}_${kind}_$index $master]
    }
  }
  set middle [expr {[llength $members] / 2}]
  for {set index 0} {$index < $spare_ties} {incr index} {
    set members [linsert $members $middle [list ${tag}_tie_$index $spare_tie_master]]
  }
  set rows [list {} {} {}]
  set widths {0 0 0}
  set row 0
  set total 0
  foreach member $members {
    incr total [[$db findMaster [lindex $member 1]] getWidth]
  }
  foreach member $members {
    set width [[$db findMaster [lindex $member 1]] getWidth]
    if {[lindex $widths $row] + $width / 2 > $total / 3 && $row < 2} {
      incr row
    }
    lset rows $row [concat [lindex $rows $row] [list $member]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  lassign $centre x y
  set x [expr {$x * $micron}]
  set y [expr {$y * $micron}]
  foreach row_members $rows row_width $widths offset {1 0 -1} {
    set left [expr {$x - $row_width / 2}]
    foreach member $row_members {
      lassign $member name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        puts "FAIL the kit has no $master_name"
        exit 1
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $left [expr {$y + $offset * $row_height - $row_height / 2}]
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      if {$master_name eq $spare_tie_master} {
        lappend tie_cells $inst
      } else {
        lappend spare_cells $inst
      }
      dict lappend island_members $island_number $inst
    }
  }
}
global_connect

# only the islands move, into the nearest free sites
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [spare_island [$inst getName]] eq ""} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# each input of an island's spares on one of its ties, split by place so that each tie takes the nearer half
set tie_loads {}
dict for {island members} $island_members {
  set ties [lmap inst $members { expr {[[$inst getMaster] getName] eq $spare_tie_master ? $inst : [continue]} }]
  set ties [lsort -command {apply {{a b} { expr {[lindex [location $a] 0] - [lindex [location $b] 0]} }}} $ties]
  set inputs {}
  foreach inst $members {
    if {[lsearch -exact $ties $inst] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend inputs [list $iterm [lindex [location $inst] 0]]
      }
    }
  }
  set inputs [lsort -integer -index 1 $inputs]
  set share [expr {int(ceil(double([llength $inputs]) / [llength $ties]))}]
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L] connect $net
    set taken [lrange $inputs 0 [expr {$share - 1}]]
    set inputs [lrange $inputs $share end]
    foreach item $taken {
      [lindex $item 0] connect $net
    }
    $net setDoNotTouch 1
    dict set tie_loads [$tie getName] [llength $taken]
  }
  foreach inst $members {
    $inst setDoNotTouch 1
  }
}
global_connect

# how far each island spread
set spread 0
dict for {island members} $island_members {
  lassign [lindex $centres [expr {$island - 1}]] x y
  foreach inst $members {
    set spread [expr {max($spread, [distance [location $inst] [list [expr {$x * $micron}] [expr {$y * $micron}]]])}]
  }
}
puts [format "edit: cells of an island stand up to %.1f um from its centre" [expr {double($spread) / $micron}]]

# a test case may break the edit here, to show that its checks can fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# placement of release 1.1 kept
set after_cells [placement_snapshot]
set moved 0
dict for {name place} $before_cells {
  if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $place} {
    incr moved
  }
}
if {$moved > 0} {
  lappend failures "placement: $moved cells of release 1.1 moved or removed"
}
foreach inst [concat $spare_cells $tie_cells] {
  lassign [location $inst] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend failures "placement: [$inst getName] stands in the [$region getName] fence"
      }
    }
  }
}

# no clock net may gain or lose a load
set clock_after [clock_nets]
dict for {name info} $clock_after {
  if {![dict exists $clock_before $name]} {
    lappend failures "clock: new clock net $name"
    continue
  }
  set old [dict get $clock_before $name]
  if {[dict get $info driver] ne [dict get $old driver]} {
    lappend failures "clock: $name has another driver"
  }
  foreach pin [dict get $info loads] {
    if {[lsearch -exact -sorted [dict get $old loads] $pin] < 0} {
      lappend failures "clock: $pin joined $name"
    }
  }
  foreach pin [dict get $old loads] {
    if {[lsearch -exact -sorted [dict get $info loads] $pin] < 0} {
      lappend failures "clock: $pin left $name"
    }
  }
}
dict for {name info} $clock_before {
  if {![dict exists $clock_after $name]} {
    lappend failures "clock: clock net $name lost"
  }
}

# no routing once the islands are wrong
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "edit: FAIL"
  exit 1
}

# route the new nets; every other wire stays unless the router moves it aside, and the supplies only gain pins
set touched {}
dict for {name pins} [net_snapshot] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set drc_report [file join $report_dir route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
write_db [file join $build_dir route.odb]

# A clock net may move by a detour of up to 1 um, as in the release 1.1 edit, which shifts its arrival by far less
# than 0.1 ps; each one is reported.
set detour_limit [expr {1.0 * $micron}]
set detours {}
dict for {name info} [clock_nets] {
  set before_length [dict get [dict get $clock_before $name] length]
  set change [expr {[dict get $info length] - $before_length}]
  if {$change == 0} {
    continue
  }
  set text [format "%s from %.1f to %.1f um" $name [expr {double($before_length) / $micron}] \
    [expr {double([dict get $info length]) / $micron}]]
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

# the chains are release 1.1's; the copy takes the time of this edit, so that make sees it as new
set scan_order [file join $build_dir scan_order.txt]
file copy -force $::env(START_SCAN_ORDER) $scan_order
file mtime $scan_order [clock seconds]

# the spare list for later metal-only changes
set fd [open [file join $report_dir spare_list.txt] w]
puts $fd "# island cell master x_um y_um"
dict for {island members} $island_members {
  foreach inst $members {
    lassign [location $inst] x y
    puts $fd [format "%d %s %s %.3f %.3f" $island [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
}
close $fd

set type_counts {}
foreach inst $spare_cells {
  dict incr type_counts [[$inst getMaster] getName]
}
set loads [dict values $tie_loads]
set summary {}
lappend summary [format "edit islands %d, cells added %d (%d spares, %d tie cells), nets routed again %d" \
  [llength $centres] [expr {[llength $spare_cells] + [llength $tie_cells]}] [llength $spare_cells] [llength $tie_cells] \
  [dict size $touched]]
lappend summary "edit spares by type [join [lmap {master count} $type_counts { list $master $count }] {, }]"
lappend summary [format "edit tie loads %d to %d pins, island spread up to %.1f um" [tcl::mathfunc::min {*}$loads] \
  [tcl::mathfunc::max {*}$loads] [expr {double($spread) / $micron}]]
lappend summary "edit router violations $violations"
lappend summary "edit clock wires moved by the router: [llength $detours]"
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
