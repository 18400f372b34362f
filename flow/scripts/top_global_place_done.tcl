source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers may be sized again from here on.
foreach name $::port_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}
