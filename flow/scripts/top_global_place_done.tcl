source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers may be sized again from here on, but for the weight bus's inputs.
foreach name $::port_buffers {
  if {[lsearch -exact $::bus_buffers $name] < 0} {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
  }
}
