set_thread_count $::env(THREADS)

set view $::env(VIEW)
set views $::env(VIEWS)
set design $::env(DESIGN)
file mkdir $views

# Each corner is written in a session of its own: with several corners loaded, the fast model takes
# the slow corner's clock-to-output and hides hold misses at the pair.
switch -- $view {
  abstract -
  ss { set libraries $::env(LIB_FILES) }
  tt { set libraries $::env(TYPICAL_LIB_FILES) }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown view $view" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the tree is built once the clock port drives a root buffer rather than the registers
set ::clock_tree_built [expr {[[[$block findBTerm clk] getNet] getITermCount] < 64}]

# hand-off views: abstract, pin order, netlist, parasitics and constraints
if {$view eq "abstract"} {
  # The supply pins' layer holds nothing but those pins, so its obstruction is dropped: the pair then
  # lays its own straps on the pins without covering an obstruction.
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  write_abstract_lef -bloat_occupied_layers $views/$design.full.lef
  set full [open $views/$design.full.lef]
  set abstract [open $views/$design.lef w]
  set section ""
  set skip 0
  while {[gets $full line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in $supply_layers}]
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      set skip 0
    }
    if {!$skip} {
      puts $abstract $line
    }
  }
  close $full
  close $abstract
  file delete $views/$design.full.lef

  # the netlist leaves out taps, fillers and decaps, which have no logic
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v

  set edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
          set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
          set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
        } else {
          error "pin [$bterm getName] is not on the die's edge"
        }
        lappend edges [list $edge [expr {$offset / $dbu}] [$bterm getName] $layer [string tolower [$bterm getIoType]]]
      }
    }
  }
  set pins [open $views/${design}_pins.csv w]
  puts $pins "edge,index,pin,offset_um,layer,direction"
  foreach edge {west east south north} {
    set index 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $edges $edge]] {
      lassign $pin side offset name layer direction
      puts $pins [format "%s,%d,%s,%.3f,%s,%s" $side $index $name $offset $layer $direction]
      incr index
    }
  }
  close $pins
  puts [format "pin order: %d pins on the edges" [llength $edges]]

  # every west pin of the bus and ring meets its east partner at the same offset and layer
  foreach pin [lsearch -all -inline -index 0 $edges west] {
    lassign $pin side offset name layer
    set partner [string map {_in_ _out_} $name]
    set match [lsearch -inline -index 2 -exact [lsearch -all -inline -index 0 $edges east] $partner]
    if {$match eq "" || abs([lindex $match 1] - $offset) > 0.0005 || [lindex $match 3] ne $layer} {
      error "west pin $name ($offset um, $layer) has no partner at the east edge"
    }
  }

  # The hand-off SDC is the functional mode's, with the driving cell that the pair's SDC also sets.
  set ::MODE func
  read_sdc $::env(SDC)
  source $::env(PLATFORM)/setRC.tcl
  write_sdc -no_timestamp $views/$design.sdc

  # a placed database has no wires yet, so its parasitics are estimated
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $views/$design.spef
  } else {
    puts "parasitics: the database is not routed, so they are estimated from the placement"
    estimate_parasitics -placement -spef_file $views/$design.spef
  }
  exit
}

# Timing models are written from the constraints without the driving cell, which would otherwise
# enter every arc from an input, and with scan_en free, so that the arcs of both modes are kept.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $views/model_$view.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
read_sdc $model_sdc

source $::env(PLATFORM)/setRC.tcl
read_spef $views/$design.spef

write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

# The specification (Clocking, Duty cycle) lets clk stay high or low for no less than 475 ps, since the
# SRAM inputs are launched on the falling edge. The model's own minimum pulse width of clk comes from
# the registers alone, so every entry of that arc is raised to the specified limit (the model's time
# unit is 1 ps). The run fails if the arc is not found exactly once.
set clk_min_pulse 475
set model_file $views/${design}_$view.lib
set source [open $model_file]
set model [split [read $source] "\n"]
close $source
set pin ""
set arc ""
set raised 0
set edited {}
foreach line $model {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set pin $name
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set arc ""
  }
  if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    set arc $type
    if {$pin eq "clk" && $arc eq "min_pulse_width"} {
      incr raised
    }
  }
  if {$pin eq "clk" && $arc eq "min_pulse_width" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set limits {}
    foreach number [split $numbers ","] {
      lappend limits [expr {max([string trim $number], $clk_min_pulse)}]
    }
    set line "$head[join $limits ,]$tail"
  }
  lappend edited $line
}
if {$raised != 1} {
  error "found $raised minimum pulse width arcs on clk in $model_file, expected 1"
}
if {![regexp {time_unit\s*:\s*"1ps"} [join $model "\n"]]} {
  error "the model $model_file is not in ps"
}
set target [open $model_file w]
puts -nonewline $target [join $edited "\n"]
close $target
puts "raised the minimum pulse width of clk to $clk_min_pulse ps in $model_file"
report_clock_latency -digits 1
