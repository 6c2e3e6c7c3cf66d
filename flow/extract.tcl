source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, and without it the vias of a net count for nothing. The platform's
# values for the timer are in kilo-ohms.
set fd [open [file join $platform_dir setRC.tcl]]
foreach line [split [read $fd] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line match layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
}
close $fd

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
