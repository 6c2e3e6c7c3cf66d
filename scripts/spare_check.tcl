set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow settings.tcl]
source [file join $project_dir eco release_1_2 islands.tcl]

# a speed grade's own reach, derived at its period
if {[info exists grade_spare_reach]} {
  set spare_reach $grade_spare_reach
  set spare_placement_reach [expr {$grade_spare_reach - 3.0}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# a test case may alter the layout here, to show that the check can fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set misses 0
proc item {name pass figure} {
  if {$pass} {
    puts [format "%-8s pass  %s" $name $figure]
  } else {
    puts [format "%-8s FAIL  %s" $name $figure]
    incr ::misses
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# spares and ties by island
set kinds {}
set expected {}
foreach {kind master count} $spare_mix {
  lappend kinds $kind
  dict set expected $kind [list $master $count]
}
set islands {}
set spares {}
set ties {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set parsed [spare_island [$inst getName]]
  if {$parsed ne ""} {
    lassign $parsed island kind
    dict lappend islands $island $inst
    if {$kind eq "tie"} {
      dict set ties [$inst getName] $island
    } else {
      dict set spares [$inst getName] [list $island $kind]
    }
  } elseif {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend cells $inst
  }
}

# counts by type in every island, and the spare flops' cell
set mix_faults {}
dict for {island members} $islands {
  set counts {}
  foreach inst $members {
    lassign [spare_island [$inst getName]] number kind
    set master [[$inst getMaster] getName]
    if {$kind eq "tie"} {
      if {$master ne $spare_tie_master} {
        lappend mix_faults "[$inst getName] is $master"
      }
    } elseif {![dict exists $expected $kind]} {
      lappend mix_faults "[$inst getName] is of no spare type"
    } elseif {$master ne [lindex [dict get $expected $kind] 0]} {
      lappend mix_faults "[$inst getName] is $master, not [lindex [dict get $expected $kind] 0]"
    }
    dict incr counts $kind
  }
  foreach {kind master count} [concat $spare_mix [list tie $spare_tie_master $spare_ties]] {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      lappend mix_faults "island $island has $found $kind, not $count"
    }
  }
}
set per_island [join [lmap {kind master count} $spare_mix { list $count $kind }] {, }]
item islands [expr {[dict size $islands] > 0 && [llength $mix_faults] == 0}] \
  "[dict size $islands] islands of $per_island and $spare_ties ties each, flops [lindex [dict get $expected flop] 0] [join [lrange $mix_faults 0 4] {; }]"

# A spare is unused while every input is on a tie net of its own island and no output drives anything. Any other
# spare with every input connected is used by a later change, and a floating input fails.
proc tie_island {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set name [[$iterm getInst] getName]
      if {[dict exists $::ties $name]} {
        return [dict get $::ties $name]
      }
    }
  }
  return ""
}
set unused {}
set used {}
set tie_faults {}
dict for {name info} $spares {
  lassign $info island kind
  set inst [$block findInst $name]
  set state unused
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend tie_faults "$name/$pin floats"
        set state floating
      } elseif {[tie_island $net] != $island && $state eq "unused"} {
        set state used
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $state eq "unused"} {
      set state used
    }
  }
  if {$state eq "unused"} {
    dict lappend unused $kind [list $name {*}[location $inst]]
  } elseif {$state eq "used"} {
    lappend used $name
  }
}

# Each tie stays within the output limit of the smallest inverter. Its wire is taken as twice the half-perimeter of
# its cells at the kit's estimate of 0.173 fF/um.
set wire_capacitance 0.173
set heaviest 0.0
set most_pins 0
dict for {name island} $ties {
  set net [[[$block findInst $name] findITerm L] getNet]
  if {$net eq "NULL"} {
    lappend tie_faults "$name drives nothing"
    continue
  }
  set load 0.0
  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set port [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
      set load [expr {$load + [get_property [lindex $port 0] capacitance]}]
      incr pins
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {$load + 2 * $spread * $wire_capacitance}]
  set heaviest [expr {max($heaviest, $load)}]
  set most_pins [expr {max($most_pins, $pins)}]
  if {$load > $spare_tie_limit_ff} {
    lappend tie_faults [format "%s carries %.1f fF" $name $load]
  }
}
set unused_count [tcl::mathop::+ 0 {*}[lmap kind [dict keys $unused] { llength [dict get $unused $kind] }]]
item ties [expr {[llength $tie_faults] == 0}] [format \
  "%d of %d spares unused with every input tied in their island, %d used, ties up to %d pins and %.1f fF (limit %.1f) %s" \
  $unused_count [dict size $spares] [llength $used] $most_pins $heaviest $spare_tie_limit_ff [join [lrange $tie_faults 0 4] {; }]]
