# every island in the store channel removed
set regions [spare_regions $block]
lassign [dict get $regions channel_store] x0 y0 x1 y1
set members {}
foreach inst [$block getInsts] {
  set parsed [spare_island [$inst getName]]
  if {$parsed ne ""} {
    dict lappend members [lindex $parsed 0] $inst
  }
}
dict for {island cells} $members {
  set x 0
  set y 0
  foreach inst $cells {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $cells]}]
  set y [expr {$y / [llength $cells]}]
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    puts "case: island $island removed"
  }
}
