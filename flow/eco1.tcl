set ::clock_tree_built 1
source [file join [file dirname [info script]] common load.tcl]

# both modes at the slow and fast corners, as in the route stage
set macro_lib $::env(MACRO_LIB)
set slow_libs [concat [lsearch -all -inline -not -exact $::env(LIB_FILES) $macro_lib] $macro_lib]
set fast_libs [concat [lsearch -all -inline -not -exact $::env(FAST_LIB_FILES) $macro_lib] $macro_lib]
foreach lib [lrange $fast_libs 0 end-1] {
  read_liberty $lib
}
suppress_message STA 3373
suppress_message STA 1556
foreach mode {func shift} {
  read_constraints $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_mode func
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $::env(PLATFORM)/rcx_patterns.rules
set timed_scenes {func_slow func_fast shift_slow shift_fast}
set reports $::env(REPORTS)

proc worst_slacks {} {
  set slacks {}
  foreach scene $::timed_scenes {
    foreach side {max min} {
      dict set slacks $scene $side [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    }
  }
  return $slacks
}

proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return $pins
}

# the released database: its timing, cells and connections
extract_parasitics -for_timing -ext_model_file $rules
set released [worst_slacks]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [net_pins]

# Fill is lifted for the edit and put back afterwards wherever no new cell stands, under its own
# name and in its own place, so that only the fill under new cells is removed.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco1: [llength $fill] fill and decap cells lifted"

global_route -start_incremental

# queries
proc register {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "${prefix}\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers named ${prefix}"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

# new cells and nets
set new_cells {}
set net_count 0
proc new_net {} {
  global block net_count
  return [odb::dbNet_create $block eco1_net_[incr net_count]]
}

proc new_cell {master_name name args} {
  global block new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

set gate_count 0
proc gate {master_name args} {
  global gate_count
  set out [new_net]
  new_cell ${master_name}_ASAP7_75t_L eco1_gate_[incr gate_count] {*}$args Y $out
  return $out
}

# The new register's next state is its bypass twin's, whose enable and reset the patch gives it too.
# The gates of the twin's next state that see its own bit or its source bit are copied with the
# above_only bits in their place. The others (enables, resets) are shared.
proc copy_cone {net map_name memo_name depth} {
  upvar 1 $map_name map $memo_name memo
  set name [$net getName]
  if {[dict exists $map $name]} {
    return [dict get $map $name]
  }
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  set drive [driver $net]
  if {$drive eq "" || [sequential [$drive getInst]] || [$net getSigType] eq "CLOCK" || $depth > 8} {
    dict set memo $name $net
    return $net
  }
  set inst [$drive getInst]
  set inputs {}
  set changed 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set mapped [copy_cone [$iterm getNet] map memo [expr {$depth + 1}]]
    lappend inputs [[$iterm getMTerm] getName] $mapped
    if {$mapped ne [$iterm getNet]} {
      set changed 1
    }
  }
  if {!$changed} {
    dict set memo $name $net
    return $net
  }
  global gate_count
  set copy [new_cell [[$inst getMaster] getName] eco1_gate_[incr gate_count] {*}$inputs]
  $copy setLocation {*}[$inst getLocation]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out [new_net]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $out
      dict set memo [[$iterm getNet] getName] $out
    }
  }
  return [dict get $memo $name]
}

# the net that a port's input buffer drives
proc port_buffer_net {port} {
  global block
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "eco1: port $port drives [llength $loads] pins"
  }
  set buffer [[lindex $loads 0] getInst]
  return [pin_net $buffer Y]
}

