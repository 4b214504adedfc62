source [file join [file dirname [info script]] common load.tcl]

# Each clock port drives both copies through one buffer midway between their clock pins, at the
# top of the strip, so that the split adds the same delay to each copy. The buffer is centred on the
# nearest M5 supply strap: at 1 GHz it draws more current than the thin cell rails carry from a strap
# half a pitch away.
set rows [$block getRows]
set strip_top [expr {[tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]] / double($dbu)}]
set split_cell BUFx12f_ASAP7_75t_L
set split_master [[ord::get_db] findMaster $split_cell]
set split_width [expr {[$split_master getWidth] / double($dbu)}]
set split_height [expr {[$split_master getHeight] / double($dbu)}]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
proc nearest_strap {x} {
  global straps
  lindex [lsort -real -index 1 [lmap strap $straps { list $strap [expr {abs($strap - $x)}] }]] 0 0
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set pins [get_pins -of_objects [get_nets $name]]
    set x 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    }
    set x [expr {[nearest_strap $x] - $split_width / 2}]
    lappend splits [insert_buffer -net [get_nets $name] -buffer_cell $split_cell -buffer_name split_$name \
      -net_name split_$name -location [list $x [expr {$strip_top - $split_height}]]]
  }
}
detailed_placement
check_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# the split at this corner: arrival at each copy's clock pin
foreach split $splits {
  set output [get_pins -of_objects $split -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if {$pin ne $output} {
      report_arrival $pin
    }
  }
}
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT)
