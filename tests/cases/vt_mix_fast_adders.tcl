# every inverter and full adder moved to SLVT, as a repair that chases slack might leave them
set cells [lmap master $cells { regsub {^((INV|FA)x\w+_ASAP7_75t_)[A-Z]+$} $master {\1SL} }]