# the six registers, each after its bypass twin, with the twin's source bit and the new one's
set chain {
  u_ring.staged       port:ring_in_data\[0\]   port:ring_in_data\[1\]
  u_cfg_cdc.committed u_ring.staged_bypass     u_ring.staged_above_only
  u_cfg_cdc.xfer      u_cfg_cdc.committed_bypass u_cfg_cdc.committed_above_only
  u_cfg_cdc.copy      u_cfg_cdc.xfer_bypass    u_cfg_cdc.xfer_above_only
  u_cfg_cdc.cfg       u_cfg_cdc.copy_bypass    u_cfg_cdc.copy_above_only
  u_input.active      u_cfg_cdc.cfg_bypass     u_cfg_cdc.cfg_above_only
}
set new_qn {}
set twins {}
foreach {base twin_source new_source} $chain {
  set twin [register ${base}_bypass]
  set suffix [string range [$twin getName] [string length ${base}_bypass] end]
  set name ${base}_above_only$suffix
  set qn [new_net]
  set flop [new_cell [[$twin getMaster] getName] $name QN $qn]
  $flop setLocation {*}[$twin getLocation]
  dict set new_qn ${base}_above_only $qn
  lappend twins $twin $flop

  # next state
  if {[string match port:* $twin_source]} {
    set from [port_buffer_net [string range $twin_source 5 end]]
    set to [port_buffer_net [string range $new_source 5 end]]
  } else {
    set from [pin_net [register $twin_source] QN]
    set to [dict get $new_qn $new_source]
  }
  set map [dict create [[pin_net $twin QN] getName] $qn [$from getName] $to]
  set memo {}
  set next [copy_cone [pin_net $twin D] map memo 0]
  if {$next eq [pin_net $twin D]} {
    error "eco1: the next state of [$twin getName] sees neither its own nor its source bit"
  }
  [$flop findITerm D] connect $next
  puts "eco1: $name after [$twin getName]"
}

# CONTROL bit 1 and REVISION on the read path: a read of address 3 or 6 in the data byte of a
# packet for this node ORs the bit into the next ring byte, where the released read mux gives 0
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [pin_net [register u_ring.packet_address\\\[$bit\\\]] QN]
}
set position_n0 [pin_net [register u_ring.position\\\[0\\\]] QN]
set position_n1 [pin_net [register u_ring.position\\\[1\\\]] QN]
set here_n [pin_net [register u_ring.packet_here] QN]
set write_n [pin_net [register u_ring.packet_write] QN]

set high_zero [gate AND5x1 A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4) E $address_n(3)]
set address_3 [gate AND3x1 A $high_zero B $address_n(2) C [gate NOR2x1 A $address_n(1) B $address_n(0)]]
set address_6 [gate AND3x1 A $high_zero B $address_n(0) C [gate NOR2x1 A $address_n(2) B $address_n(1)]]
set read_byte [gate AND3x1 A $position_n0 B $write_n C [gate NOR2x1 A $position_n1 B $here_n]]
set above_only [gate INVx1 A [dict get $new_qn u_ring.staged_above_only]]

set out1 [register u_ring.ring_out_data\\\[1\\\]]
set out1_next [pin_net $out1 D]
[$out1 findITerm D] disconnect
[$out1 findITerm D] connect [gate AO31x2 A1 $read_byte A2 $address_3 A3 $above_only B $out1_next]

set out0 [register u_ring.ring_out_data\\\[0\\\]]
set out0_next [pin_net $out0 D]
[$out0 findITerm D] disconnect
[$out0 findITerm D] connect [gate AO21x1 A1 $read_byte A2 $address_6 B $out0_next]

# Zero force: depth >= focus from a carry chain of depth + ~focus + 1 over the registers' QN
# outputs, then one gate that folds above_only into the bypass term of every distance bit.
set carry ""
for {set bit 0} {$bit < 8} {incr bit} {
  set depth_n [pin_net [register u_input.skid_depth\\\[$bit\\\]] QN]
  set focus_n [pin_net [register u_input.active_focus\\\[$bit\\\]] QN]
  set depth [gate INVx1 A $depth_n]
  if {$carry eq ""} {
    set carry [gate OR2x2 A $depth B $focus_n]
  } else {
    set carry [gate MAJx2 A $depth B $focus_n C $carry]
  }
}
set bypass [register u_input.active_bypass]
set bypass_n [pin_net $bypass QN]
set keep_n [gate OA21x2 A1 [dict get $new_qn u_input.active_above_only] A2 $carry B $bypass_n]

