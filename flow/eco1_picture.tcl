read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# cells and macros as in the layout picture; wires hidden
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# the ECO's cells, highlighted, each with a mark that stays visible at the scale of the whole die
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set added [open $::env(ECO_CELLS)]
set count 0
set box_of_all {}
foreach line [split [read $added] \n] {
  if {$line eq ""} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "no cell [lindex $line 0] in the layout"
  }
  gui::highlight_inst [$inst getName] [expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : 3}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  gui::add_label $x $y "+" center yellow 18
  if {$box_of_all eq ""} {
    set box_of_all [list $x $y $x $y]
  }
  lassign $box_of_all x0 y0 x1 y1
  set box_of_all [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  incr count
}
close $added
puts "eco picture: $count cells marked"

set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1000 $::env(PICTURE)

# the corner of the die that holds most of the edit, closer
lassign $box_of_all x0 y0 x1 y1
set side [expr {min(max($x1 - $x0, $y1 - $y0) + 20, [$die xMax] / $dbu)}]
set x0 [expr {max(0, ($x0 + $x1 - $side) / 2)}]
set y0 [expr {max(0, ($y0 + $y1 - $side) / 2)}]
save_image -area [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]] -width 1000 $::env(PICTURE_DETAIL)
