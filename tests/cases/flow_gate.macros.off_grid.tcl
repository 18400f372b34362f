# Half a site across and half an M4 track up
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 27}] [expr {$y + 24}]
    $inst setPlacementStatus LOCKED
    break
  }
}
