# Constraints are read with their messages caught. A warning (a name that matches nothing, say)
# stops the stage, because the tools otherwise go on without that constraint. A second mode is
# read in a mode of its own, which drops the first.
proc read_constraints {mode} {
  set ::MODE $mode
  utl::teeStringBegin
  if {[info exists ::constraints_mode]} {
    suppress_message STA 3451
    read_sdc -mode $mode $::env(SDC)
  } else {
    read_sdc $::env(SDC)
  }
  set log [utl::teeStringEnd]
  set ::constraints_mode $mode
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $log]
  if {[llength $warnings]} {
    error "constraints in mode $mode: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# every endpoint timed, every port delayed, every register clocked
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "constraints in mode $::constraints_mode leave endpoints, ports or registers untimed"
  }
  puts "checks: constraints in mode $::constraints_mode are complete"
}

# macros fixed inside the core, apart from each other, on the manufacturing grid, and with their
# signal pins on the routing tracks of their layer
proc check_macros {} {
  global block
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  set tracks {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getId] < [$inst getId]} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }

    set off_track 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      if {![dict exists $tracks [$layer getName]]} {
        set track_grid [$block findTrackGrid $layer]
        set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
        dict set tracks [$layer getName] [dict create {*}[concat {*}[lmap value $coordinates { list $value 1 }]]]
      }
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {![dict exists $tracks [$layer getName] $centre]} {
        incr off_track
      }
    }
    if {$off_track} {
      lappend faults "$name has $off_track signal pins off the routing tracks"
    }
  }
  if {[llength $faults]} {
    puts [join [lmap fault $faults { string cat "checks: " $fault }] \n]
    error "[llength $faults] faults in the placement of [llength $macros] macros"
  }
  puts "checks: [llength $macros] macros fixed inside the core, apart, on the grid and on the tracks"
}

# Every supply pin is on a supply net of its kind, and each supply net's shapes reach its pins.
# After global placement the cells are off their rows, so only the grid and the macros are joined
# by shape then (-floorplanning).
proc check_supplies {args} {
  global block
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  set nets [lmap net [$block getNets] { expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]} }]
  if {[llength $nets] < 2} {
    error "[llength $nets] supply nets, expected a power and a ground net"
  }
  foreach net $nets {
    check_power_grid -net [$net getName] {*}$args
  }
  puts "checks: every supply pin connected, [llength $nets] supply nets joined"
}
