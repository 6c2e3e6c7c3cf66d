# laypnr pads hold on endpoints that already meet the margin unless told not to, which doubled the hold buffers
set hold_repair_options -hold_missed_only
# its repair may otherwise move cells along late paths, place a crowded die again, or touch the clock tree, none of
# which a repair on the routed database may do
lappend hold_repair_options -skip_cell_moves -skip_placing_again
set setup_repair_options {-skip_cell_moves -skip_placing_again}
