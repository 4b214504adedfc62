set_thread_count $::env(THREADS)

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
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl
suppress_message PPL 70

# Scan flops stay free for sizing: the netlist has none until the flow swaps them in.
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE) SDF*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells added inside a channel join that channel's fence
proc adopt_fenced_cells {} {
  global block
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach boundary $boxes {
        if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
          $group addInst $inst
          break
        }
      }
    }
  }
}
