set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] checks.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {$::env(STAGE) eq "floorplan"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $::env(INPUT)
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Placement is timed in the functional mode. The flow's own mode leaves scan_en free at the
# functional period, a path that silicon never has: scan_en is held low in function and shifts at 100 MHz.
if {![info exists ::MODE]} {
  set ::MODE func
}
read_constraints $::MODE
source $::env(PLATFORM)/setRC.tcl
suppress_message PPL 70

# Scan flops stay free for sizing: the netlist has none until the flow swaps them in.
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE) SDF*]

# settings of the tool that runs the flow, where it has its own
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$::env(STAGE) ni {floorplan macros}} {
  check_macros
}

# Cells placed inside a channel join that channel's fence. So does a buffer or inverter whose
# loads all lie in one fence, port buffers aside: it moves to their centre, where the legalizer
# would otherwise have pushed it out of the channel and left a long wire back in.
proc adopt_fenced_cells {} {
  global block
  set fences {}
  foreach region [$block getRegions] {
    dict set fences [lindex [$region getGroups] 0] [$region getBoundaries]
  }
  # A repeater that drives other repeaters joins once they have, so the passes go on until none joins.
  set joined 1
  while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set home ""
      dict for {group boundaries} $fences {
        foreach boundary $boundaries {
          if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
            set home $group
          }
        }
      }
      if {$home ne ""} {
        $home addInst $inst
        incr joined
        continue
      }

      set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
      if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
      set net [[lindex $outputs 0] getNet]
      if {[llength [$net getBTerms]] || [llength [[[lindex $inputs 0] getNet] getBTerms]]} continue
      set groups {}
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        dict set groups [[$iterm getInst] getGroup] 1
        set pin [$iterm getBBox]
        incr sum_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr sum_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr loads
      }
      set group [lindex [dict keys $groups] 0]
      if {$loads == 0 || [dict size $groups] != 1 || $group eq "NULL"} continue
      set boundary [lindex [dict get $fences $group] 0]
      set x [expr {min(max($sum_x / $loads, [$boundary xMin]), [$boundary xMax] - [$box dx])}]
      set y [expr {min(max($sum_y / $loads, [$boundary yMin]), [$boundary yMax] - [$box dy])}]
      $inst setLocation $x $y
      $group addInst $inst
      incr joined
    }
  }
}

# A port's buffer stands on the free sites nearest its pin and is held there (FIRM) while the
# placer runs, so that the pin's own net stays short whatever the path behind it.
proc place_port_buffers {} {
  global block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
  }
  set used {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set placed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] eq "FIRM"} continue
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    set best {}
    foreach y [lsort -integer -command [list apply {{py a b} { expr {abs($a - $py) - abs($b - $py)} }} $py] $row_ys] {
      if {$best ne "" && abs($y - $py) > [lindex $best 0]} break
      foreach segment [dict get $rows $y] {
        lassign $segment lx ux orient site height
        set spans [lsort -integer -index 0 [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]]
        set start $lx
        foreach span [concat $spans [list [list $ux $ux]]] {
          lassign $span from to
          set end [expr {min($from, $ux)}]
          if {$end - $start >= $width} {
            set x [expr {min(max($px - $width / 2, $start), $end - $width)}]
            set x [expr {$lx + (($x - $lx) / $site) * $site}]
            if {$x < $start} {
              incr x $site
            }
            set cost [expr {abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
            if {$x + $width <= $end && ($best eq "" || $cost < [lindex $best 0])} {
              set best [list $cost $x $y $orient]
            }
          }
          set start [expr {max($start, $to)}]
        }
      }
    }
    if {$best eq ""} {
      error "no free site for the buffer of port [$bterm getName]"
    }
    lassign $best cost x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict lappend used $y [list $x [expr {$x + $width}]]
    incr placed
  }
  puts "port buffers: $placed placed beside their pins"
}

# the port buffers are freed for the legalizer and for sizing
proc release_port_buffers {} {
  global block
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[$buffer getPlacementStatus] eq "FIRM" && ![[$buffer getMaster] isBlock]} {
      $buffer setPlacementStatus PLACED
    }
  }
}

# Nets held by case analysis carry no transition, so no repair sees their slew. The limits are
# repaired with scan_en's case analysis lifted for the time, which puts its buffer tree in reach.
proc repair_design_free_scan_enable {args} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis [expr {$::MODE eq "shift" ? 1 : 0}] $port
}
