set edit_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $edit_dir]] flow settings.tcl]
set_thread_count $thread_count
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# A scratch session from the patched DEF. Every net that the patch leaves alone becomes special, its wiring turned
# into special wires, so that the router sees it as fixed metal and can neither move nor reroute it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $build_dir patched.def]
set block [ord::get_db_block]

set changed {}
set fd [open [file join $build_dir changed_nets.txt]]
foreach line [split [read $fd] \n] {
  if {[regexp {^([^#\s]\S*)} $line match name]} {
    dict set changed $name 1
  }
}
close $fd

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route held nets $held, nets to route [dict size $changed]"

# the changed nets on M2 to M4, reaching their pins through M1
set_routing_layers -signal M2-M4
global_route -verbose -guide_file [file join $build_dir patch_route.guide]
set drc_report [file join $report_dir patch_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def [file join $build_dir patch_routed.def]
