source [file join [file dirname [info script]] common load.tcl]

# Every port that switches gets a buffer beside its pin, of the twin's own drive. Clocks get theirs
# from the tree; scan ports and scan_en get theirs once the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
place_port_buffers

global_placement -timing_driven -density 0.62

write_db $::env(OUTPUT)
