# usage: tclsh scripts/scan_shift.tcl NETLIST CHAIN_REPORT WORK_DIR
lassign $argv netlist chain_report work_dir
set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
set platform_dir $::env(PLATFORM_DIR)
set work_dir [file normalize $work_dir]
file mkdir $work_dir

proc fail {message} {
  puts $message
  puts "scan shift: FAIL"
  exit 1
}

# chain lengths as stitched
set in [open $chain_report]
foreach line [split [read $in] \n] {
  if {[scan $line "%d %s" chain flop] == 2} {
    dict incr lengths $chain
  }
}
close $in
if {![info exists lengths] || [dict size $lengths] != 8} {
  fail "the stitch report $chain_report does not list eight chains"
}

set in [open $netlist]
set text [read $in]
close $in

# a test case may alter the netlist here, to show that the check can fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# An instance that shares its name with a net is renamed, because the language puts both in one name space. The
# router's buffers can be named so, and instance names play no part in the shift.
set nets {}
foreach {match name} [regexp -all -inline -line {^\s*wire\s+(\S+)\s*;} $text] {
  dict set nets $name 1
}
set lines {}
set renamed 0
foreach line [split $text \n] {
  if {[regexp {^(\s*\w+\s+)(\S+)(\s+\(.*)$} $line match head name tail] && [dict exists $nets $name]} {
    set line "$head[string trimright $name]_cell $tail"
    incr renamed
  }
  lappend lines $line
}
set netlist [file join $work_dir netlist.v]
set out [open $netlist w]
puts -nonewline $out [join $lines \n]
close $out
if {$renamed > 0} {
  puts "$renamed instances renamed apart from their nets"
}

# the kit's cell models
set kit_models {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  set found [glob -nocomplain [file join $platform_dir verilog stdcell asap7sc7p5t_${group}_RVT_*.v]]
  if {[llength $found] != 1} {
    fail "the kit has no single cell model file for $group"
  }
  lappend kit_models {*}$found
}

# The kit models its regular threshold alone. The LVT and SLVT cells share its functions, so a copy of the models is
# made for each of them, with the cell names changed and the shared primitives left out.
set cell_models $kit_models
foreach flavor {L SL} {
  set copy [file join $work_dir cells_$flavor.v]
  set out [open $copy w]
  foreach file $kit_models {
    set in [open $file]
    set models [read $in]
    close $in
    regsub -all {(?w)^primitive.*?^endprimitive[^\n]*\n} $models {} models
    puts $out [regsub -all {_ASAP7_75t_R\M} $models _ASAP7_75t_$flavor]
  }
  close $out
  lappend cell_models $copy
}

# shift from an unknown state
set sources [list {*}$cell_models \
  [file join $project_dir tb models fakeram_256x128.sv] [file join $project_dir tb models fakeram_256x64.sv] \
  $netlist [file join $script_dir acm_scan_shift.sv]]
set plusargs [lmap {chain length} $lengths { string cat +length $chain = $length }]
set log [file join $work_dir simulation.log]
file delete $log
set status [catch {
  exec tclsh [file join $project_dir tools gate_simulation.tcl] $log acm_scan_shift {*}$sources {*}$plusargs 2>@1
} message]
set lines {}
if {[file exists $log]} {
  set in [open $log]
  set lines [split [string trimright [read $in]] \n]
  close $in
}
if {$status != 0} {
  puts [join [lrange $lines end-5 end] \n]
  fail "the simulation did not end normally ($message), see $log"
}
puts [join [lsearch -all -inline -regexp $lines {^(chain \d|scan shift)}] \n]
if {[lsearch -exact $lines "scan shift: PASS"] < 0} {
  fail "the shift did not pass"
}
