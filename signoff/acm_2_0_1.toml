include = ["signoff/acm.limits.toml", "signoff/acm.power.toml"]
# release 2.0.1, the 1.1 GHz grade signed off: release 2.0's layout, unchanged, with the release 2.0 sources and a
# bench patch that places the overrun run's solve trials against core_clk for any ratio of the two clocks
design = "build/acm_2_0_1/tree/design.json"

[vars]
layout = "final"

# the synthesis of the release 2.0 sources at 909 ps is the reference of the equivalence check
[files]
synth = "build/acm_2_0_base/synth.v"
def = "build/acm_2_0/$layout.def"
gds = "build/acm_2_0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acm_2_0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acm_2_0_shift.sdc"]

# the specified macro power is added to these copies, which carry no power of their own
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/acm_2_0/sram/fakeram_256x128.lib", typical = "build/acm_2_0/sram/fakeram_256x128.lib", fast = "build/acm_2_0/sram/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/acm_2_0/sram/fakeram_256x64.lib", typical = "build/acm_2_0/sram/fakeram_256x64.lib", fast = "build/acm_2_0/sram/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "asynchronous pin, asserted at once and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage"]
reason = "asynchronous pin, asserted at once and released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]"]
reason = "the core's reset state, brought into cfg_clk through a synchronizer so that the register port refuses core accesses during it"

# handshake and status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.command_ack", "u_core_control.operation", "u_core_control.span_request", "u_core_control.status_aborted", "u_core_control.status_busy", "u_core_control.status_clipped", "u_core_control.status_framing_error", "u_core_control.status_integration_complete", "u_core_control.status_overrun", "u_registers.command_request", "u_registers.span_ack"]
reason = "four-phase request and acknowledge levels, and status levels read one bit at a time; status_clipped is the sticky clamp bit of release 1.1"

# words held stable while a request crosses
[[crossing]]
scheme = "qualified"
from = ["u_registers.band", "u_registers.strip", "u_registers.length", "u_registers.shift", "u_registers.command_opcode", "u_registers.command_window", "u_registers.window_select", "u_registers.window_address", "u_registers.g_window_data[*].value"]
reason = "held by the register port from before the command request rises until its acknowledge; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.span_hold", "u_core_control.window_read_hold", "u_core_control.command_refused"]
reason = "held by the core from before its request or acknowledge rises; the register port takes them on the synchronized level"

# each fault is planted in rtl/, and the release 2.0.1 copy is made again from it (the release 1.1 patch, the release
# 1.3 patch, release 2.0's copy, then the bench patch), so that the fault reaches the sources that the bench reads
[[fault]]
patch = "tests/faults/span_to_readout.patch"
build = "make release-2.0.1-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_shut_in_reset.patch"
build = "make release-2.0.1-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/read_without_place.patch"
build = "make release-2.0.1-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/solve_adds_old_sums.patch"
build = "make release-2.0.1-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/block_dropped_while_lanes_busy.patch"
build = "make release-2.0.1-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/config_gates_open_in_reset.patch"
build = "make release-2.0.1-tree"
fails = "bench"

[[mutants.keep]]
module = "acm_reset_sync"
reason = "its flops clear at once with the reset pin, which the bench checks at reg_ack and res_valid; the mutant model of the RTL clears them only at the next clock edge"

# the chip's floorplan holds release 1.3's footprint, so its outline and pins stand
[frozen]
start = "build/acm_1_3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the grade's period, as release 2.0
[[goal]]
figure = "period_core_clk_ns"
max = 0.909
