lassign $argv work_dir golden candidate threads
set libraries [lrange $argv 4 end]

file mkdir $work_dir/inputs

# both netlists without the scan outputs, which the chains drive in the layout alone
proc copy_without_scan_out {from to} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    if {![regsub {((?:^|\n)module acm\s*\([^;]*),\s*scan_out\s*([,)])} $text {\1\2} text]} {
        regsub {((?:^|\n)module acm\s*\(\s*)scan_out\s*,\s*} $text {\1} text
    }
    if {![regsub {\n(\s*)output\s+\[7:0\]\s+scan_out\s*;} $text "\n\\1wire \[7:0\] scan_out;" text]} {
        error "$from declares no output scan_out"
    }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}
copy_without_scan_out $golden $work_dir/inputs/golden.v
copy_without_scan_out $candidate $work_dir/inputs/candidate.v

proc yaml_list {words} {
    return "\[[join [lmap word $words { format '%s' $word }] {, }]\]"
}

# register by register
set template {input_paths: ['inputs/golden.v', 'inputs/candidate.v']
verilog_design1_top: 'acm'
verilog_design2_top: 'acm'
liberty_files: LIBRARIES
registers: paired
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
threads: THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
}
set channel [open $work_dir/job.yaml w]
puts -nonewline $channel [string map [list LIBRARIES [yaml_list $libraries] THREADS $threads] $template]
close $channel
