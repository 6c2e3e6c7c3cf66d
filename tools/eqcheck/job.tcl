lassign $argv work_dir netlist stages threads
set libraries [lrange $argv 4 end]

file mkdir $work_dir/inputs

# The reference keeps an x wherever the RTL leaves a value open (a unique case with no match, a read past the end),
# and synthesis is free to choose there. Such an x then matches any value of the netlist.
set golden_x free
set channel [open $work_dir/inputs/ref_findings.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} {
        set golden_x dont_care
    }
}
close $channel

# netlist copy without the scan outputs, which the reference drops too
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regsub {((?:^|\n)module acm\s*\([^;]*),\s*scan_out\s*([,)])} $text {\1\2} text]} {
    regsub {((?:^|\n)module acm\s*\(\s*)scan_out\s*,\s*} $text {\1} text
}
if {![regsub {\n(\s*)output\s+\[7:0\]\s+scan_out\s*;} $text "\n\\1wire \[7:0\] scan_out;" text]} {
    error "$netlist declares no output scan_out"
}
set channel [open $work_dir/inputs/net.v w]
puts -nonewline $channel $text
close $channel

proc yaml_list {words} {
    return "\[[join [lmap word $words { format '%s' $word }] {, }]\]"
}

set template {input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'acm'
verilog_design2_top: 'acm'
liberty_files: LIBRARIES
mode: replace
golden_x: GOLDEN_X
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: HINTS
threads: THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
}
set channel [open $work_dir/job.yaml w]
puts -nonewline $channel [string map [list GOLDEN_X $golden_x LIBRARIES [yaml_list $libraries] HINTS [yaml_list [list [file normalize $stages]]] THREADS $threads] $template]
close $channel
