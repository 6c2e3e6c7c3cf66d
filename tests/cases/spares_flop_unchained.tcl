# a spare flop clocked from the leaf of a core_clk flop and left outside the chains
set block [ord::get_db_block]
set flop ""
set leaf ""
foreach inst [$block getInsts] {
  if {[spare_island [$inst getName]] ne ""} {
    if {$flop eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
      set flop $inst
    }
  } elseif {$leaf eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
  }
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
puts "case: [$flop getName] clocked from [$leaf getName]"
