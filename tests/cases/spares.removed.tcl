# First spare NAND2 taken out
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_0 [$inst getName]]} {
    set tie [[$inst findITerm A] getNet]
    $tie setDoNotTouch 0
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    $tie setDoNotTouch 1
    break
  }
}
