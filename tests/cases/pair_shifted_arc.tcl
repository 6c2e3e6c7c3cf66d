# usage: tclsh tests/cases/pair_shifted_arc.tcl MODEL.lib COPY.lib
# a copy of a timing model whose clock-to-output of stream_out_valid is 20 ps late
lassign $argv source target
set shift 20.0

set in [open $source]
set text [read $in]
close $in

set start [string first {pin("stream_out_valid")} $text]
if {$start < 0} {
  error "no stream_out_valid in $source"
}
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
  set character [string index $text $index]
  if {$character eq "\{"} {
    incr depth
  } elseif {$character eq "\}" && [incr depth -1] == 0} {
    break
  }
}
set group [string range $text $start $index]

set tables 0
set position 0
set pieces {}
while {[regexp -indices -start $position {(?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\(([^)]*)\)} $group whole values]} {
  lassign $values first last
  set numbers [string range $group $first $last]
  set moved [regsub -all {[-0-9.]+} $numbers {[format %.2f [expr {\0 + $shift}]]}]
  lappend pieces [string range $group $position [expr {$first - 1}]] [subst -nobackslashes -novariables $moved]
  set position [expr {$last + 1}]
  incr tables
}
lappend pieces [string range $group $position end]
if {$tables == 0} {
  error "no delay table for stream_out_valid in $source"
}
set text [string replace $text $start $index [join $pieces ""]]

set out [open $target w]
puts -nonewline $out $text
close $out
puts "shifted $tables delay tables of stream_out_valid by $shift ps"
