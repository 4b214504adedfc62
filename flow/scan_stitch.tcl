source [file join [file dirname [info script]] common load.tcl]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_flops {clock edge} {
  set found {}
  foreach cell [all_registers -${edge}_clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found [list {*}[location $inst] $inst]
    }
  }
  return $found
}

# A chain ends only on a flop fed by registers of its own clock. A synchronizer's first stage at
# the end would put a crossing onto the scan output.
proc fed_by_own_clock {inst clock} {
  set own [lmap cell [all_registers -clock $clock -cells] { get_full_name $cell }]
  set data [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == D"]
  foreach cell [get_fanin -to $data -startpoints_only -only_cells] {
    if {[get_full_name $cell] ni $own} {
      return 0
    }
  }
  return 1
}

proc net_of {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# drivers left without loads after a port moves to the chain's end
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          remove_dangling $input
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Each chain enters and leaves through a buffer of its own at the port, so that the port's net
# drives or loads one cell. The sizing steps keep these buffers as they are.
proc port_buffer {name input output} {
  global block
  set plain [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_$plain]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
}

proc stitch {chain flops clock} {
  global block
  set previous [odb::dbNet_create $block "port_scan_in$chain"]
  port_buffer "scan_in\[$chain\]" [port_net "scan_in\[$chain\]"] $previous
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set output [odb::dbNet_create $block "port_scan_out$chain"]
  $port connect $output
  port_buffer "scan_out\[$chain\]" $previous $output
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  puts "scan_stitch: chain $chain on $clock, [llength $flops] flops, ends on [[lindex $flops end] getName]"
}

# order of one chain: falling-edge flops going north, then rising-edge flops coming south
proc chain_order {falling rising clock} {
  set order [lmap entry [lsort -integer -index 1 $falling] { lindex $entry 2 }]
  lappend order {*}[lmap entry [lsort -integer -decreasing -index 1 $rising] { lindex $entry 2 }]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && ![fed_by_own_clock [lindex $order $last] $clock]} {
    incr last -1
  }
  if {$last < 0} {
    error "no flop on $clock may end a chain"
  }
  concat [lreplace $order $last $last] [list [lindex $order $last]]
}

set chains [llength [get_ports scan_in*]]
set compute_chains [expr {$chains - 1}]

# compute clock: strips of equal flop count from west to east
set falling [scan_flops clk fall]
set rising [scan_flops clk rise]
set all [lsort -integer -index 0 [concat $falling $rising]]
set fall_set [dict create {*}[concat {*}[lmap entry $falling { list [lindex $entry 2] 1 }]]]
set total [llength $all]
for {set chain 0} {$chain < $compute_chains} {incr chain} {
  set first [expr {$chain * $total / $compute_chains}]
  set next [expr {($chain + 1) * $total / $compute_chains}]
  set strip_falling {}
  set strip_rising {}
  foreach entry [lrange $all $first [expr {$next - 1}]] {
    if {[dict exists $fall_set [lindex $entry 2]]} {
      lappend strip_falling $entry
    } else {
      lappend strip_rising $entry
    }
  }
  stitch $chain [chain_order $strip_falling $strip_rising clk] clk
}

# ring clock: the last chain
stitch $compute_chains [chain_order [scan_flops ring_clk fall] [scan_flops ring_clk rise] ring_clk] ring_clk

# every scan flop on a chain
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}

place_port_buffers
global_connect

# the placed design in both modes of sign-off
check_supplies -floorplanning
check_constraints
read_constraints shift
check_constraints

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
