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
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
if {[dict size $banks] != 2 || [llength [concat {*}[dict values $banks]]] != 2 * $rmax} {
  error "expected two banks and [expr {2 * $rmax}] SRAMs"
}

# columns of two macros; pairs of columns share a channel, an odd column has its own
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
}

# channel width: room for the bank's cells, and vertical tracks for the nets on the facing SRAM pins
set tech [[ord::get_db] getTech]
set tracks_per_um 0.0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
      && [$layer getRoutingLevel] >= [$block getMinRoutingLayer] && [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
    set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
  }
}
set column_height [expr {2 * $macro_height}]
set channel_width {1 0.0 2 0.0}
foreach bank [dict keys $units] {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string first "g_bank\[$bank\]" [plain_name $inst]] < 0} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict set bank_area $bank $area
  set cell_width [expr {$area / [llength [dict get $units $bank]] / $column_height / $channel_density}]
  foreach unit [dict get $units $bank] {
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
    puts [format "macros: bank %d unit of %d columns, cells need %.1f um, %d nets need %.1f um" \
      $bank [llength $unit] $cell_width [dict size $nets] $route_width]
  }
}
dict for {columns width} $channel_width {
  dict set channel_width $columns [expr {ceil($width / $site_width) * $site_width}]
}

# west bank grows east from the core edge, east bank grows west from it
set column_y [snap [expr {$core_uy - $column_height}] $core_ly $row_height]
set channel_sides {}
proc place_column {column x orientation} {
  global column_y macro_height
  set y $column_y
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $macro_height}]
  }
}
foreach bank [lsort -integer [dict keys $units]] {
  set bank_units [dict get $units $bank]
  set unit_widths [lmap unit $bank_units { expr {[llength $unit] * $macro_width + [dict get $channel_width [llength $unit]]} }]
  set bank_width [tcl::mathop::+ {*}$unit_widths]
  if {$bank == 0} {
    set x $core_lx
  } else {
    set x [snap [expr {$core_ux - $bank_width}] $core_lx $site_width]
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
    lappend channel_sides [list $bank [lindex $unit 0 0] [lindex $unit end 0] $width]
  }
}

# channels between the placed columns, inside their halos
foreach sides $channel_sides {
  lassign $sides bank west east width
  if {$west eq $east} {
    set west_edge [expr {[[$east getBBox] xMin] / double($dbu) - $width}]
  } else {
    set west_edge [expr {[[$west getBBox] xMax] / double($dbu)}]
  }
  set east_edge [expr {[[$east getBBox] xMin] / double($dbu)}]
  set bottom [expr {[[$east getBBox] yMin] / double($dbu)}]
  dict lappend channels $bank [list [expr {$west_edge + $halo}] $bottom [expr {$east_edge - $halo}] $core_uy]
}
set street [expr {[lindex [dict get $bank_span 1] 0] - [lindex [dict get $bank_span 0] 1]}]
puts [format "macros: channels %.2f um (pairs) and %.2f um (single columns), central street %.2f um, columns from y %.2f" \
  [dict get $channel_width 2] [dict get $channel_width 1] $street $column_y]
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

# channel fences for each bank's registers
foreach bank [dict keys $channels] {
  set region [odb::dbRegion_create $block "bank$bank"]
  $region setRegionType EXCLUSIVE
  foreach box [dict get $channels $bank] {
    lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
    odb::dbBox_create $region $lx $ly $ux $uy
  }
  set group [odb::dbGroup_create $region "bank$bank"]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string first "g_bank\[$bank\]" [plain_name $inst]] >= 0} {
      $group addInst $inst
    }
  }
  puts [format "macros: bank %d fence holds %d cells, %.1f um2" $bank [llength [$group getInsts]] [dict get $bank_area $bank]]
}

write_db $::env(OUTPUT)
