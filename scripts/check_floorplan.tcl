set utilization_target 0.54
set utilization_tolerance 0.005
set compute_chains 16
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::MODE func
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking [file tail $::env(CHECK_DB)] against the floorplan and scan targets"

# square outline, utilization at the start from the synthesized netlist
if {[$die dx] == [$die dy] && [$core dx] == [$core dy]} {
  pass [format "die %.2f um and core %.2f um square" [um [$die dx]] [um [$core dx]]]
} else {
  fail "outline not square: die [um [$die dx]] x [um [$die dy]], core [um [$core dx]] x [um [$core dy]]"
}
set synthesized 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL"} {
      set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set start [expr {$synthesized / ([um [$core dx]] * [um [$core dy]])}]
if {abs($start - $utilization_target) <= $utilization_tolerance} {
  pass [format "utilization at the start %.1f%%" [expr {100 * $start}]]
} else {
  fail [format "utilization at the start %.1f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $utilization_target}]]
}
set setting [open flow/floorplan.tcl]
if {![regexp -line {^set utilization ([0-9.]+)$} [read $setting] -> value] || $value != $utilization_target} {
  fail "flow/floorplan.tcl does not set the utilization to $utilization_target"
}
close $setting

# macros: columns of two along the north edge, pairs mirrored with their pins facing one channel
set halo_setting [open flow/macros.tcl]
regexp -line {^set halo ([0-9.]+)$} [read $halo_setting] -> halo
close $halo_setting
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rmax $::env(RMAX)
if {[llength $macros] != 2 * $rmax} {
  fail "[llength $macros] macros, expected [expr {2 * $rmax}]"
}
set columns {}
foreach inst $macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[plain_name $inst] is [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    fail "[plain_name $inst] is not fixed"
  }
}
set column_order [lsort -integer [dict keys $columns]]
if {[llength $column_order] != $rmax} {
  fail "[llength $column_order] macro columns, expected $rmax"
}
set mirrored 0
foreach x $column_order {
  set column [dict get $columns $x]
  set orients [lsort -unique [lmap inst $column { $inst getOrient }]]
  set top [tcl::mathfunc::max {*}[lmap inst $column { [$inst getBBox] yMax }]]
  if {[llength $column] != 2 || [llength $orients] != 1} {
    fail "column at x [um $x] has [llength $column] macros in orientations $orients"
  } elseif {[um [expr {[$core yMax] - $top}]] >= 0.27} {
    fail "column at x [um $x] stands [um [expr {[$core yMax] - $top}]] um below the core's north edge"
  }
  foreach inst $column {
    set pins_west 0
    set pins_east 0
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        incr pins_west
      } else {
        incr pins_east
      }
    }
    dict set pin_side $inst [expr {$pins_west > $pins_east ? "west" : "east"}]
  }
}
for {set i 0} {$i < [llength $column_order]} {incr i} {
  foreach inst [dict get $columns [lindex $column_order $i]] {
    if {[$inst getOrient] ne "MY"} continue
    incr mirrored
    set partner ""
    foreach other [dict get $columns [lindex $column_order [expr {$i + 1}]]] {
      if {[[$other getBBox] yMin] == [[$inst getBBox] yMin]} {
        set partner $other
      }
    }
    if {$partner eq "" || [$partner getOrient] ne "R0"} {
      fail "[plain_name $inst] (MY) has no R0 partner east of it"
      continue
    }
    set channel [um [expr {[[$partner getBBox] xMin] - [[$inst getBBox] xMax]}]]
    if {[dict get $pin_side $inst] ne "east" || [dict get $pin_side $partner] ne "west"} {
      fail "pins of [plain_name $inst] and [plain_name $partner] do not face their channel"
    } elseif {$channel <= 2 * $halo} {
      fail "channel between [plain_name $inst] and [plain_name $partner] is $channel um wide"
    } else {
      pass [format "[plain_name $inst] (MY) and [plain_name $partner] (R0) face a %.2f um channel" $channel]
    }
  }
}

