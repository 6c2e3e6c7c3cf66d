# the version bit from a NAND2 on _015828_, the address decode as one net, which release 1.2 wires on M5
set patch_gates [string map {"spare10_oai22_0 eco13_read_bit17 {A1 net1023 A2 _015361_ B1 _015881_}" \
                             "spare10_nand2_0 eco13_read_bit17 {A _015828_ B _015881_}"} $patch_gates]
