# First spare NAND2 sized up in place
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_0 [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
    $inst setDoNotTouch 1
    break
  }
}
