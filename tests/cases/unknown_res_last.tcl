# a copy of the RTL in which res_last lost its reset
lassign $argv source_dir target_dir
file mkdir $target_dir
foreach file [glob [file join $source_dir *.sv]] {
  file copy -force $file $target_dir
}
set file [file join $target_dir acm_result_port.sv]
set in [open $file]
set text [read $in]
close $in
if {[regsub -all {\n\s*res_last <= 1'b0;} $text {} text] != 1} {
  error "the reset of res_last was not found once in $file"
}
set out [open $file w]
puts -nonewline $out $text
close $out
