# the east bank of the south pair turned to face the die edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_bank1.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
  }
}
