# Placement stage, gate on unconstrained endpoints. The cell that drives res_last is taken out of timing, so the port
# has no arrival time and is an unconstrained endpoint; the stage must end with a failure that names it.
# expect: ^FAIL unconstrained endpoints: [0-9]+, .*res_last
set res_last_driver [get_cells -of_objects [get_pins -of_objects [get_nets res_last] -filter "direction == output"]]
if {[llength $res_last_driver] != 1} {
  error "case: res_last has [llength $res_last_driver] drivers"
}
set_disable_timing $res_last_driver
