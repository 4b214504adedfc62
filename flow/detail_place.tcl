source [file join [file dirname [info script]] common load.tcl]

global_placement -timing_driven -incremental -density 0.62

estimate_parasitics -placement
# scan_en is held by case analysis in this mode, and still needs its buffer tree
repair_design -case_ports
adopt_fenced_cells
detailed_placement
check_placement

write_db $::env(OUTPUT)
