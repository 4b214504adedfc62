set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. common load.tcl]

# both modes at the slow and fast corners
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

proc worst_slacks {} {
  set slacks {}
  foreach scene $::timed_scenes {
    foreach side {max min} {
      dict set slacks $scene $side [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    }
    puts [format "recover: %-10s setup %8.2f hold %8.2f" $scene [dict get $slacks $scene max] [dict get $slacks $scene min]]
  }
  return $slacks
}

proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# routed state
extract_parasitics -for_timing -ext_model_file $rules
set slacks_before [worst_slacks]
set places [cell_places]

# Cells on paths with slack are made smaller, keeping 50 ps of setup at SS for the wires that move.
# Threshold voltages stay as they are. Hold is then repaired at both corners.
set setup_keep 50.0
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $setup_keep -skip_vt_swap
repair_timing -hold -hold_margin 10

# Only resized and new cells move: the others are locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_fenced_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets of resized, new or moved cells are routed again
set touched {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  incr resized
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "recover: $resized cells resized, added or moved, [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/recover_congestion.rpt
set drc_report $::env(REPORTS)/recover_drc.rpt
detailed_route -output_drc $drc_report
check_antennas -report_file $::env(REPORTS)/recover_antennas.rpt

write_db $::env(OUTPUT)

# timing on the new wires
extract_parasitics -for_timing -ext_model_file $rules
foreach scene $timed_scenes {
  puts "\n== $scene"
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3
}
set slacks_after [worst_slacks]

# The stage stops on router violations, on setup under 40 ps at SS, and on hold that loses over
# 2 ps in any scene.
set faults {}
if {[file size $drc_report] > 0} {
  lappend faults "router violations left, see $drc_report"
}
foreach scene {func_slow shift_slow} {
  set setup [dict get $slacks_after $scene max]
  if {$setup < $setup_keep - 10.0} {
    lappend faults [format "%s setup slack %.2f ps" $scene $setup]
  }
}
foreach scene $timed_scenes {
  set before [dict get $slacks_before $scene min]
  set after [dict get $slacks_after $scene min]
  if {$after < $before - 2.0 && $after < 10.0} {
    lappend faults [format "%s hold slack %.2f ps, %.2f before" $scene $after $before]
  }
}
if {[llength $faults]} {
  error "recover: [join $faults {; }]"
}
