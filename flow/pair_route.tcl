# Behind the tree the constraints are timed as they are read. scan_en, held by case analysis, then
# reaches the copies' timing models, whose warning on tied pins is expected here.
suppress_message STA 3793
set ::clock_tree_built 1
source [file join [file dirname [info script]] common load.tcl]

global_route -congestion_report_file $::env(REPORTS)/pair_route_congestion.rpt -verbose
detailed_route -output_drc $::env(REPORTS)/pair_route_drc.rpt

# fillers of every threshold voltage; no decap after routing, which could break spacing to the wires
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement

# the router's patches go with the database; extraction would drop them
set final [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $final.v

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
