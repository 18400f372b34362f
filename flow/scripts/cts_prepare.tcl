source [file join [file dirname [info script]] gate_placement.tcl]
