foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Area round the new cells, from the ECO's list of them
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
set cells [open $::env(ECO_CELLS)]
foreach line [split [read $cells] "\n"] {
  if {[llength $line] == 4} {
    lassign $line name master x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
}
close $cells
set margin $::env(PICTURE_MARGIN)
set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]

# New cells highlighted, over the placement without wires
foreach pattern $::env(PICTURE_CELLS) {
  select -type Inst -name $pattern -highlight 0
}
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
