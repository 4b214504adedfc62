source [file join [file dirname [info script]] common load.tcl]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# One buffer for each port on the south edge, clocks aside: they get the clock split. The bus and
# ring ports lie on the copies' pins and stay unbuffered, so that the pair abuts as the copies do.
set die [$block getDieArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] > [$die yMin]} continue
  set name [$bterm getName]
  set plain [string map {[ _ ] ""} $name]
  insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_$plain -net_name port_$plain
  incr buffered
}
puts "pair placement: $buffered port buffers"

# Nets that join a copy to the pair's west or east edge, or the copies to each other, have no wire
# and must get no buffer.
set abutted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set cells [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
  set south [lmap bterm [$net getBTerms] {
    expr {[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin] > [$die yMin] ? [continue] : $bterm}
  }]
  if {[llength $cells] || [llength $south]} continue
  set_dont_touch [get_nets [$net getName]]
  incr abutted
}
puts "pair placement: $abutted nets meet at the copies' pins"

global_placement -density 0.5
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT)
