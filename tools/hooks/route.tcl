# laypnr pads hold on endpoints that already meet the margin unless told not to, which doubled the hold buffers
set hold_repair_options -hold_missed_only
