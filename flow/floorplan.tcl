source [file join [file dirname [info script]] common load.tcl]
check_constraints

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
set derived_side [expr {sqrt(($macro_area + $cell_area) / $utilization)}]

# The outline was fixed at RTL freeze from the frozen netlist at this utilization, and later netlists
# of the same RTL (the fanout repair in synthesis, a speed grade) keep its core, so that the die and
# every pin stay where they are. CORE_SIDE_UM gives that core's side.
set core_side $::env(CORE_SIDE_UM)
puts [format "floorplan: core side %.2f um at RTL freeze, %.2f um at %.0f%% of this netlist" \
  $core_side $derived_side [expr {100 * $utilization}]]
set rows [expr {int(round($core_side / $row_height))}]
set core_side [expr {$rows * $row_height}]

# The die's side is a multiple of the site width and of the pitches of M4 to M7 (1.728 um), so
# that the copies of an abutted pair lie on one grid of sites and tracks. The core keeps four rows
# of margin at the south and west, and the rounding goes to the north and east margins.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set tech [[ord::get_db] getTech]
set grid [$site getWidth]
foreach layer {M4 M5 M6 M7} {
  set pitch [[$tech findLayer $layer] getPitch]
  set grid [expr {$grid * $pitch / [gcd $grid $pitch]}]
}
set margin [expr {4 * $row_height}]
set steps [expr {int(ceil(($core_side + 2 * $margin) * $dbu / $grid - 1e-6))}]
set die_side [expr {double($steps * $grid) / $dbu}]
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: macros %.1f um2, cells %.1f um2, die %.3f um (%d x %.3f), core %.2f x %.2f um, utilization %.1f%%" \
  $macro_area $cell_area $die_side $steps [expr {double($grid) / $dbu}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100 * ($macro_area + $cell_area) / $core_area}]]

write_db $::env(OUTPUT)
