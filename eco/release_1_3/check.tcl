set edit_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $edit_dir]] flow settings.tcl]
set_thread_count $thread_count
set report_dir [file join $build_dir reports]
set failures {}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $build_dir edit.def]
set block [ord::get_db_block]

# a test case may alter the spliced layout here, to show that a check fails
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# the masks that the change may alter
set open_layers {M1 V1 M2 V2 M3 V3 M4}

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      lappend layers [$layer getName]
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# the new wiring of each changed net, and its length
set micron [$block getDbUnitsPerMicron]
set lines {}
set fd [open [file join $build_dir changed_nets.txt]]
foreach line [split [read $fd] \n] {
  if {![regexp {^([^#\s]\S*)\s+(\S+)\s+([0-9.]+) um} $line match name old_layers old_length]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend lines [format "%-20s %-24s %-24s %6.1f um, removed" $name $old_layers - $old_length]
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend failures "routing: $name, a changed net, has no wiring"
    continue
  }
  set layers [wire_layers $net]
  foreach layer $layers {
    if {$layer ni $open_layers} {
      lappend failures "layers: $name is routed on $layer, a held layer"
    }
  }
  lappend lines [format "%-20s %-24s %-24s %6.1f um, now %.1f um" $name $old_layers [join $layers ,] $old_length \
    [expr {[[$net getWire] getLength] / double($micron)}]]
}
close $fd

# the scratch session's router report
set violations 0
set drc_report [file join $report_dir patch_route_drc.rpt]
if {![file exists $drc_report]} {
  lappend failures "routing: no router report $drc_report"
} else {
  set fd [open $drc_report]
  set violations [regexp -all -line -nocase {^violation type} [read $fd]]
  close $fd
}
if {$violations > 0} {
  lappend failures "routing: $violations router violations, see reports/patch_route_drc.rpt"
}

set fd [open [file join $report_dir changed_wires.txt] w]
puts $fd "# net, its layers in releases 1.2 and 1.3, its wire length in release 1.2 and now"
puts $fd [join $lines \n]
close $fd
foreach line $lines {
  puts "edit wiring $line"
}
puts "edit router violations $violations"

write_db [file join $build_dir edit.odb]

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