# an odd column: pins west to a channel of its own, which no other macro's pins face
set channels [expr {$mirrored / 2}]
for {set i 0} {$i < [llength $column_order]} {incr i} {
  set column [dict get $columns [lindex $column_order $i]]
  set inst [lindex $column 0]
  if {[$inst getOrient] ne "R0"} continue
  if {$i > 0 && [[lindex [dict get $columns [lindex $column_order [expr {$i - 1}]]] 0] getOrient] eq "MY"} continue
  incr channels
  set west_edge [$core xMin]
  set faced 0
  if {$i > 0} {
    set neighbour [lindex [dict get $columns [lindex $column_order [expr {$i - 1}]]] 0]
    set west_edge [[$neighbour getBBox] xMax]
    set faced [expr {[dict get $pin_side $neighbour] eq "east"}]
  }
  set channel [um [expr {[[$inst getBBox] xMin] - $west_edge}]]
  if {[dict get $pin_side $inst] ne "west" || $faced} {
    fail "odd column of [plain_name $inst] shares its channel or does not face it"
  } elseif {$channel <= 2 * $halo} {
    fail "odd column of [plain_name $inst] has a channel of $channel um"
  } else {
    pass [format "odd column of [plain_name $inst] (R0) faces a %.2f um channel of its own" $channel]
  }
}
if {$mirrored != 2 * ($rmax / 2)} {
  fail "$mirrored mirrored macros, expected [expr {2 * ($rmax / 2)}]"
}
set west_bank [tcl::mathfunc::max {*}[lmap inst $macros { expr {[string match {*g_bank\[0\]*} [plain_name $inst]] ? [[$inst getBBox] xMax] : -1} }]]
set east_bank [tcl::mathfunc::min {*}[lmap inst $macros { expr {[string match {*g_bank\[1\]*} [plain_name $inst]] ? [[$inst getBBox] xMin] : 1e12} }]]
if {$west_bank < $east_bank} {
  pass [format "banks at the west and east sides, central street %.2f um" [um [expr {$east_bank - $west_bank}]]]
} else {
  fail "bank 0 is not west of bank 1"
}

# keep-outs: rows and cells clear of each macro's halo, bank registers in their channels
set halo_dbu [expr {round($halo * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo_dbu}]
  set ly [expr {[$box yMin] - $halo_dbu}]
  set ux [expr {[$box xMax] + $halo_dbu}]
  set uy [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $ux && [$r xMax] > $lx && [$r yMin] < $uy && [$r yMax] > $ly} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders rows inside a macro halo of $halo um"
} else {
  pass "no row within $halo um of a macro"
}
set regions [$block getRegions]
if {[llength $regions] != $channels} {
  fail "[llength $regions] channel fences, expected one for each of the $channels channels"
}
foreach region $regions {
  set group [lindex [$region getGroups] 0]
  set outside 0
  set count 0
  foreach inst [$group getInsts] {
    incr count
    set box [$inst getBBox]
    set inside 0
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  if {$outside || $count == 0} {
    fail "fence [$region getName]: $outside of $count cells outside"
  } else {
    pass "fence [$region getName]: $count cells in their channel"
  }
}

# pins: bus and ring west and east on M6 at identical offsets, the rest south on M5 or M7
proc pin_of {name} {
  global block
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set band_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set band_top [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
set paired 0
set south 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] != 1} {
    fail "$name has [llength [$bterm getBPins]] pins"
    continue
  }
  lassign [pin_of $name] layer lx ly ux uy
  if {$uy >= [$die yMax]} {
    fail "$name on the north edge"
  }
  if {[regexp {^(bus|ring)_in_} $name]} {
    set partner [string map {_in_ _out_} $name]
    lassign [pin_of $partner] partner_layer plx ply pux puy
    if {$layer ne "M6" || $partner_layer ne "M6"} {
      fail "$name on $layer and $partner on $partner_layer, expected M6"
    } elseif {$lx != [$die xMin] || $pux != [$die xMax]} {
      fail "$name not on the west edge or $partner not on the east edge"
    } elseif {$ly != $ply || $uy != $puy} {
      fail "$name at y [um $ly] and $partner at y [um $ply]"
    } elseif {$ly < $band_bottom || $uy > $band_top} {
      fail "$name at y [um $ly] outside the banks' height"
    } else {
      incr paired
    }
  } elseif {![regexp {^(bus|ring)_out_} $name]} {
    if {$ly != [$die yMin] || $layer ni {M5 M7}} {
      fail "$name on $layer at ([um $lx], [um $ly]), expected the south edge on M5 or M7"
    } else {
      incr south
    }
  }
}
pass "$paired west and east pairs at identical offsets on M6, $south pins on the south edge"
lassign [pin_of clk] layer lx
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs($lx - $middle) > 0.05 * [$die dx]} {
  fail "clk at x [um $lx], not at mid-south"
}

