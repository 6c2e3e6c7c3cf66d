proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a chain may end on neither a synchronizer's first stage nor a flop that already drives a port
proc can_end {inst first} {
  if {[string match *$first* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

# a synchronizer's second stage follows its first, so the first stage feeds nothing else
proc keep_synchronizers {chain first second} {
  set seconds {}
  foreach inst $chain {
    if {[string match *$first* [$inst getName]]} {
      set partner [[ord::get_db_block] findInst [string map [list $first $second] [$inst getName]]]
      if {$partner ne "NULL" && [lsearch -exact $chain $partner] >= 0} {
        dict set seconds [$inst getName] $partner
      }
    }
  }
  set moved [dict values $seconds]
  set order {}
  foreach inst $chain {
    if {[lsearch -exact $moved $inst] >= 0} {
      continue
    }
    lappend order $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend order [dict get $seconds [$inst getName]]
    }
  }
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && ![can_end [lindex $order $last] $first]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set tail [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]
  }
  return $order
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $qn connect $net
  }
  return $net
}

# removes the tie cells and buffers that drove a port before the chain took it over
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || ![regexp {^(TIE|BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
}
