set block [ord::get_db_block]
source [file join $flow_dir scan_procs.tcl]

# clock port behind a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists ::clock_port_of($key)]} {
    return $::clock_port_of($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {$port ne "" || [$driver getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set port [clock_port [$inst findITerm CLK]]
    } elseif {[llength $inputs] == 1} {
      set port [clock_port [lindex $inputs 0]]
    }
  }
  set ::clock_port_of($key) $port
  return $port
}

# down the west half of a strip and back up the east half, so both ends lie at the north edge
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $by_x $half end]]
  lmap entry [concat $down $up] { lindex $entry 0 }
}

# flops by clock domain
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq $core_clock} {
    lappend core_flops $inst
  } elseif {$port eq $cfg_clock} {
    lappend cfg_flops $inst
  } else {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
}

# core flops in strips of equal count from west to east
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[centre $inst] }]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$count * $chain / $core_chains}]
  set last [expr {$count * ($chain + 1) / $core_chains - 1}]
  dict set chains $chain [strip_order [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
}
dict set chains $cfg_chain [strip_order $cfg_flops]

set report [open [file join $build_dir scan_chains.txt] w]
dict for {chain flops} $chains {
  set flops [keep_synchronizers $flops {*}$sync_stages]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $report "$chain [$inst getName]"
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    drop_dangling $old
  }
  puts "scan chain $chain: [llength $flops] flops"
}
close $report