# routing layers: signal up to M7, supply straps on M8 and M9
set tech [[ord::get_db] getTech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top ne "M7"} {
  fail "signal routing reaches $top"
}
foreach file [glob flow/*.tcl flow/common/*.tcl] {
  set text [open $file]
  foreach {line range} [regexp -all -inline -line {set_routing_layers.*-signal\s+(\S+)} [read $text]] {
    if {![regexp {^M[1-7]-M7$} $range]} {
      fail "[file tail $file] routes signals on $range"
    }
  }
  close $text
}
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set strap_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
if {"M8" ni [dict keys $strap_layers] || "M9" ni [dict keys $strap_layers]} {
  fail "no supply mesh on M8 and M9: straps on [lsort [dict keys $strap_layers]]"
} else {
  pass "signal routing up to $top, supply straps on [lsort [dict keys $strap_layers]]"
}

# scan chains: traced from scan_in to scan_out through the flops' SI and QN
set compute [lmap cell [all_registers -clock clk -edge_triggered -cells] { get_full_name $cell }]
set ring [lmap cell [all_registers -clock ring_clk -edge_triggered -cells] { get_full_name $cell }]
set falling [lmap cell [all_registers -fall_clock clk -edge_triggered -cells] { get_full_name $cell }]
set own_clock [dict create clk $compute ring_clk $ring]

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}
}

proc next_flop {net port} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return "end"
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
      set found [next_flop [[$inst getFirstOutput] getNet] $port]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc fed_by_own_clock {inst own} {
  set data [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == D"]
  foreach cell [get_fanin -to $data -startpoints_only -only_cells] {
    if {[get_full_name $cell] ni $own} {
      return 0
    }
  }
  return 1
}

set chains [llength [get_ports scan_in*]]
if {$chains != $compute_chains + 1} {
  fail "$chains scan inputs, expected [expr {$compute_chains + 1}]"
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < $compute_chains ? "clk" : "ring_clk"}]
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set rising_seen 0
  set order_faults 0
  set clock_faults 0
  while {$net ne "NULL"} {
    set flop [next_flop $net $port]
    if {$flop eq "end" || $flop eq ""} break
    if {[dict exists $on_chain $flop]} {
      fail "chain $chain meets [plain_name $flop] a second time"
      break
    }
    dict set on_chain $flop $chain
    lappend flops $flop
    set name [get_full_name [sta::db_inst_to_sta $flop]]
    if {$name ni [dict get $own_clock $clock]} {
      incr clock_faults
    }
    if {$name in $falling} {
      if {$rising_seen} {
        incr order_faults
      }
    } else {
      set rising_seen 1
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$flop ne "end"} {
    fail "chain $chain does not reach $port"
    continue
  }
  if {$clock_faults} {
    fail "chain $chain holds $clock_faults flops not on $clock"
  }
  if {$order_faults} {
    fail "chain $chain has $order_faults falling-edge flops after rising-edge ones"
  }
  if {[llength $flops] && ![fed_by_own_clock [lindex $flops end] [dict get $own_clock $clock]]} {
    fail "chain $chain ends on [plain_name [lindex $flops end]], which takes data from another clock or a port"
  }
  lappend lengths [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
      fail "[plain_name $inst] is on no chain"
    }
  }
}
set unswapped [expr {[llength [all_registers -edge_triggered -cells]] - $scan_flops - [llength $macros]}]
if {$unswapped > 0} {
  fail "$unswapped flops without scan"
}
pass "[llength $lengths] chains of $lengths flops, $scan_flops scan flops"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
