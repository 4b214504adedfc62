source [file join [file dirname [info script]] common load.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set die [$block getDieArea]

# The copies' supply pins are M9 straps. The pair lays its own M9 straps on them and runs them down
# through the strip, so that the pair's M9 pins feed each copy where it stands and the strip's cells
# draw from the same straps.
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach name {u_pipe0 u_pipe1} {
  set inst [$block findInst $name]
  set origin [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} {
      set swire [odb::dbSWire_create $net ROUTED]
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} continue
        odb::dbSBox_create $swire $m9 [expr {[$origin xMin] + [$box xMin]}] [$die yMin] \
          [expr {[$origin xMin] + [$box xMax]}] [expr {[$origin yMin] + [$box yMax]}] STRIPE
      }
    }
  }
}
define_pdn_grid -existing

# Strip: cell rails, M5 straps and one pair of M8 straps across the width, joined to the M9 straps.
# The M8 straps are narrow, so that the M5-to-M8 via stacks leave no M6 pad wider than 0.64 um.
set rows [$block getRows]
set strip_bottom [expr {[tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]] / double($dbu)}]
set strip_top [expr {[tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]] / double($dbu)}]
set strap_width 0.544
set strap_pitch [expr {$strip_top - $strip_bottom}]
define_pdn_grid -name strip
add_pdn_stripe -grid strip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid strip -layer M8 -width $strap_width -pitch $strap_pitch \
  -offset [expr {($strap_pitch - 2 * $strap_width) / 3}]
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

pdngen

# the M9 straps are the pair's supply pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has an unconnected supply pin [[$iterm getMTerm] getName]"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
