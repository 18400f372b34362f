read_db $::env(GUIDES_DB)

set table [open $::env(GUIDES_TABLE).part w]
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $table [join [list [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
close $table
file rename -force $::env(GUIDES_TABLE).part $::env(GUIDES_TABLE)