# The bypass bit's loads outside its own next state and the scan chain all lie in the distance
# logic, and each takes the folded term in its place.
set own {}
set pending [list [pin_net $bypass D]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drive [driver $net]
  if {$drive eq "" || [sequential [$drive getInst]] || [dict exists $own [[$drive getInst] getName]]} continue
  dict set own [[$drive getInst] getName] 1
  foreach iterm [[$drive getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set moved 0
foreach iterm [$bypass_n getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isOutputSignal] || $pin eq "SI" || [dict exists $own [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  if {[sequential $inst]} {
    error "eco1: the bypass bit reaches [$inst getName]/$pin directly"
  }
  $iterm disconnect
  $iterm connect $keep_n
  incr moved
}
puts "eco1: $moved distance gates take the folded bypass term"
if {$moved == 0} {
  error "eco1: no distance gate found on the bypass bit"
}

# a tree's source: up through buffers and inverters to a port or another cell, with the inversions
# and, for a clock, the number of stages
proc tree_source {net} {
  set inversions 0
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  for {set step 0} {$step < 40} {incr step} {
    set drive [driver $net]
    if {$drive eq ""} {
      return [list [$net getName] $inversions [expr {$clock ? $step : 0}]]
    }
    set master [[$drive getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return [list [$net getName] $inversions [expr {$clock ? $step : 0}]]
    }
    if {[string match INV* [$master getName]] || [string match CKINV* [$master getName]]} {
      incr inversions
    }
    set net [pin_net [$drive getInst] A]
  }
  error "eco1: no source found above [$net getName]"
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
}

proc distance {inst net} {
  lassign [$inst getLocation] x y
  set drive [driver $net]
  if {$drive eq ""} {
    return 1e12
  }
  lassign [[$drive getInst] getLocation] dx dy
  return [expr {abs($x - $dx) + abs($y - $dy)}]
}

# The fanout limit of 10 holds for clock and scan enable nets too, so a new sink takes the nearest
# net of its twin's tree, in its polarity, that has room.
proc attach {flop twin pin} {
  global block
  if {![info exists ::tree_nets]} {
    set ::tree_nets {}
    foreach inst [$block getInsts] {
      foreach name {CLK SE} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set ::tree_nets $name [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  set own [pin_net $twin $pin]
  set source [tree_source $own]
  set best ""
  dict for {name net} [dict get $::tree_nets $pin] {
    if {[load_count $net] >= 10} continue
    set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
    if {[llength [lsearch -all -inline -not -exact $pins $pin]]} continue
    if {[tree_source $net] ne $source} continue
    set cost [distance $twin $net]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$pin eq "CLK" && ($best eq "" || [lindex $best 0] > 15 * $::dbu)} {
    set net [new_leaf $twin]
    [$flop findITerm $pin] connect $net
    dict set ::tree_nets CLK [$net getName] $net
    puts "eco1: [$flop getName]/CLK on a new leaf [$net getName] beside its twin's"
    return
  }
  if {$best eq ""} {
    error "eco1: no net of [lindex $source 0] with room for [$flop getName]/$pin"
  }
  lassign $best cost net
  [$flop findITerm $pin] connect $net
  puts [format "eco1: %s/%s on %s (%d loads, driver %.1f um away)" [$flop getName] $pin [$net getName] [load_count $net] [expr {$cost / double($::dbu)}]]
}

# Where no leaf of the twin's tree with room stands near, a copy of the twin's leaf buffer drives the
# new sink alone, from the twin's branch if it has room, else from the nearest branch of the same
# source, polarity and depth that has. Where every such branch is full, the copy hangs one level
# higher under a copy of the branch buffer as well, so the new sink still sees as many stages as
# its twin.
proc new_leaf {twin} {
  global block gate_count
  set path {}
  set net [pin_net $twin CLK]
  for {set level 0} {$level < 4} {incr level} {
    set drive [driver $net]
    if {$drive eq "" || ![string match BUF* [[[$drive getInst] getMaster] getName]]} break
    lappend path [$drive getInst]
    set net [pin_net [$drive getInst] A]
  }
  for {set level 0} {$level < [llength $path]} {incr level} {
    set buffer [lindex $path $level]
    set branch [pin_net $buffer A]
    if {[load_count $branch] >= 10} {
      set source [tree_source $branch]
      set best ""
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [load_count $net] >= 10 || [tree_source $net] ne $source} continue
        set masters [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]} }]
        if {[llength [lsearch -all -inline -not -glob $masters BUF*]]} continue
        set cost [distance $twin $net]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net]
        }
      }
      if {$best eq ""} continue
      set branch [lindex $best 1]
    }
    puts "eco1: new leaf on [$branch getName], [expr {$level + 1}] stages below it"
    for {set stage $level} {$stage >= 0} {incr stage -1} {
      set net [new_net]
      $net setSigType CLOCK
      set copy [new_cell [[[lindex $path $stage] getMaster] getName] eco1_leaf_[incr gate_count] A $branch Y $net]
      $copy setLocation {*}[$twin getLocation]
      set branch $net
    }
    return $net
  }
  error "eco1: no branch with room above [$twin getName] within [llength $path] levels"
}

# each new flop follows its twin in the twin's chain, which keeps the chain's edge order and ends
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {$depth < 4 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [pin_net $inst Y]
      if {[llength [$out getBTerms]] || [scan_successor $out [expr {$depth + 1}]] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

foreach {twin flop} $twins {
  attach $flop $twin CLK
  attach $flop $twin SE
  set twin_qn [pin_net $twin QN]
  set next [scan_successor $twin_qn 0]
  if {$next eq ""} {
    error "eco1: no scan successor after [$twin getName]"
  }
  $next disconnect
  $next connect [pin_net $flop QN]
  [$flop findITerm SI] connect $twin_qn
  puts "eco1: [$flop getName] stitched between [$twin getName] and [[$next getInst] getName]/[[$next getMTerm] getName]"
}
global_connect

# new cells start beside what they connect to
foreach inst $new_cells {
  if {[lsearch -exact [lmap {twin flop} $twins { set flop }] $inst] >= 0 || [string match eco1_leaf_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
      lassign [[$other getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  $inst setPlacementStatus PLACED
}
puts "eco1: [llength $new_cells] cells added by the edit"

# Only new cells move: the start cells are locked while the legalizer runs.
proc legalize {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}
legalize

# Start nets that the edit did not reach stay as they are: the repairs may buffer only new nets and
# those whose pins changed.
proc touched_nets {} {
  global block start_pins start_cells
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
        && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc reroute {} {
  global block
  set touched [touched_nets]
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}}]
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/eco1_congestion.rpt
  puts "eco1: [dict size $touched] nets to route"
  return $touched
}

# no scene may end below the released database's worst slack, or below the route stage's margin
# of 5 ps setup and 10 ps hold where the release had more
proc judge {slacks} {
  global released timed_scenes
  set faults {}
  puts [format "eco1: %-10s %9s %9s %9s %9s" scene setup released hold released]
  foreach scene $timed_scenes {
    set setup [dict get $slacks $scene max]
    set hold [dict get $slacks $scene min]
    set setup_before [dict get $released $scene max]
    set hold_before [dict get $released $scene min]
    puts [format "eco1: %-10s %9.2f %9.2f %9.2f %9.2f" $scene $setup $setup_before $hold $hold_before]
    if {$setup < min($setup_before, 5.0)} {
      lappend faults [format "%s setup %.2f ps" $scene $setup]
    }
    if {$hold < min($hold_before, 10.0)} {
      lappend faults [format "%s hold %.2f ps" $scene $hold]
    }
  }
  return $faults
}

# route the edit on the global routes, repair there, then route in detail
set touched [reroute]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_free_scan_enable -slew_margin 30
repair_timing -setup -setup_margin 5 -sequence buffer
repair_timing -hold -hold_margin 10
legalize
set touched [reroute]
report_worst_slack -max
report_worst_slack -min
detailed_route -output_drc $reports/eco1_drc.rpt
check_antennas -report_file $reports/eco1_antennas.rpt

# On the extracted wires the repair runs again, up to twice, until every scene holds.
extract_parasitics -for_timing -ext_model_file $rules
set faults [judge [worst_slacks]]
for {set round 1} {$round <= 2 && [llength $faults]} {incr round} {
  puts "eco1: round $round on extracted wires: [join $faults {; }]"
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence buffer
  repair_timing -hold -hold_margin 10
  legalize
  reroute
  detailed_route -output_drc $reports/eco1_drc.rpt
  extract_parasitics -for_timing -ext_model_file $rules
  set faults [judge [worst_slacks]]
}
foreach scene $timed_scenes {
  puts "\n== $scene"
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3
}

# fill back: every lifted cell where no new cell stands, then the gaps around the new cells
set rows {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept 0
set dropped {}
foreach entry $fill {
  lassign $entry name master x y orient
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/eco1_fill_drc.rpt
puts "eco1: $kept fill cells kept, [llength $dropped] removed under new cells"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# what the ECO added, for the picture and the run record
set added [open $reports/eco1_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $added "$name [[$inst getMaster] getName]"
  }
}
close $added
set removed [open $reports/eco1_fill_removed.txt w]
puts $removed [join $dropped \n]
close $removed

write_db $::env(OUTPUT)

if {[llength $faults]} {
  error "eco1: [join $faults {; }]"
}
if {[file size $reports/eco1_drc.rpt] > 0 || [file size $reports/eco1_fill_drc.rpt] > 0} {
  error "eco1: router violations left, see $reports"
}
