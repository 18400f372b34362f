# SPARE LIST
# One line a spare cell: name, cell, location, orientation, placement status, dont_touch, and each
# input tied to a tie cell with its net. Combinational spares are dont_touch and flops are not.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# A bad input edits the database first
if {[info exists ::env(SPARE_EDIT)] && $::env(SPARE_EDIT) != ""} {
  source $::env(SPARE_EDIT)
}
set out [open $::env(SPARE_LIST) w]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend tied "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch] [join $tied ,]] "\t"]
  incr count
}
close $out
puts "Spare list: $count cells"
