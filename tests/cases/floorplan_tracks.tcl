# stream_out_valid one M6 track above its west twin
set pin [lindex [[[ord::get_db_block] findBTerm stream_out_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {double([$shape xMin] + [$shape xMax]) / 2 / $units}]
set y [expr {double([$shape yMin] + [$shape yMax]) / 2 / $units + 0.064}]
place_pin -pin_name stream_out_valid -layer M6 -location [list $x $y] -force_to_die_boundary
