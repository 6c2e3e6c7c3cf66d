set edit_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $edit_dir]] flow settings.tcl]
source [file join $edit_dir patch_list.tcl]
set_thread_count $thread_count
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set failures {}

read_db [file join $build_dir start.odb]
set block [ord::get_db_block]

# a test case may change the patch here, to show that a check fails
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# the layers that the change may not touch
set held_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}

# inputs that may stay on a low tie, by the pins left on it: a low input is neutral only in an OR position
set tie_allowed {
  NOR2x1_ASAP7_75t_L {{A} {B}}
  XOR2x1_ASAP7_75t_L {{A} {B}}
  XNOR2x1_ASAP7_75t_L {{A} {B}}
  AOI22x1_ASAP7_75t_L {{A1 A2} {B1 B2}}
  AO22x1_ASAP7_75t_L {{A1 A2} {B1 B2}}
  OAI22x1_ASAP7_75t_L {{A1} {A2} {B1} {B2} {A1 B1} {A1 B2} {A2 B1} {A2 B2}}
}

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      lappend layers [$layer getName]
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc tie_net {net} {
  expr {$net ne "NULL" && [string match spare*_tie_*_net [$net getName]]}
}

# each changed net, with the layers and length of its old wiring, and the pins that it gains and loses
set changed {}
proc note_net {net change pin} {
  set name [$net getName]
  if {![dict exists $::changed $name]} {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$::block getDbUnitsPerMicron])}]
    dict set ::changed $name [dict create layers [wire_layers $net] length $length gains {} loses {} note {}]
  }
  dict with ::changed $name {
    lappend $change $pin
  }
}

foreach {gate_name output_name inputs loads} $patch_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || ![string match spare* $gate_name]} {
    lappend failures "patch: $gate_name is not a spare"
    continue
  }
  set master [[$gate getMaster] getName]

  # the spare must be unused: every input on a tie, the output free
  set tied {}
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {![tie_net [$iterm getNet]]} {
        lappend failures "patch: $gate_name/$pin is already in use"
      }
      if {![dict exists $inputs $pin]} {
        lappend tied $pin
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend failures "patch: $gate_name/$pin already drives [[$iterm getNet] getName]"
    }
  }
  set tied [lsort $tied]
  if {[llength $tied] > 0} {
    set allowed 0
    if {[dict exists $tie_allowed $master]} {
      foreach group [dict get $tie_allowed $master] {
        if {[lsort $group] eq $tied} {
          set allowed 1
        }
      }
    }
    if {!$allowed} {
      lappend failures "tie: $gate_name ($master) leaves $tied on its low tie, where a low input is not neutral"
    }
  }
  $gate setDoNotTouch 0

  # inputs leave the tie for the patch nets
  dict for {pin net_name} $inputs {
    set net [$block findNet $net_name]
    set iterm [$gate findITerm $pin]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      lappend failures "patch: no net $net_name or pin $gate_name/$pin"
      continue
    }
    note_net [$iterm getNet] loses $gate_name/$pin
    note_net $net gains $gate_name/$pin
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
  }

  # the output takes over the moved loads
  set output [$block findNet $output_name]
  if {$output ne "NULL"} {
    lappend failures "patch: net $output_name exists already"
    continue
  }
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach load $loads {
    lassign $load inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend failures "patch: no connected load pin $inst_name/$pin"
      continue
    }
    note_net [$iterm getNet] loses $inst_name/$pin
    $iterm disconnect
    $iterm connect $output
  }
  dict set changed $output_name [dict create layers {} length 0.0 gains {} loses {} note "new, driven by $gate_name"]
  $gate setDoNotTouch 1
}

# a net left with its driver alone is taken off that driver, whose output is then free like a spare's
dict for {name info} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [tie_net $net]} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm $drivers {
      $iterm disconnect
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict set changed $name note "removed with its wire, its driver left free"
  }
}

# every changed net is routed again whole, so none may have wiring on a held layer
set lines {}
dict for {name info} $changed {
  set layers [dict get $info layers]
  set change [list [dict get $info note]]
  foreach side {gains loses} {
    if {[llength [dict get $info $side]] > 0} {
      lappend change "$side [join [dict get $info $side] {, }]"
    }
  }
  lappend lines [format "%-20s %-24s %6.1f um  %s" $name [expr {$layers eq "" ? "-" : [join $layers ,]}] \
    [dict get $info length] [join [lsearch -all -inline -not $change {}] {; }]]
  foreach layer $layers {
    if {$layer in $held_layers} {
      lappend failures "layers: $name, a changed net, is wired on $layer in release 1.2"
    }
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set fd [open [file join $build_dir changed_nets.txt] w]
puts $fd "# net, layers and length of its release 1.2 wiring, change"
puts $fd [join $lines \n]
close $fd
puts "edit changed nets [dict size $changed]"
foreach line $lines {
  puts "edit changed net $line"
}

# the patched netlist for the proof, without the cells that have no signal pin
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file join $build_dir patched.v]
set fd [open [file join $build_dir patch_gates.txt] w]
foreach {gate_name output_name inputs loads} $patch_gates {
  puts $fd "$gate_name $output_name"
}
close $fd
write_def [file join $build_dir patched.def]

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
