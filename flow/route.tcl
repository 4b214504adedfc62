set ::clock_tree_built 1
source [file join [file dirname [info script]] common load.tcl]

# both modes at the slow and fast corners
estimate_parasitics -placement
set macro_lib $::env(MACRO_LIB)
set slow_libs [concat [lsearch -all -inline -not -exact $::env(LIB_FILES) $macro_lib] $macro_lib]
set fast_libs [concat [lsearch -all -inline -not -exact $::env(FAST_LIB_FILES) $macro_lib] $macro_lib]
foreach lib [lrange $fast_libs 0 end-1] {
  read_liberty $lib
}
# Each mode is read before its scenes exist and then gets two of them. The tool warns of both, and
# the constraint reader would stop on either.
suppress_message STA 3373
suppress_message STA 1556
foreach mode {func shift} {
  read_constraints $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_mode func

# The platform gives the supply layers no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# global route
global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt -verbose

# The kit has no antenna rules and no diode cell, so the check stands in for a repair.
check_antennas -report_file $::env(REPORTS)/route_antennas_global.rpt

# Limits and timing on the global routes, the scan_en tree included. Extracted slews on long nets
# came out up to a third above these estimates, hence the wide slew margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_free_scan_enable -slew_margin 30
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
adopt_fenced_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# detailed route
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

# the router's patches go with the database; extraction would drop them
write_db $::env(OUTPUT)

# timing on extracted wires, by scene
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "\n== $scene"
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3
  report_clock_latency -scenes $scene -clocks clk
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
