# titawin-acm macro: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sample stream, west in and east out
[[timing.port]]
name = ["stream_in_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["stream_out_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# result port
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# register port on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, and every port while shifting at 100 MHz
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of the neighbouring channel and the controller
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the IR analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# throughput: an 8-sample block in ceil(2056 / lanes) slots of eight cycles, no idle slot
[[goal]]
figure = "sample_cycles_over_ideal"
value = "bench_sample_cycles - 2056 / bench_lanes"
max = 0.99

# outline frozen with the RTL: 169.3 x 237.1 um die, north-south 1.4 x east-west, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 40150
