source [file join [file dirname [info script]] common load.tcl]

set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc track_near {layer value} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set index [expr {max(0, [lsearch -integer -bisect $tracks [expr {round($value * $dbu)}]])}]
  expr {[lindex $tracks $index] / double($dbu)}
}

proc port_order {name} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
  list $base [expr {$bit eq "" ? -1 : $bit}]
}

# bus and ring: west in, east out, same track for each pair
set west_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(bus|ring)_in_} [$bterm getName]]} {
    lappend west_ports [port_order [$bterm getName]]
  }
}
set west_ports [lsort -index 0 -decreasing [lsort -index 1 -integer $west_ports]]

set band_bottom Inf
set band_top -Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set count [llength $west_ports]
set step [expr {($band_top - $band_bottom) / $count}]
set y [expr {$band_bottom + $step / 2}]
foreach port $west_ports {
  lassign $port base bit
  set name [expr {$bit < 0 ? $base : "$base\[$bit\]"}]
  set partner [string map {_in_ _out_} $name]
  if {[$block findBTerm $partner] eq "NULL"} {
    error "$name has no partner $partner"
  }
  set track [track_near M6 $y]
  place_pin -pin_name $name -layer M6 -location [list [expr {[$die xMin] / double($dbu)}] $track] -force_to_die_boundary
  place_pin -pin_name $partner -layer M6 -location [list [expr {[$die xMax] / double($dbu)}] $track] -force_to_die_boundary
  set y [expr {$y + $step}]
}

# south edge: pixel streams, clocks, resets and scan enable on M5
set width [expr {[$die dx] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set pitch [expr {20 * [[$tech findLayer M5] getPitch] / double($dbu)}]
proc place_group {names layer centre pitch} {
  global bottom
  set x [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [track_near $layer $x] $bottom] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
proc ports_matching {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend found [port_order [$bterm getName]]
    }
  }
  lmap port [lsort -index 0 [lsort -index 1 -integer $found]] {
    lassign $port base bit
    expr {$bit < 0 ? $base : "$base\[$bit\]"}
  }
}
place_group [ports_matching {^pix_in_}] M5 [expr {0.25 * $width}] $pitch
place_group {rst_n clk scan_en} M5 [expr {0.5 * $width}] $pitch
place_group [ports_matching {^pix_out_}] M5 [expr {0.7 * $width}] $pitch
place_group {ring_clk ring_rst_n} M5 [expr {0.9 * $width}] $pitch

# scan ports on M7, one pair under each chain's strip, the ring chain last
set chains [llength [ports_matching {^scan_in}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {($chain + 0.5) * $width / $chains}]
  place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M7 $centre $pitch
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lindex [$bterm getBPins] 0] eq ""} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(OUTPUT)
