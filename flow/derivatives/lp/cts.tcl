source [file join [file dirname [info script]] .. .. common load.tcl]

# clock wires are priced on M5, where the tree's upper levels run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Each SRAM's clock pin gets a buffer of its own in the channel beside it. The tree takes that buffer
# as a sink like a register, so the macros hang on the register tree and not on a tree of their own.
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      set x [expr {min(max($pin_x, [$fence xMin] + $dbu), [$fence xMax] - $dbu)}]
      set y [expr {min(max($pin_y, [$fence yMin] + $dbu), [$fence yMax] - $dbu)}]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -location [lrange $nearest 1 2] \
    -load_pins [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == clk"] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  lappend sram_clock_nets [[[$buffer findITerm Y] getNet] getName]
}

# Each clock gate stands at the centre of the registers that it clocks, so that the tree below it
# is short.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
}

adopt_fenced_cells
detailed_placement
set_cts_config -skip_nets $sram_clock_nets

# The channel fences come off while the tree is built, and go back with their members after.
# Fenced, the builder keeps its buffers in the street and clocks every channel register over a macro.
set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set members [$group getInsts]
  lappend fences [list [$region getName] $boxes [$group getName] $members]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# clk enters at mid south; SLVT buffers keep the insertion delay well inside its limit
# Leaf clusters keep to the constraints' fanout limit of 10. The leaves are the smallest buffer
# that drives ten registers, and the slew aim is eased to 60 ps at SS, since the leaves take most
# of the tree's power and sign-off allows 60 ps at TT.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_buffer BUFx4f_ASAP7_75t_SL \
  -max_skew 40 -max_slew 60 -sink_clustering_enable -sink_clustering_size 10

foreach fence $fences {
  lassign $fence name boxes group_name members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members {
    $group addInst $inst
  }
}
adopt_fenced_cells
detailed_placement
check_placement
estimate_parasitics -placement

# both modes at the slow and fast corners; port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
set macro_lib $::env(MACRO_LIB)
set slow_libs [concat [lsearch -all -inline -not -exact $::env(LIB_FILES) $macro_lib] $macro_lib]
set fast_libs [concat [lsearch -all -inline -not -exact $::env(FAST_LIB_FILES) $macro_lib] $macro_lib]
foreach lib [lrange $fast_libs 0 end-1] {
  read_liberty $lib
}
# Each mode is read before its scenes exist and then gets two of them. The tool warns of both, and
# the constraint reader would stop on either.
suppress_message STA 3373
suppress_message STA 1556
foreach mode {func shift} {
  read_constraints $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_mode func

# Setup is repaired at the slow corner, hold at both corners in both modes. Hold keeps 15 ps in hand
# beyond the uncertainty here, and 10 ps after global routing: the routed wires took up to 6 ps
# more, and the pair's flat timing reads hold a few ps worse than the macro alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
adopt_fenced_cells
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(OUTPUT)

# timing by scene
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "\n== $scene"
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3
  report_clock_latency -scenes $scene -clocks clk
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
