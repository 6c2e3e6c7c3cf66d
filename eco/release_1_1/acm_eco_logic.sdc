# the added logic between flops of core_clk, timed again on the layout after the edit; the inputs arrive late,
# because the flops that they come from already drive the logic of release 1.0
create_clock -name core_clk -period 1000
set_input_delay 250 -clock core_clk [all_inputs]
set_output_delay 250 -clock core_clk [all_outputs]
