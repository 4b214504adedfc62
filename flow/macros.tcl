source [file join [file dirname [info script]] common load.tcl]

set halo 2.0
set channel_density 0.5
set channel_track_share 0.8
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# line-buffer SRAMs by name
set rmax $::env(RMAX)
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\[(\d+)\].*g_sram\[(\d+)\]} [plain_name $inst] -> bank index]} {
    error "macro [$inst getName] is not a line-buffer SRAM"
  }
  dict lappend banks $bank [list $index $inst]
  dict set sram_index $inst $index
  set macro_master [$inst getMaster]
  set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
  set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
}
if {[dict size $banks] != 2 || [llength [concat {*}[dict values $banks]]] != 2 * $rmax} {
  error "expected two banks and [expr {2 * $rmax}] SRAMs"
}

# Columns of two macros; pairs of columns share a channel, an odd column has its own. Each
# channel is named after its first SRAM.
set units {}
foreach bank [lsort -integer [dict keys $banks]] {
  set srams [lmap entry [lsort -integer -index 0 [dict get $banks $bank]] { lindex $entry 1 }]
  set columns {}
  foreach {lower upper} $srams {
    lappend columns [list $lower $upper]
  }
  set bank_units {}
  while {[llength $columns] >= 2} {
    lappend bank_units [lrange $columns 0 1]
    set columns [lrange $columns 2 end]
  }
  if {[llength $columns]} {
    lappend bank_units $columns
  }
  dict set units $bank $bank_units
  foreach unit $bank_units {
    set name "bank${bank}_sram[dict get $sram_index [lindex $unit 0 0]]"
    dict set unit_channel $unit $name
    foreach inst [concat {*}$unit] {
      dict set channel_of_sram [dict get $sram_index $inst] $name
    }
  }
}

# The registers of a macro go to the channel that its pins face, those that a bank shares to the
# channel of the bank's first SRAM.
set member {}
foreach inst [$block getInsts] {
  if {![regexp {g_bank\[(\d+)\]} [plain_name $inst] -> bank]} continue
  if {[regexp {g_sram\[(\d+)\]} [plain_name $inst] -> index]} {
    dict set member $inst [dict get $channel_of_sram $index]
  } else {
    set first [lindex [lsort -integer [lmap entry [dict get $banks $bank] { lindex $entry 0 }]] 0]
    dict set member $inst [dict get $channel_of_sram $first]
  }
}
set named [dict size $member]

