set ::clock_tree_built 1
source [file join [file dirname [info script]] common load.tcl]

# both modes at the slow and fast corners
set macro_lib $::env(MACRO_LIB)
set slow_libs [concat [lsearch -all -inline -not -exact $::env(LIB_FILES) $macro_lib] $macro_lib]
set fast_libs [concat [lsearch -all -inline -not -exact $::env(FAST_LIB_FILES) $macro_lib] $macro_lib]
foreach lib [lrange $fast_libs 0 end-1] {
  read_liberty $lib
}
# Each mode is read before its scenes exist and then gets them. The tool warns of both, and the
# constraint reader would stop on either.
suppress_message STA 3373
suppress_message STA 1556
foreach mode {func shift} {
  read_constraints $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}

# Func and shift hold scan_en constant, and the timer then gives its buffer tree no slew, while
# the slew limits hold there all the same. The flow mode, with scan_en free, shows them.
read_constraints flow
define_scene flow_slow -mode flow -liberty $slow_libs
set_mode func

# The platform gives the supply layers no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $::env(PLATFORM)/rcx_patterns.rules

set timed_scenes {func_slow func_fast shift_slow shift_fast}

proc report_limits {} {
  foreach scene {func_slow shift_slow flow_slow} {
    puts "\n== $scene"
    report_check_types -scenes $scene -max_slew -max_capacitance -max_count 3
    report_check_types -scenes $scene -max_slew -max_capacitance -violators
  }
}

proc worst_slacks {} {
  set slacks {}
  foreach scene $::timed_scenes {
    foreach side {max min} {
      dict set slacks $scene $side [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
    }
    puts [format "eco: %-10s setup %8.2f hold %8.2f" $scene [dict get $slacks $scene max] [dict get $slacks $scene min]]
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

proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return $pins
}

# limits and timing on the routed wires
extract_parasitics -for_timing -ext_model_file $rules
report_limits
set slacks_before [worst_slacks]
set places [cell_places]
set pins [net_pins]

# The router's extraction reads slews up to 1 ps above sign-off's; 5% keeps 16 ps in hand.
global_route -start_incremental
repair_design -slew_margin 5

# Only new and resized cells move: the others are locked while the legalizer runs.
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

# touched nets: those of new, resized or moved cells, and those whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
  puts "eco: [expr {[dict exists $places $name] ? [dict get $places $name] : {new}}] -> $name $place"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pin_list} [net_pins] {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $pin_list} {
    dict set touched $name [$block findNet $name]
  }
}
puts "eco: [dict size $touched] nets rerouted: [dict keys $touched]"

# reroute
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt
set drc_report $::env(REPORTS)/eco_drc.rpt
detailed_route -output_drc $drc_report
check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt

# the router's patches go with the database; extraction would drop them
write_db $::env(OUTPUT)

# limits and timing again, against the routed state before the repair
extract_parasitics -for_timing -ext_model_file $rules
report_limits
foreach scene $timed_scenes {
  puts "\n== $scene"
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3
}
set slacks_after [worst_slacks]

# The repair may cost no timing: a scene that loses over 2 ps of setup or hold stops the stage.
set faults {}
if {[file size $drc_report] > 0} {
  lappend faults "router violations left, see $drc_report"
}
foreach scene $timed_scenes {
  foreach side {max min} {
    set before [dict get $slacks_before $scene $side]
    set after [dict get $slacks_after $scene $side]
    if {$after < $before - 2.0} {
      lappend faults [format "%s %s slack %.2f ps, %.2f before" $scene [dict get {max setup min hold} $side] $after $before]
    }
  }
}
if {[llength $faults]} {
  error "eco: [join $faults {; }]"
}
