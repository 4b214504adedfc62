source [file join [file dirname [info script]] common load.tcl]

global_placement -timing_driven -density 0.62

write_db $::env(OUTPUT)
