source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
source_hook views

set view_dir [file join $build_dir views]
file mkdir $view_dir

# a timing model a session, because with several corners loaded the fast model takes the slow clock-to-output
set step [string tolower $::env(VIEW_STEP)]
if {$step in {block shift}} {
  set corner ss
} elseif {$step in {ss tt ff}} {
  set corner $step
} else {
  error "views: unknown step $step"
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db [file join $build_dir final.odb]
set ::clock_tree_built 1

# the final extraction, whose rules hold one set of values for every corner
set spef_file [file join $build_dir final.spef]
read_spef $spef_file
if {$step in {ss tt ff}} {
  file copy -force $spef_file [file join $view_dir acm_$corner.spef]
}

# abstract, netlist without the cells that have no signal pin, and the constraints as the block was signed off
if {$step eq "block"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir acm.lef]

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $view_dir acm.v]

  read_sdc $sdc_file
  write_sdc [file join $view_dir acm_func.sdc]
  exit
}

# the shift mode's constraints, in a session of their own
if {$step eq "shift"} {
  read_sdc $shift_sdc_file
  write_sdc [file join $view_dir acm_shift.sdc]
  exit
}

# The models are timed from a copy of the constraints without set_driving_cell. The neighbour's buffer on the clock
# port would otherwise be counted into every arc, and the top brings its own drivers.
set model_sdc_dir [file join $view_dir constraints_$corner]
file mkdir $model_sdc_dir
foreach file [glob [file join [file dirname $sdc_file] *.sdc]] {
  set in [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell\M}]
  close $in
  set out [open [file join $model_sdc_dir [file tail $file]] w]
  puts -nonewline $out [join $lines \n]
  close $out
}
read_sdc [file join $model_sdc_dir [file tail $sdc_file]]

write_timing_model -library_name acm_$corner -cell_name acm [file join $view_dir acm_$corner.lib]
