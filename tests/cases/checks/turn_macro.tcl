# Placed copy with u_code1 turned half round
read_db $::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_code1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CHECK_DAMAGED)
