# usage: tclsh scripts/sram_power_views.tcl OUTPUT_DIR LIBERTY ...

lassign $argv output_dir
set libraries [lrange $argv 1 end]
file mkdir $output_dir

# end of the group whose opening brace is at index start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced braces after character $start"
}

# each group of the given kinds, as {first last} character ranges
proc groups {text kinds} {
  set ranges {}
  set pattern "\\m([join $kinds |])\\s*\\(\[^)\]*\\)\\s*\\\{"
  set start 0
  while {[regexp -indices -start $start $pattern $text match]} {
    lassign $match first brace
    set last [group_end $text $brace]
    lappend ranges [list $first $last]
    set start [expr {$last + 1}]
  }
  return $ranges
}

proc group_texts {text kinds} {
  lmap range [groups $text $kinds] { string range $text {*}$range }
}

set failures 0
foreach library $libraries {
  set in [open $library]
  set original [read $in]
  close $in

  # Sign-off adds the specified power of each SRAM to what its view gives, so the copy keeps no power of its own and
  # exactly the kit's timing. The groups go from the end, so that earlier ranges stay valid.
  set power_kinds {internal_power leakage_power}
  set ranges [groups $original $power_kinds]
  set stripped $original
  foreach range [lreverse $ranges] {
    lassign $range first last
    set line_start [expr {[string last \n $stripped $first] + 1}]
    if {[string trim [string range $stripped $line_start [expr {$first - 1}]]] eq ""} {
      set first $line_start
    }
    if {[string index $stripped [expr {$last + 1}]] eq "\n"} {
      incr last
    }
    set stripped [string replace $stripped $first $last]
  }
  set attributes [regexp -all -line {^\s*cell_leakage_power\s*:} $stripped]
  regsub -all -line {^\s*cell_leakage_power\s*:[^;]*;\s*\n} $stripped {} stripped

  # a test case may alter the copy here, to show that the check can fail
  if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
  }

  set name [file tail $library]
  set faults {}
  if {[llength $ranges] == 0} {
    lappend faults "no power group to remove"
  }
  set left [llength [groups $stripped $power_kinds]]
  incr left [regexp -all -line {^\s*cell_leakage_power\s*:} $stripped]
  if {$left > 0} {
    lappend faults "$left power entries left"
  }
  set timing_before [group_texts $original {timing}]
  set timing_after [group_texts $stripped {timing}]
  if {$timing_before ne $timing_after} {
    lappend faults "timing groups differ ([llength $timing_before] before, [llength $timing_after] after)"
  }
  set pins_before [regexp -all {\m(pin|bus)\s*\(} $original]
  set pins_after [regexp -all {\m(pin|bus)\s*\(} $stripped]
  if {$pins_before != $pins_after} {
    lappend faults "$pins_before pins and buses before, $pins_after after"
  }

  set out [open [file join $output_dir $name] w]
  puts -nonewline $out $stripped
  close $out
  if {[llength $faults] == 0} {
    puts [format "%-24s pass  %d power groups and %d leakage attributes removed, %d timing groups kept" \
      $name [llength $ranges] $attributes [llength $timing_after]]
  } else {
    puts [format "%-24s FAIL  %s" $name [join $faults {, }]]
    incr failures
  }
}

if {[llength $libraries] == 0 || $failures > 0} {
  puts "sram power views: FAIL"
  exit 1
}
puts "sram power views: PASS"
