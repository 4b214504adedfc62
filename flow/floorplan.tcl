source [file join [file dirname [info script]] common load.tcl]

# synthesized area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# square core at the starting utilization
set utilization 0.54
set site ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set site [[$inst getMaster] getSite]
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_side [expr {sqrt(($macro_area + $cell_area) / $utilization)}]
set rows [expr {int(round($core_side / $row_height))}]
set sites [expr {int(round($rows * $row_height / $site_width))}]
set margin [expr {4 * $row_height}]
initialize_floorplan -site [$site getName] -rows $rows -sites $sites -core_space $margin
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: macros %.1f um2, cells %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $macro_area $cell_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100 * ($macro_area + $cell_area) / $core_area}]]

write_db $::env(OUTPUT)
