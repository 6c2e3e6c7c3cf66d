source [file join $flow_dir scan_procs.tcl]

# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on different
# leaves, and the shift path from one to the next then needs hold buffers. Each chain is stitched again with the
# flops of one leaf net in a row. The leaves follow the mean place of their flops in the placed chain, so the chain
# still snakes through its strip, and the first and last flops keep their port connections.
set block [ord::get_db_block]

set chains [dict create]
set in [open [file join $build_dir scan_chains.txt]]
foreach line [split [read $in] \n] {
  if {![regexp {^(\d+) (.+)$} $line -> chain name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan reorder: no instance $name"
  }
  dict lappend chains $chain $inst
}
close $in

lassign $sync_stages first_stage second_stage
set old_nets {}
set leaf_changes 0
set placed_leaf_changes 0
set report [open [file join $build_dir scan_order.txt] w]
dict for {chain flops} $chains {
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set inner [lrange $flops 1 end-1]

  # a synchronizer's first stage stays just ahead of a second stage at the end
  set before_tail {}
  if {[string match *$second_stage* [$tail getName]]} {
    set partner [$block findInst [string map [list $second_stage $first_stage] [$tail getName]]]
    set at [lsearch -exact $inner $partner]
    if {$at >= 0} {
      set inner [lreplace $inner $at $at]
      set before_tail [list $partner]
    }
  }

  # flops by leaf net, leaves by the mean index of their flops
  set members [dict create]
  set places [dict create]
  set index 0
  foreach inst $inner {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend members $leaf $inst
    dict lappend places $leaf $index
    incr index
  }
  set ranked {}
  dict for {leaf indices} $places {
    lappend ranked [list $leaf [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}]]
  }
  set order [list $head]
  foreach entry [lsort -real -index 1 $ranked] {
    lappend order {*}[dict get $members [lindex $entry 0]]
  }
  lappend order {*}$before_tail $tail
  set order [keep_synchronizers $order $first_stage $second_stage]
  if {[llength $order] != [llength $flops] || [lindex $order end] ne $tail} {
    error "scan reorder: chain $chain lost its length or its last flop"
  }

  # relink behind the head, whose scan input stays on the port's net
  set previous [output_net $head]
  foreach inst [lrange $order 1 end] {
    set scan_pin [$inst findITerm SI]
    set old [$scan_pin getNet]
    if {$old ne $previous} {
      $scan_pin disconnect
      $scan_pin connect $previous
      lappend old_nets [$old getName]
    }
    set previous [output_net $inst]
  }

  set last_leaf ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $last_leaf} {
      incr placed_leaf_changes
    }
    set last_leaf $leaf
  }
  set last_leaf ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $last_leaf} {
      incr leaf_changes
    }
    set last_leaf $leaf
    puts $report "$chain [$inst getName]"
  }
}
close $report

# buffers that drove a scan input alone now drive nothing
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_dangling $net
  }
}
puts "scan reorder: [dict size $chains] chains, $leaf_changes leaf changes along them, $placed_leaf_changes before"
