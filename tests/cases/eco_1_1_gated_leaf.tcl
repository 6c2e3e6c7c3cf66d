# the calibrator's new flop moved to a leaf behind a clock gate
set flop [dict get $inserted calibrator_clipped]
set gated_leaf ""
dict for {name info} $clock_before {
  if {[dict get $info clock] eq "core_clk" && [dict get $info gated] && $gated_leaf eq ""} {
    set gated_leaf $name
  }
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [$block findNet $gated_leaf]
puts "case: [$flop getName] clocked from $gated_leaf"
