# slow for setup, fast for hold, typical for the clock slew; the SRAM views serve every corner
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners tag {SS TT FF} {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _${tag}_] $lib]
  }
}

# worst slack, total negative slack and failing endpoints of one corner, in ps
proc corner_slack {corner side} {
  set worst 1e9
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  list $worst $total $count
}

proc timing_summary {stage} {
  set lines {}
  foreach corner $::corners {
    lassign [corner_slack $corner max] setup_worst setup_total setup_count
    lassign [corner_slack $corner min] hold_worst hold_total hold_count
    lappend lines [format "%s %-8s setup worst %7.1f tns %9.1f (%d)  hold worst %7.1f tns %8.1f (%d)" $stage $corner \
      $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
  }
  return $lines
}

# clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# insertion delay and skew of each clock at each corner, over its register and SRAM clock pins
proc clock_summary {stage} {
  set lines {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/clk]
      }
    }
    foreach corner $::corners {
      set times {}
      foreach pin $pins {
        if {[string match *ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
        set time [clock_arrival $pin $corner $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%s %-8s %-8s insertion %5.1f to %5.1f ps, mean %5.1f, skew %5.1f ps over %d pins" \
        $stage $clock $corner $low $high $mean [expr {$high - $low}] [llength $times]]
    }
  }
  return $lines
}

# registers on the paths of the clocked ports, against the mean arrival of their clock at each corner
proc port_summary {stage} {
  set clock_pins {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[regexp {clk$|rst_n$|^scan_en$} $name]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin] == 1} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[string match */CLK [get_full_name $pin]]} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  set lines {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach corner $::corners {
      set mean [mean_clock_arrival $clock $corner]
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {name pin} $clock_pins {
        set time [clock_arrival $pin $corner $clock]
        if {$time eq ""} {
          continue
        }
        incr count
        if {abs($time - $mean) > abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_pin $name
        }
      }
      lappend lines [format "%s %-8s %-8s port registers %d, mean %5.1f ps, farthest %+5.1f ps at %s" \
        $stage $clock $corner $count $mean $worst $worst_pin]
    }
  }
  return $lines
}

# the slowest edge at any register clock pin of one corner, in ps
proc clock_pin_slew {corner} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_slews -corner $corner -digits 2 $pin }
    foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      if {[string is double $value] && $value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  list $worst $worst_pin
}
