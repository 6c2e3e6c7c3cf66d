set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the scan twins carry the extra SE and SI pins, so each flop is made anew under its old name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] match base flavor]} {
    continue
  }
  if {![dict exists $scan_swap $base]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
