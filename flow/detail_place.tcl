source [file join [file dirname [info script]] common load.tcl]

global_placement -timing_driven -incremental -density 0.62

# scan_en is held by case analysis in this mode, and still needs its buffer tree, with one buffer
# at the pin ahead of it
estimate_parasitics -placement
repair_design -case_ports
repair_design_free_scan_enable
set scan_enable [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports scan_en]] \
  -buffer_name port_scan_en -net_name port_scan_en]
$scan_enable setDoNotTouch 1
place_port_buffers
release_port_buffers
adopt_fenced_cells
detailed_placement
check_placement

write_db $::env(OUTPUT)
