read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# outlines and cells only; the supply straps cover the whole pair
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# copies, west to east
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend copies [list [[$inst getBBox] xMin] $inst]
  }
}
set copies [lmap copy [lsort -integer -index 0 $copies] { lindex $copy 1 }]
foreach copy $copies group {1 2} side {west east} {
  gui::highlight_inst [$copy getName] $group
  set box [$copy getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
    "[$copy getName] ($side)" center white 36
}

# the line where the copies abut
set west [[lindex $copies 0] getBBox]
set abutment [expr {[$west xMax] / $dbu}]
gui::add_ruler $abutment [expr {[$west yMin] / $dbu}] $abutment [expr {[$west yMax] / $dbu}] ""
gui::add_label $abutment [expr {[$west yMax] / $dbu - 14}] "abutment" center white 30

# The pair's own rows are 6.5 um high under 260 um of copies. Their filler is highlighted to show
# the strip as a band, and the port buffers and clock splits in a second colour.
set strip_top 0
foreach row [$block getRows] {
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax] / $dbu)}]
}
set groups {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] ne "CORE"} {
    gui::highlight_inst [$inst getName] 6
    continue
  }
  gui::highlight_inst [$inst getName] 4
  lappend cells $inst

  # cells by the port or clock that they serve
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach bterm [$net getBTerms] {
      if {[regexp {^(p[01]_pix_(?:in|out)|clk|ring_clk)} [$bterm getName] -> port]} {
        dict lappend groups $port [expr {[lindex [$inst getLocation] 0] / $dbu}]
      }
    }
  }
}

# one label per group, at its middle cell, alternating in height so that neighbours do not overlap
set names {p0_pix_in "p0 in" p0_pix_out "p0 out" p1_pix_in "p1 in" p1_pix_out "p1 out" clk "clk split"
  ring_clk "ring split"}
set middles [lmap {port places} $groups {
  list $port [lindex [lsort -real $places] [expr {[llength $places] / 2}]]
}]
set height 8
foreach middle [lsort -real -index 1 $middles] {
  lassign $middle port place
  gui::add_label $place [expr {$strip_top + $height}] "\u2193 [dict get $names $port]" center white 26
  set height [expr {$height == 8 ? 22 : 8}]
}
gui::add_label [expr {$die_width / 4}] [expr {$strip_top + 40}] "\u2193 pair rows" center white 30

save_image -area [list 0 0 $die_width $die_height] -width 1000 $::env(PICTURE)

# The strip around the clock split, at a scale where its cells can be told apart. The filler is
# hidden and the rows are drawn instead, with the port of each cell named underneath.
gui::clear_labels
gui::clear_rulers
gui::clear_highlights 6
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Rows/*" visible true
set split [lindex [dict get $groups clk] 0]
set left [expr {$split - 20}]
set right [expr {$split + 20}]
set places {}
foreach cell $cells {
  set box [$cell getBBox]
  set place [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  if {$place < $left + 3 || $place > $right - 3} continue
  set ports {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  lappend places [list $place [expr {[llength $ports] ? [lindex $ports 0] : [$cell getName]}]]
}
set depth -1.5
foreach place [lsort -real -index 0 $places] {
  gui::add_label [lindex $place 0] $depth "\u2191 [lindex $place 1]" center white 16
  set depth [expr {$depth == -1.5 ? -3.5 : -1.5}]
}
save_image -area [list $left -5 $right [expr {$strip_top + 2}]] -width 1000 [file rootname $::env(PICTURE)]_rows.png