# The unnamed logic between a channel's registers and its macros (colour select, inverters at the
# macro inputs) joins that channel too: each cell that only the channel's cells drive, as long as
# all that it drives lies in the same bank. Outside the fence it would stand in the street, and
# its nets would cross the macros twice.
proc bank_of {channel} {
  regexp {^bank(\d+)_} $channel -> bank
  return $bank
}
set fanin {}
set fanout {}
foreach inst [$block getInsts] {
  if {[dict exists $member $inst] || [[$inst getMaster] getType] ne "CORE"} continue
  set drivers {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} {
      lappend drivers port
      lappend loads port
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend drivers [$other getInst]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
  }
  if {[llength $drivers] && "port" ni $drivers} {
    dict set fanin $inst [lsort -unique $drivers]
    dict set fanout $inst [lsort -unique $loads]
  }
}
proc channel_of {inst} {
  global member adopted
  if {[dict exists $member $inst]} {
    return [dict get $member $inst]
  }
  if {[dict exists $adopted $inst]} {
    return [dict get $adopted $inst]
  }
  return ""
}
set adopted {}
set changed 1
while {$changed} {
  set changed 0
  dict for {inst drivers} $fanin {
    if {[dict exists $adopted $inst]} continue
    set sources [lsort -unique [lmap driver $drivers { channel_of $driver }]]
    if {[llength $sources] == 1 && [lindex $sources 0] ne ""} {
      dict set adopted $inst [lindex $sources 0]
      set changed 1
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {inst channel} $adopted {
    foreach load [dict get $fanout $inst] {
      set load_channel [expr {$load eq "port" ? "" : [channel_of $load]}]
      if {$load_channel eq "" || [bank_of $load_channel] ne [bank_of $channel]} {
        dict unset adopted $inst
        set changed 1
        break
      }
    }
  }
}
set member [dict merge $member $adopted]
puts "macros: [dict size $adopted] unnamed cells join the channels of $named bank cells"

# Channel width: room for the channel's cells, and vertical tracks for the nets on its macros'
# facing pins.
set tech [[ord::get_db] getTech]
set tracks_per_um 0.0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
      && [$layer getRoutingLevel] >= [$block getMinRoutingLayer] && [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
    set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
  }
}
set cell_area {}
dict for {inst name} $member {
  if {[[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  dict incr cell_area $name [expr {[$master getWidth] * [$master getHeight]}]
}

# The macros of a column stand apart by one row, rounded up to the pitch of their pin layer so
# that both keep their pins on the tracks: abutted, the lower macro's obstruction comes within
# 0.048 um of the upper macro's lowest pin.
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_layer [$pin_shape getTechLayer]
set pin_pitch [$pin_layer getPitch]
set gap [expr {double(int(ceil($row_height * $dbu / $pin_pitch - 1e-6)) * $pin_pitch) / $dbu}]
set column_height [expr {2 * $macro_height + $gap}]

set channel_width {1 0.0 2 0.0}
foreach bank [dict keys $units] {
  foreach unit [dict get $units $bank] {
    set name [dict get $unit_channel $unit]
    set cell_width [expr {double([dict get $cell_area $name]) / $dbu / $dbu / $column_height / $channel_density}]
    set nets {}
    foreach inst [concat {*}$unit] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          dict set nets $net 1
        }
      }
    }
    set route_width [expr {[dict size $nets] / $tracks_per_um / $channel_track_share}]
    set columns [llength $unit]
    dict set channel_width $columns [expr {max([dict get $channel_width $columns], $cell_width + 2 * $halo, $route_width + 2 * $halo)}]
    puts [format "macros: channel %s of %d columns, cells need %.1f um, %d nets need %.1f um" \
      $name [llength $unit] $cell_width [dict size $nets] $route_width]
  }
}
dict for {columns width} $channel_width {
  dict set channel_width $columns [expr {ceil($width / $site_width) * $site_width}]
}

# Columns stand at the north edge, with the lowest pin of each macro on a track.
set pin_offset [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set tracks [[$block findTrackGrid $pin_layer] getGridY]
set lowest_pin [expr {round(($core_uy - $column_height) * $dbu) + $pin_offset}]
set track [lindex $tracks [lsearch -integer -bisect $tracks $lowest_pin]]
set column_y [expr {double($track - $pin_offset) / $dbu}]

# Rows along the west and east core edges, outside the macros' halos, hold the buffers of the bus
# and ring pins beside their pins. The west bank grows east from that strip, the east bank west.
set port_strip [expr {ceil(2.0 / $site_width) * $site_width + $halo}]
set channel_sides {}
proc place_column {column x orientation} {
  global column_y macro_height gap
  set y $column_y
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $macro_height + $gap}]
  }
}
foreach bank [lsort -integer [dict keys $units]] {
  set bank_units [dict get $units $bank]
  set unit_widths [lmap unit $bank_units { expr {[llength $unit] * $macro_width + [dict get $channel_width [llength $unit]]} }]
  set bank_width [tcl::mathop::+ {*}$unit_widths]
  if {$bank == 0} {
    set x [snap [expr {$core_lx + $port_strip}] $core_lx $site_width]
  } else {
    set x [snap [expr {$core_ux - $port_strip - $bank_width}] $core_lx $site_width]
    set bank_units [lreverse $bank_units]
  }
  dict set bank_span $bank [list $x [expr {$x + $bank_width}]]
  foreach unit $bank_units {
    if {[llength $unit] == 2} {
      place_column [lindex $unit 0] $x MY
      set x [expr {$x + $macro_width}]
    }
    set width [dict get $channel_width [llength $unit]]
    set x [expr {$x + $width}]
    place_column [lindex $unit end] $x R0
    set x [expr {$x + $macro_width}]
    lappend channel_sides [list [dict get $unit_channel $unit] [lindex $unit 0 0] [lindex $unit end 0] $width]
  }
}

# channels between the placed columns, inside their halos
foreach sides $channel_sides {
  lassign $sides name west east width
  if {$west eq $east} {
    set west_edge [expr {[[$east getBBox] xMin] / double($dbu) - $width}]
  } else {
    set west_edge [expr {[[$west getBBox] xMax] / double($dbu)}]
  }
  set east_edge [expr {[[$east getBBox] xMin] / double($dbu)}]
  set bottom [expr {[[$east getBBox] yMin] / double($dbu)}]
  dict set channels $name [list [expr {$west_edge + $halo}] $bottom [expr {$east_edge - $halo}] $core_uy]
}
set street [expr {[lindex [dict get $bank_span 1] 0] - [lindex [dict get $bank_span 0] 1]}]
puts [format "macros: channels %.2f um (pairs) and %.2f um (single columns), central street %.2f um, columns from y %.3f, %.3f um apart" \
  [dict get $channel_width 2] [dict get $channel_width 1] $street $column_y $gap]
if {$street < 2 * $halo} {
  error "no central street is left between the banks"
}

# keep-outs: no rows within the halo; taps from the first cell library
set tap ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$tap eq "" && [$master getType] eq "CORE_WELLTAP"} {
      set tap [$master getName]
    }
  }
}
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# One fence for each channel, a box each: the placer spreads a fence of several boxes over their
# bounding box, across the macros between them.
foreach name [dict keys $channels] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value [dict get $channels $name] { expr {round($value * $dbu)} }] lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {inst name} $member {
  if {![[$inst getMaster] isBlock]} {
    [dict get $groups $name] addInst $inst
  }
}
dict for {name group} $groups {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign [dict get $channels $name] lx ly ux uy
  puts [format "macros: fence %s holds %d cells, %.1f um2, %.0f%% of its area" \
    $name [llength [$group getInsts]] $area [expr {100 * $area / ($ux - $lx) / ($uy - $ly)}]]
}
check_macros

write_db $::env(OUTPUT)
