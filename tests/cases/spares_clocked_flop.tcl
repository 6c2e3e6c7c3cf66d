# a spare flop's clock pin moved from its tie to the leaf of a core_clk flop
set flop [$block findInst [format "%s01_flop_0" $spare_prefix]]
set leaf ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [spare_island [$inst getName]] eq ""} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
set tie_net [[$flop findITerm CLK] getNet]
$flop setDoNotTouch 0
$tie_net setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
$tie_net setDoNotTouch 1
$flop setDoNotTouch 1
puts "case: [$flop getName] clocked from [$leaf getName]"
