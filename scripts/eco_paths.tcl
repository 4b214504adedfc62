# worst setup and hold paths through the ECO's cells, one corner and mode a session, on sign-off's
# extracted parasitics
set corner $::env(CORNER)
set library_list [dict get {SS LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib $::env($library_list) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::MODE $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![file exists $::env(SPEF)]} {
  puts "FAIL  parasitics $::env(SPEF) not found"
  exit 1
}
read_spef $::env(SPEF)

set names {}
set list [open $::env(ECO_CELLS)]
foreach line [split [read $list] \n] {
  if {$line ne ""} {
    lappend names [lindex $line 0]
  }
}
close $list
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
  puts "FAIL  [llength $names] ECO cells listed, [llength $cells] found"
  exit 1
}
set outputs [get_pins -of_objects $cells -filter "direction == output"]
puts "eco paths: $::MODE at $corner through [llength $cells] cells"
report_checks -through $outputs -path_delay max -format full -fields {fanout cap slew} -digits 1
report_checks -through $outputs -path_delay min -format full -fields {fanout cap slew} -digits 1
