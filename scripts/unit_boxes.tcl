read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Only registers, clock gates and macros keep their names through synthesis. Every other cell is
# given to the unit whose registers it feeds, or failing that, to the unit that drives it.
set named {}
set unnamed {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    dict set named $inst [lindex [split [plain_name $inst] .] 0]
  } elseif {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.} [plain_name $inst] -> unit]} {
    dict set named $inst $unit
  } else {
    lappend unnamed $inst
  }
}
if {![dict size $named]} {
  error "no cell of [file tail $::env(UNIT_DB)] has a hierarchical name"
}

# clock and scan enable pins lead into the trees, not into a unit's logic
proc traced {iterm} {
  expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK clk SE}
        && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"}
}

proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![traced $iterm]} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc loads {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [traced $other]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc spread {start unit direction} {
  global named reached
  set queue [$direction $start]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $named $inst] || ([dict exists $reached $inst] && $unit in [dict get $reached $inst])} continue
    dict lappend reached $inst $unit
    lappend queue {*}[$direction $inst]
  }
}

# fan-in cones of each unit's registers and macros
set reached {}
dict for {inst unit} $named {
  spread $inst $unit drivers
}
set unit_of {}
set shared 0
foreach inst $unnamed {
  if {![dict exists $reached $inst]} continue
  set units [dict get $reached $inst]
  if {[llength $units] == 1} {
    dict set unit_of $inst [lindex $units 0]
  } else {
    dict set unit_of $inst "shared"
    incr shared
  }
}

# port buffers and other cells outside every cone go with their drivers
set reached {}
dict for {inst unit} $named {
  spread $inst $unit loads
}
foreach inst $unnamed {
  if {[dict exists $unit_of $inst]} continue
  if {[dict exists $reached $inst] && [llength [lsort -unique [dict get $reached $inst]]] == 1} {
    dict set unit_of $inst [lindex [dict get $reached $inst] 0]
  } elseif {[dict exists $reached $inst]} {
    dict set unit_of $inst "shared"
    incr shared
  } else {
    set kind "other"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          set pin [[$other getMTerm] getName]
          if {$pin in {CLK clk}} {
            set kind "clock tree"
          } elseif {$pin eq "SE" && $kind ne "clock tree"} {
            set kind "scan enable tree"
          }
        }
      }
    }
    dict set unit_of $inst $kind
  }
}
dict for {inst unit} $named {
  if {![[$inst getMaster] isBlock]} {
    dict set unit_of $inst $unit
  }
}

# The street is the gap between the banks, from the lowest macro edge to the top of the core.
set west_edges {}
set east_edges {}
foreach inst $macros {
  if {[string match {*g_bank\[0\]*} [plain_name $inst]]} {
    lappend west_edges [[$inst getBBox] xMax]
  } elseif {[string match {*g_bank\[1\]*} [plain_name $inst]]} {
    lappend east_edges [[$inst getBBox] xMin]
  }
}
if {![llength $west_edges] || ![llength $east_edges]} {
  error "[file tail $::env(UNIT_DB)] lacks the SRAMs of a bank"
}
set west_edge [tcl::mathfunc::max {*}$west_edges]
set east_edge [tcl::mathfunc::min {*}$east_edges]
set street_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]

# per unit: count, area, extent, area-weighted centre, share of area in the street
proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set members {}
dict for {inst unit} $unit_of {
  dict lappend members $unit $inst
}
set rows {}
foreach unit [lsort [dict keys $members]] {
  set xs {}
  set ys {}
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set in_street 0.0
  set count 0
  set lx Inf
  set ly Inf
  set ux -Inf
  set uy -Inf
  foreach inst [dict get $members $unit] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cell_area [expr {[um [$box dx]] * [um [$box dy]]}]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend xs $x
    lappend ys $y
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $cell_area * $x}]
    set sum_y [expr {$sum_y + $cell_area * $y}]
    if {$x * $dbu > $west_edge && $x * $dbu < $east_edge && $y * $dbu > $street_bottom} {
      set in_street [expr {$in_street + $cell_area}]
    }
    set lx [expr {min($lx, [um [$box xMin]])}]
    set ly [expr {min($ly, [um [$box yMin]])}]
    set ux [expr {max($ux, [um [$box xMax]])}]
    set uy [expr {max($uy, [um [$box yMax]])}]
    incr count
  }
  if {!$count} continue
  lappend rows [list $unit $count [format %.1f $area] \
    [format "%.1f to %.1f" $lx $ux] [format "%.1f to %.1f" $ly $uy] \
    [format "%.1f to %.1f" [percentile $xs 0.1] [percentile $xs 0.9]] \
    [format "%.1f to %.1f" [percentile $ys 0.1] [percentile $ys 0.9]] \
    [format "%.1f, %.1f" [expr {$sum_x / $area}] [expr {$sum_y / $area}]] \
    [format "%.0f%%" [expr {100 * $in_street / $area}]]]
}

# SRAMs, one row for each bank
foreach bank {0 1} {
  set bank_macros [lmap inst $macros { expr {[string match "*g_bank\\\[$bank\\\]*" [plain_name $inst]] ? $inst : [continue]} }]
  set lx [tcl::mathfunc::min {*}[lmap inst $bank_macros { [$inst getBBox] xMin }]]
  set ly [tcl::mathfunc::min {*}[lmap inst $bank_macros { [$inst getBBox] yMin }]]
  set ux [tcl::mathfunc::max {*}[lmap inst $bank_macros { [$inst getBBox] xMax }]]
  set uy [tcl::mathfunc::max {*}[lmap inst $bank_macros { [$inst getBBox] yMax }]]
  set area [tcl::mathop::+ {*}[lmap inst $bank_macros { expr {[um [[$inst getBBox] dx]] * [um [[$inst getBBox] dy]]} }]]
  set span_x [format "%.1f to %.1f" [um $lx] [um $ux]]
  set span_y [format "%.1f to %.1f" [um $ly] [um $uy]]
  lappend rows [list "SRAMs, bank $bank" [llength $bank_macros] [format %.1f $area] $span_x $span_y $span_x $span_y \
    [format "%.1f, %.1f" [um [expr {($lx + $ux) / 2}]] [um [expr {($ly + $uy) / 2}]]] "-"]
}

# reStructuredText table
set header {Unit Cells {Area (um2)} {x (um)} {y (um)} {x, middle 80% (um)} {y, middle 80% (um)} {Centre (um)} {In street}}
set widths [lmap title $header { string length $title }]
foreach row $rows {
  set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {fields} {
  global widths
  join [lmap width $widths field $fields { format "%-*s" $width $field }] "  "
}
puts [format "Units of %s, street x %.2f to %.2f um above y %.2f um; %d cells feed more than one unit (shared)\n" \
  [file tail $::env(UNIT_DB)] [um $west_edge] [um $east_edge] [um $street_bottom] $shared]
puts $rule
puts [string trimright [line $header]]
puts $rule
foreach row $rows {
  puts [string trimright [line $row]]
}
puts $rule