if {[llength $used] > 0} {
  puts "used spares: [join [lsort $used] { }]"
}

# island centres, the mean place of their cells
set centres {}
dict for {island members} $islands {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [location $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  dict set centres $island [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# The reach of each type: from every placed cell to the nearest unused spare of the type. Cells are grouped in 1 um
# bins, and each bin looks among the spares of its six nearest islands, which can only overstate a distance.
set bins {}
foreach inst $cells {
  lassign [location $inst] x y
  dict lappend bins "[expr {int($x)}] [expr {int($y)}]" [list [$inst getName] $x $y]
}
set by_island {}
dict for {kind entries} $unused {
  foreach entry $entries {
    lassign $entry name x y
    dict lappend by_island [lindex [dict get $spares $name] 0] [list $kind $x $y]
  }
}
set worst {}
foreach kind $kinds {
  dict set worst $kind [list 0.0 ""]
}
set region_worst {}
set regions [spare_regions $block]
proc region_of {x y} {
  dict for {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x * $::micron >= $x0 && $x * $::micron <= $x1 && $y * $::micron >= $y0 && $y * $::micron <= $y1} {
      return $name
    }
  }
  return ""
}
dict for {key members} $bins {
  lassign $key bx by
  set ranked {}
  dict for {island centre} $centres {
    if {[dict exists $by_island $island]} {
      lappend ranked [list $island [expr {abs([lindex $centre 0] - $bx - 0.5) + abs([lindex $centre 1] - $by - 0.5)}]]
    }
  }
  set nearest {}
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 5] {
    lappend nearest {*}[dict get $by_island [lindex $entry 0]]
  }
  foreach kind $kinds {
    set best ""
    set best_distance 1e9
    foreach spare $nearest {
      lassign $spare spare_kind x y
      if {$spare_kind eq $kind} {
        set gap [expr {abs($x - $bx - 0.5) + abs($y - $by - 0.5)}]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best [list $x $y]
        }
      }
    }
    foreach member $members {
      lassign $member name x y
      set gap [expr {$best eq "" ? 1e9 : abs($x - [lindex $best 0]) + abs($y - [lindex $best 1])}]
      if {$gap > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $gap $name]
      }
      set region [region_of $x $y]
      if {![dict exists $region_worst $region] || $gap > [dict get $region_worst $region]} {
        dict set region_worst $region $gap
      }
    }
  }
}
set reach_faults {}
set figures {}
foreach kind $kinds {
  lassign [dict get $worst $kind] gap name
  lappend figures [format "%s %.1f" $kind $gap]
  if {$gap > $spare_reach} {
    lappend reach_faults [format "%s %.1f um from %s" $kind $gap $name]
  }
}
# The reach binds while no spare is used. Once a change uses some, it is reported over those left.
set reach_text "[llength $cells] cells, worst um to an unused spare: [join $figures {, }] (limit $spare_reach)"
if {[llength $used] == 0} {
  item reach [expr {[llength $cells] > 0 && [llength $reach_faults] == 0}] "$reach_text [join [lrange $reach_faults 0 4] {; }]"
} else {
  puts [format "%-8s note  %s, over the spares left by %d used" reach $reach_text [llength $used]]
}

# every standard-cell region holds an island
set empty {}
set figures {}
dict for {name box} $regions {
  set count 0
  dict for {island centre} $centres {
    if {[region_of {*}$centre] eq $name} {
      incr count
    }
  }
  if {$count == 0} {
    lappend empty $name
  }
  set gap [expr {[dict exists $region_worst $name] ? [dict get $region_worst $name] : 0.0}]
  lappend figures [format "%s %d (%.1f um)" $name $count $gap]
}
item regions [expr {[llength $empty] == 0}] "islands and worst reach: [join $figures {, }] [join $empty {, }]"

if {$misses > 0} {
  puts "spare check: FAIL ($misses items)"
  exit 1
}
puts "spare check: PASS"
