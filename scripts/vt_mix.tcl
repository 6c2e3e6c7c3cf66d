# usage: tclsh scripts/vt_mix.tcl NETLIST
lassign $argv netlist
set slvt_limit 28.0

# standard cells of the netlist by master, taps, fill and decap aside
set in [open $netlist]
set cells {}
foreach line [split [read $in] \n] {
  if {[regexp {^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $line match master]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend cells $master
    }
  }
}
close $in

# a test case may alter the list here, to show that the check can fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set count [dict create L 0 SL 0 R 0]
foreach master $cells {
  regexp {_ASAP7_75t_([A-Z]+)$} $master match flavor
  dict incr count $flavor
}
set total [llength $cells]
if {$total == 0} {
  puts "no standard cells found in $netlist"
  puts "vt mix: FAIL"
  exit 1
}
foreach {flavor name} {L LVT SL SLVT R RVT} {
  puts [format "%-5s %7d cells  %5.1f%%" $name [dict get $count $flavor] [expr {100.0 * [dict get $count $flavor] / $total}]]
}
set share [expr {100.0 * [dict get $count SL] / $total}]
if {$share > $slvt_limit} {
  puts [format "vt mix: FAIL (SLVT on %.1f%% of %d cells, limit %.0f%%)" $share $total $slvt_limit]
  exit 1
}
puts [format "vt mix: PASS (SLVT on %.1f%% of %d cells, limit %.0f%%)" $share $total $slvt_limit]
