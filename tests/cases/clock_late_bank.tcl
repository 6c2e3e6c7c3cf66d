# the clock of one bank arrives 100 ps late, as a detour of its wire would make it
set pin [get_pins *u_bank0*/clk]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
foreach corner $corners {
  set_assigned_delay -net -corner $corner -from $driver -to $pin 100
}
