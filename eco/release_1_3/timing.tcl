set edit_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $edit_dir]] flow settings.tcl]
set_thread_count $thread_count
set report_dir [file join $build_dir reports]
set failures {}
set mode $::env(TIMING_MODE)

# the patched layout with OpenROAD's extraction, as sign-off times it, at every corner
source [file join $flow_dir corners.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $build_dir edit.def]
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints acm_$mode.sdc]
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir edit.spef]
}

set lines [timing_summary "edit $mode"]
foreach corner $corners {
  lassign [corner_slack $corner max] setup
  lassign [corner_slack $corner min] hold
  if {$setup < 0} {
    lappend failures "timing: setup slack $setup ps at $corner in $mode"
  }
  if {$hold < 0} {
    lappend failures "timing: hold slack $hold ps at $corner in $mode"
  }
}

with_output_to_variable limit_text { report_check_types -violators -max_slew -max_capacitance -max_fanout }
set limit_count [regexp -all -nocase {VIOLATED} $limit_text]
lappend lines "edit $mode slew, capacitance and fanout violations: $limit_count"
if {$limit_count > 0} {
  lappend failures "limits: $limit_count slew, capacitance or fanout violations in $mode"
}

# the worst path through each gate of the patch
set fd [open [file join $build_dir patch_gates.txt]]
set patch_gates [split [string trim [read $fd]] \n]
close $fd
foreach line $patch_gates {
  set gate [lindex $line 0]
  set pin [get_pins $gate/Y]
  foreach corner $corners {
    set figures {}
    foreach side {max min} check {setup hold} {
      # one path a group comes back, so the worst is taken over the groups
      set worst ""
      foreach path [find_timing_paths -through $pin -corner $corner -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        lappend figures "$check unconstrained"
      } else {
        lappend figures [format "%s %.1f ps to %s" $check [get_property $worst slack] \
          [get_full_name [get_property $worst endpoint]]]
      }
    }
    lappend lines [format "edit %s patch %s %-8s %s" $mode $gate $corner [join $figures ", "]]
  }
  report_checks -through $pin -path_delay max -corner slow -fields {capacitance slew} \
    > [file join $report_dir patch_${mode}_${gate}_setup.txt]
}

set fd [open [file join $report_dir timing_$mode.txt] w]
puts $fd [join $lines \n]
close $fd
puts [join $lines \n]

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
