set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]

# one mode and corner of a finished sign-off run, read from its own layout, parasitics and libraries
set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)

suppress_message STA 1212
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${corner}_] $lib]
  set copy [file join $signoff_dir liberty [string trimleft [file normalize $lib] /]]
  if {[string match fakeram* [file tail $lib]]} {
    set lib [file join $build_dir sram [file tail $lib]]
  } elseif {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}
read_db [file join $signoff_dir layout final.odb]
read_spef [file join $signoff_dir parasitics $corner.spef]
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $shift_sdc_file : $sdc_file}]

# a test case may alter the timing here, to show that the check can fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups {
  stream_in  {-from} {stream_in_*}
  stream_out {-to}   {stream_out_*}
  res_in     {-from} {res_ready}
  res_out    {-to}   {res_data* res_valid res_last}
  reg_in     {-from} {reg_req reg_write reg_addr* reg_wdata*}
  reg_out    {-to}   {reg_ack reg_rdata*}
  scan_in    {-from} {scan_in*}
  scan_out   {-to}   {scan_out*}
}

# sign-off's own worst slack at each endpoint, for the groups whose paths end at a port or at a flop that only a
# port feeds; this session must give the same figures, or it is not timing what sign-off timed
set reference {}
set in [open [file join $signoff_dir timing $mode $corner sta.tsv]]
foreach line [split [read $in] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields kind side check clocked slack end start
  foreach {group direction patterns} $groups {
    if {$group ni {stream_in stream_out res_out reg_out scan_in scan_out}} {
      continue
    }
    set pin [expr {$direction eq "-from" ? $start : $end}]
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set key $group/$side
        set value [expr {$slack * 1000.0}]
        if {![dict exists $reference $key] || $value < [dict get $reference $key]} {
          dict set reference $key $value
        }
      }
    }
  }
}
close $in

set failures 0
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  set setup [worst max $direction $ports]
  set hold [worst min $direction $ports]
  if {$setup eq "" || $hold eq ""} {
    puts "$group: no timed path in $mode at $corner"
    incr failures
    continue
  }
  puts [format "port slack %-10s %-5s %-2s setup %8.1f ps  hold %8.1f ps" $group $mode $corner $setup $hold]
  foreach side {max min} value [list $setup $hold] {
    if {[dict exists $reference $group/$side] && abs([dict get $reference $group/$side] - $value) > 0.5} {
      puts [format "%s %s: %.1f ps here against %.1f ps in sign-off's report" $group $side $value \
        [dict get $reference $group/$side]]
      incr failures
    }
  }
}
foreach group {stream_in stream_out res_out reg_out scan_in scan_out} {
  if {![dict exists $reference $group/max] || ![dict exists $reference $group/min]} {
    puts "$group: missing from sign-off's report"
    incr failures
  }
}
if {$failures > 0} {
  puts "port slack: FAIL"
  exit 1
}
puts "port slack: PASS"
