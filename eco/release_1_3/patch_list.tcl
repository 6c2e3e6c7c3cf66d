# The release 1.3 patch, worked out by hand from release 1.2's netlist. Each entry takes one unused spare: the net
# on each input pin (a pin left out stays on its island's tie), the name of the net that its output drives, and the
# load pins moved onto that net.
#
# Refusal. Where the command opcode enters the core's decode, bit 2 is forced to 1 for opcodes 2 and 3 while
# integration_complete is 0, which turns them into opcodes 6 and 7, refused in every state. The decode reads the
# bit's complement from the register's QN, so the gate gives ~(op[2] | op[1] & ~integration_complete) to the two
# loads that decode solve and readout. The abort decode reads op[2] through its own inverter and needs op[1] low,
# so it keeps the old net. Nets: _012726_ op[2] QN, _052283_ op[2], _015378_ op[1], _012790_ integration_complete QN.
#
# Version. INFO[17] sets bit 17 of the read data while the address is 0: the register's D becomes
# ~(~old & address != 0), where _015881_ is the old value's complement ahead of its inverter, and the address is
# nonzero when net1023 (address bits 7 to 4) or _015361_ (bits 3 to 0) is high. The old inverter is left unloaded.
set patch_gates {
  spare13_aoi22_1 eco13_opcode2_n {A1 _015378_ A2 _012790_ B1 _052283_ B2 _052283_} {{_054072_ C} {_054068_ C}}
  spare10_oai22_0 eco13_read_bit17 {A1 net1023 A2 _015361_ B1 _015881_} {{u_registers.reg_rdata\[17\]$_DFF_P_ D}}
}
