add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc strap {grid layer values} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] -spacing [dict get $values spacing] \
    -pitch [dict get $values pitch] -offset [dict get $values offset]
}

# core grid, fed on the M7 straps
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macros: M5 straps across each one, dropped onto its M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -halo 0
strap macros M5 $macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
