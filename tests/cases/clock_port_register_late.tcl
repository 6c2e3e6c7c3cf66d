# the register behind stream_in_valid is clocked 60 ps late, as a misplaced leaf buffer would make it
set register [lindex [get_fanout -from [get_ports stream_in_valid] -endpoints_only] 0]
set pin [get_pins [get_full_name [get_cells -of_objects $register]]/CLK]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
foreach corner $corners {
  set_assigned_delay -net -corner $corner -from $driver -to $pin 60
}
