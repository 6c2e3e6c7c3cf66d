# usage: tclsh tools/gate_simulation.tcl LOG TOP SOURCE... [+PLUSARG...]
lassign $argv log top
set arguments [lrange $argv 2 end]

# A run that hangs is ended after this many seconds and leaves a nonzero status, so that it counts as failed.
set seconds 1800
if {[info exists ::env(GATE_SIMULATION_SECONDS)]} {
  set seconds $::env(GATE_SIMULATION_SECONDS)
}

# four states from an unknown start, cells without their timing
set command [list timeout --kill-after 30 $seconds \
  poppy sim --threads 1 --build-threads 1 --seed 1 -nospecify --timescale 1ns/1ps --top $top {*}$arguments]
if {![catch {exec {*}$command > $log 2>@1} message options]} {
  exit 0
}

set error_code [dict get $options -errorcode]
if {[lindex $error_code 0] eq "CHILDSTATUS"} {
  exit [lindex $error_code 2]
}
puts stderr "the simulator did not run: $message"
exit 127
