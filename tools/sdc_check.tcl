read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set mode flow
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
puts "constraints in mode $mode"
read_sdc $::env(SDC)

check_setup -verbose > $::env(REPORTS)/sdc_check_$mode.rpt
report_checks -unconstrained -format end -group_path_count 20 >> $::env(REPORTS)/sdc_check_$mode.rpt
report_checks -path_delay max -group_path_count 5 >> $::env(REPORTS)/sdc_check_$mode.rpt
report_checks -path_delay min -group_path_count 5 >> $::env(REPORTS)/sdc_check_$mode.rpt
report_worst_slack -max
report_worst_slack -min
