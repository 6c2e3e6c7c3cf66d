# one leaf buffer of the core clock resized, which the ECO stage must refuse as a change to the clock tree
set leaf [$block findInst clkbuf_leaf_0_core_clk]
set size [expr {[[$leaf getMaster] getName] eq "BUFx16f_ASAP7_75t_L" ? "BUFx12f_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
$leaf swapMaster [[ord::get_db] findMaster $size]
