source [file join [file dirname [info script]] common load.tcl]

# The legalizer has moved cells since the scan_en tree was built. Extracted slews came out up to
# a third above these estimates, hence the margin.
estimate_parasitics -placement
repair_design_free_scan_enable -slew_margin 20
repair_timing -setup -setup_margin 0
adopt_fenced_cells
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

# timing at the slow corner, by class of path
proc report_class {title args} {
  puts "\n== $title"
  report_checks -path_delay max -format end -group_path_count 5 {*}$args
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 {*}$args
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::db_inst_to_sta $inst]
  }
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
report_worst_slack -max
report_tns
report_wns
set falling_data [get_pins -of_objects [all_registers -fall_clock clk -edge_triggered -cells] -filter "name == D"]
report_class "bus input to register" -from [get_ports bus_in_*]
report_class "pixel input to register" -from [get_ports -filter "direction == input" pix_*]
report_class "scan input to register" -from [get_ports {scan_in* scan_en}]
report_class "register to register" -from [all_registers -clock_pins] -to [all_registers -data_pins] -unique_paths_to_endpoint
report_class "register to bus output" -to [get_ports bus_out_*]
report_class "register to pixel output" -to [get_ports -filter "direction == output" pix_*]
report_class "into SRAM" -to $macro_inputs
report_class "out of SRAM" -through $macro_outputs
report_class "rise to fall" -rise_from [get_clocks clk] -to $falling_data
report_class "fall to rise" -fall_from [get_clocks clk]

# area and threshold-voltage share
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# congestion estimate from a global route that is not saved
global_route -allow_congestion -verbose -congestion_report_file [file rootname $::env(OUTPUT)]_congestion.rpt
