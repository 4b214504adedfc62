set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set view $::env(TIMING_VIEW)
set reports $::env(PAIR_TIMING)
file mkdir $reports

# The flat view reads each copy's own netlist with the kit's SRAM; the model view reads the copies'
# Liberty model of this corner in its place.
set kit [dict get {ss LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($kit) {
  if {$view eq "model" && $library eq $::env(MACRO_LIB)} continue
  read_liberty $library
}
if {$view eq "model"} {
  read_liberty $::env(VIEWS)/milkweed_dof_$corner.lib
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(PAIR_NETLIST)
link_design milkweed_dof_pair

# Port budgets count from the mean arrival at the registers, and the model view has none. For the
# comparison, both views then take the port delays from the clock's edge, and propagate the clocks
# after reading the constraints; the flat view also runs with the budgets as written.
set reference $::env(PORT_REFERENCE)
set ::clock_tree_built [expr {$reference eq "mean"}]
set ::MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PAIR_SPEF)
set copies [get_cells -filter "ref_name == milkweed_dof" *]
if {$view eq "flat"} {
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(BLOCK_SPEF)
  }
}

set name pair_timing_${view}_${reference}_$corner
set table [open $reports/$name.tsv w]
puts $table "item\tlate_ps\tearly_ps"
proc record {item object} {
  global table
  puts $table [format "%s\t%.2f\t%.2f" $item [get_property $object slack_max] [get_property $object slack_min]]
}

# ports of the pair, clocks aside
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  record "port [get_full_name $port]" $port
}

# nets from one copy to the other, taken at the receiving copy's pin
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [get_cells -of_objects $drivers] in $copies} {
      record "link [get_full_name $pin]" $pin
    }
  }
}

# the pair's own figures in this view, derates included
set internal [expr {$view eq "model" ? "-include_internal_latency" : ""}]
set summary [open $reports/$name.rpt w]
with_output_to_variable text {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_checks -path_delay max -group_path_count 3 -fields {slew cap}
  report_checks -path_delay min -group_path_count 3 -fields {slew cap}
  report_clock_latency {*}$internal
}
puts $summary $text
close $summary
puts [format "pair timing, %s view, port delays from the %s, at %s: setup %.1f ps, hold %.1f ps" $view \
  [dict get {mean "mean register arrival" edge "clock edge"} $reference] $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Clock latency from the pair's clock port to the copies' registers: in the model view the split
# plus the clock tree delay that the model gives, in the flat view the registers' own arrivals.
# It is compared without derates, which the models' clock tree delays do not carry.
unset_timing_derate
foreach clock [all_clocks] {
  with_output_to_variable text { report_clock_latency -clocks $clock {*}$internal -digits 2 }
  foreach edge {rise fall} {
    regexp "$edge -> $edge.*?-+\\n\\s*(\\S+)\\s+(\\S+)\\s+latency" $text -> early late
    puts $table [format "latency [get_name $clock] $edge\t%.2f\t%.2f" $late $early]
  }
}
close $table
