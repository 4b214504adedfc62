source [file join [file dirname [info script]] common load.tcl]

set west [$block findInst u_pipe0]
set east [$block findInst u_pipe1]
set master [$west getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set site ""
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {$site eq "" && [$cell getType] eq "CORE" && [$cell getSite] ne "NULL"} {
      set site [$cell getSite]
    }
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]

# Both copies stand side by side in R0 with no gap, over a strip of rows for the port buffers and the
# clock split. The strip keeps four rows free below its cells and four under the copies, so that its
# straps end clear of the pair's pins and of the copies' south pins.
set strip_rows 24
set margin [expr {4 * $row_height}]
set strip [expr {$strip_rows * $row_height + 2 * $margin}]

# the copies' pins stay on the pair's routing tracks
set tech [[ord::get_db] getTech]
foreach {layer size} [list M4 $strip M5 $macro_width M6 $strip M7 $macro_width] {
  if {round($size * $dbu) % [[$tech findLayer $layer] getPitch]} {
    error "a shift of $size um puts the copies' $layer pins off the pair's tracks"
  }
}

set die_width [expr {2 * $macro_width}]
set die_height [expr {$strip + $macro_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width $die_height]
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

place_macro -macro_name u_pipe0 -location [list 0 $strip] -orientation R0 -exact
place_macro -macro_name u_pipe1 -location [list $macro_width $strip] -orientation R0 -exact
$west setPlacementStatus FIRM
$east setPlacementStatus FIRM

set tap ""
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {$tap eq "" && [$cell getType] eq "CORE_WELLTAP"} {
      set tap [$cell getName]
    }
  }
}
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 0 -halo_width_y $margin

# shape of an instance pin in the pair: layer and box
proc pin_shape {iterm} {
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc block_pins {net} {
  lmap iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }
}

# Bus and ring ports lie on the copies' own pins at the west and east edges, so the neighbours of
# the pair abut them as the copies abut each other.
set die [$block getDieArea]
set south_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [block_pins [$bterm getNet]]
  set shapes [lmap iterm $pins { pin_shape $iterm }]
  set edge_shapes [lmap shape $shapes {
    lassign $shape layer lx ly ux uy
    if {$lx > [$die xMin] && $ux < [$die xMax]} continue
    set shape
  }]
  if {[llength $edge_shapes] == 1} {
    lassign [lindex $edge_shapes 0] layer lx ly ux uy
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $lx $ly $ux $uy
    $bpin setPlacementStatus FIRM
  } else {
    lappend south_ports [list $bterm $shapes]
  }
}

# Pixel, scan, clock and reset ports stand on the south edge under their copy's pin, or midway
# between the two pins of a port that both copies share.
foreach port $south_ports {
  lassign $port bterm shapes
  set x 0.0
  foreach shape $shapes {
    lassign $shape layer lx ly ux uy
    set x [expr {$x + ($lx + $ux) / 2.0 / $dbu / [llength $shapes]}]
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0] -force_to_die_boundary
}

# the copies meet pin to pin: every link net has two block pins that touch on one layer
set links 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND}} continue
  set shapes [lmap iterm [block_pins $net] { pin_shape $iterm }]
  if {[llength $shapes] != 2} continue
  lassign [lindex $shapes 0] layer0 lx0 ly0 ux0 uy0
  lassign [lindex $shapes 1] layer1 lx1 ly1 ux1 uy1
  if {$layer0 ne $layer1 || $lx0 > $ux1 || $lx1 > $ux0 || $ly0 != $ly1 || $uy0 != $uy1} {
    error "[$net getName]: the pins of the two copies do not meet"
  }
  incr links
}
puts [format "pair floorplan: die %.3f x %.3f um, %d rows in the strip, %d nets meet pin to pin" \
  $die_width $die_height [llength [$block getRows]] $links]

write_db $::env(OUTPUT)
