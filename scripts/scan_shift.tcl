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

# An instance that shares its name with a net is renamed, because Verilator refuses the pair. The router's buffers
# can be named so, and instance names play no part in the shift.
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

# combinational cells from the kit's slow Liberty, for every threshold flavor
set cell_models [file join $work_dir cells.v]
set liberty {}
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT SLVT RVT} {
    set file [lindex [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    set plain [file join $work_dir [file rootname [file tail $file]]]
    if {[file extension $file] eq ".gz"} {
      exec gzip -dc $file > $plain
    } else {
      file copy -force $file $plain
    }
    lappend liberty $plain
  }
}
set commands [join [lmap file $liberty { list read_liberty -ignore_miss_func $file }] "; "]
exec yosys -q -p "$commands; write_verilog -noattr $cell_models" >@ stdout 2>@ stderr

# the kit's sequential models do not build in Verilator, so these follow the Liberty functions
set sequential_models [file join $work_dir sequential_cells.sv]
set out [open $sequential_models w]
foreach cell [lsort -unique [regexp -all -inline {\m(?:SDFHx\d|DFFASRHQNx1|ICGx\d)_ASAP7_75t_[A-Z]+\M} $text]] {
  switch -glob $cell {
    SDFH* {
      puts $out "module $cell (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);"
      puts $out "  always_ff @(posedge CLK) QN <= !(SE ? SI : D);"
      puts $out "endmodule"
    }
    DFFASRHQN* {
      puts $out "module $cell (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);"
      puts $out "  logic state;"
      puts $out "  always_ff @(posedge CLK or negedge RESETN or negedge SETN)"
      puts $out "    if (!RESETN) state <= 1'b0;"
      puts $out "    else if (!SETN) state <= 1'b1;"
      puts $out "    else state <= D;"
      puts $out "  assign QN = !state;"
      puts $out "endmodule"
    }
    ICG* {
      puts $out "module $cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);"
      puts $out "  logic open_gate;"
      puts $out "  always_latch if (!CLK) open_gate = ENA | SE;"
      puts $out "  assign GCLK = CLK & open_gate;"
      puts $out "endmodule"
    }
  }
}
close $out

# build and shift
set sources [list $cell_models $sequential_models \
  [file join $project_dir tb models fakeram_256x128.sv] [file join $project_dir tb models fakeram_256x64.sv] \
  $netlist [file join $script_dir acm_scan_shift.sv]]
set build_log [file join $work_dir build.log]
if {[catch {
  exec verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
    --x-assign unique --top-module acm_scan_shift --Mdir [file join $work_dir obj] -o scan_shift {*}$sources \
    > $build_log 2>@1
} message]} {
  fail "the netlist did not build, see $build_log"
}
set plusargs [lmap {chain length} $lengths { list +length$chain=$length }]
catch {exec [file join $work_dir obj scan_shift] +verilator+rand+reset+2 {*}$plusargs 2>@1} output
set lines [split $output \n]
puts [join [lsearch -all -inline -not -glob $lines "- *"] \n]
if {[lsearch -exact $lines "scan shift: PASS"] < 0} {
  fail "the shift did not pass"
}
