set insertion_limit 350.0
set skew_limit 80.0

# one corner a session, so that no clock arrival mixes two corners' libraries
set corner $::env(CORNER)
set library_list [dict get {SS LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib $::env($library_list) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The on-chip variation derates of the constraints are taken off, so that insertion and skew are
# the tree's own.
unset_timing_derate

# Parasitics that are named must be there: a missing file would let the check pass on estimates.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL  parasitics $::env(SPEF) not found"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "extracted, [file tail $::env(SPEF)]"
} else {
  source $::env(PLATFORM)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# clock arrival at each register clock pin from the edge that the register takes, less that
# edge's arrival at the clock pin
proc latencies {clock edge} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set registers {}
  set macros {}
  set unclocked {}
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    if {$edge eq "rise"} {
      set arrival [get_property $pin arrival_max_rise]
      set origin [get_property $port arrival_max_rise]
    } else {
      set arrival [get_property $pin arrival_max_fall]
      set origin [get_property $port arrival_max_fall]
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set entry [list [expr {$arrival - $origin}] [get_full_name $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $entry
    } else {
      lappend registers $entry
    }
  }
  list $registers $macros $unclocked
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $entries]}]
}

set failures 0
puts "[file tail $::env(CHECK_DB)] at $corner, parasitics: $parasitics"
foreach clock {clk ring_clk} {
  set registers {}
  set macros {}
  set unclocked {}
  foreach edge {rise fall} {
    lassign [latencies $clock $edge] edge_registers edge_macros edge_unclocked
    lappend registers {*}$edge_registers
    lappend macros {*}$edge_macros
    lappend unclocked {*}$edge_unclocked
  }
  if {[llength $unclocked]} {
    puts "FAIL  $clock: [llength $unclocked] register clock pins without an arrival, first [lindex $unclocked 0]"
    incr failures
  }
  if {![llength $registers]} {
    puts "FAIL  $clock: no register clock pins"
    incr failures
    continue
  }
  lassign [spread $registers] earliest latest mean
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%-8s %5d registers: latency %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $clock [llength $registers] [lindex $earliest 0] $insertion $mean $skew]
  puts "         earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if {[llength $macros]} {
    lassign [spread $macros] macro_earliest macro_latest macro_mean
    puts [format "%-8s %5d SRAM clock pins: latency %.1f to %.1f ps, mean %.1f, %+.1f ps from the registers' mean" \
      $clock [llength $macros] [lindex $macro_earliest 0] [lindex $macro_latest 0] $macro_mean \
      [expr {$macro_mean - $mean}]]
  }

  # the limits hold for the compute clock, measured from the clk pin
  if {$clock ne "clk"} continue
  if {$insertion > $insertion_limit} {
    puts [format "FAIL  clk insertion %.1f ps above %.0f ps" $insertion $insertion_limit]
    incr failures
  } else {
    puts [format "ok    clk insertion %.1f ps, limit %.0f ps" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL  clk skew %.1f ps above %.0f ps" $skew $skew_limit]
    incr failures
  } else {
    puts [format "ok    clk skew %.1f ps, limit %.0f ps" $skew $skew_limit]
  }
}

if {$failures} {
  exit 1
}
