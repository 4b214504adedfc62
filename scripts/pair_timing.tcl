set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set view $::env(TIMING_VIEW)
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "unknown timing mode $mode"
}
set reports $::env(PAIR_TIMING)
file mkdir $reports

# The flat view reads each copy's own netlist with the kit's SRAM; the model view reads the copies'
# Liberty model of this corner in its place.
set kit [dict get {ss LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($kit) {
  if {$view eq "model" && $library eq $::env(MACRO_LIB)} continue
  read_liberty $library
}
if {$view eq "model"} {
  read_liberty $::env(VIEWS)/milkweed_dof_$corner.lib
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(PAIR_NETLIST)
link_design milkweed_dof_pair

# Port budgets count from the mean arrival at the registers, and the model view has none. For the
# comparison, both views then take the port delays from the clock's edge, and propagate the clocks
# after reading the constraints; the flat view also runs with the budgets as written.
set reference $::env(PORT_REFERENCE)
set ::clock_tree_built [expr {$reference eq "mean"}]
set ::MODE $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PAIR_SPEF)
set copies [get_cells -filter "ref_name == milkweed_dof" *]
if {$view eq "flat"} {
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(BLOCK_SPEF)
  }
}

set name pair_timing_${mode}_${view}_${reference}_$corner
set table [open $reports/$name.tsv w]
puts $table "item\tlate_ps\tearly_ps"
proc record {item object} {
  global table
  puts $table [format "%s\t%.2f\t%.2f" $item [get_property $object slack_max] [get_property $object slack_min]]
}

# ports of the pair, clocks aside
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  record "port [get_full_name $port]" $port
}

# nets from one copy to the other, taken at the receiving copy's pin
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [get_cells -of_objects $drivers] in $copies} {
      record "link [get_full_name $pin]" $pin
    }
  }
}

# Register-to-register paths inside each copy, flat view only. Every data pin of a register or SRAM
# must be a timed endpoint or held constant, and an endpoint that is untimed on one side must owe it
# to an exception that the constraints state.
if {$view eq "flat"} {
  set inside [open $reports/pair_internal_${mode}_${reference}_$corner.tsv w]
  puts $inside "copy\titem\tvalue\tdetail"

  # the pins that the port budgets count from (compute and ring in the constraints), with their
  # clock arrival
  foreach {clock variable} {clk compute ring_clk ring} {
    set options [dict create]
    if {[info exists ::$variable]} {
      set options [dict create {*}[set ::$variable]]
    }
    if {[dict exists $options -reference_pin]} {
      set pin [dict get $options -reference_pin]
      with_output_to_variable text { report_arrival $pin }
      set arrival unknown
      regexp {\(\S+ \^\) r (\S+)} $text -> arrival
      puts $inside "pair\treference_$clock\t[get_full_name $pin]\trise arrival $arrival ps"
    } else {
      puts $inside "pair\treference_$clock\tclock edge\t"
    }
  }
  set endpoints {}
  foreach pin [sta::endpoints] {
    dict set endpoints [get_full_name $pin] $pin
  }
  set register_clock_pins [all_registers -clock_pins]
  set register_data_pins [all_registers -data_pins]

  foreach copy $copies {
    set prefix [get_full_name $copy]/
    set clock_pins [lmap pin $register_clock_pins {
      expr {[string match $prefix* [get_full_name $pin]] ? $pin : [continue]}
    }]
    set data_pins [dict create]
    foreach pin $register_data_pins {
      set pin_name [get_full_name $pin]
      if {[string match $prefix* $pin_name]} {
        dict set data_pins $pin_name $pin
      }
    }
    set counts [dict create endpoints 0 constant 0 other_endpoints 0 unloaded_outputs 0 \
      setup_untimed 0 hold_untimed 0 unexplained 0]
    set checks {}

    # data pins: timed or constant
    dict for {pin_name pin} $data_pins {
      if {[dict exists $endpoints $pin_name]} continue
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        dict incr counts constant
      } else {
        dict incr counts unexplained
        puts $inside "[get_full_name $copy]\tunexplained_pin\t$pin_name\tneither an endpoint nor constant"
      }
    }

    # endpoints of the copy, each timed for setup and hold unless an exception says otherwise
    dict for {pin_name pin} $endpoints {
      if {![string match $prefix* $pin_name]} continue
      if {[get_property $pin direction] ne "input"} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          dict incr counts unexplained
          puts $inside "[get_full_name $copy]\tunexplained_pin\t$pin_name\tdriven output taken as an endpoint"
        } else {
          dict incr counts unloaded_outputs
        }
        continue
      }
      dict incr counts endpoints
      lappend checks $pin
      if {![dict exists $data_pins $pin_name]} {
        dict incr counts other_endpoints
      }
      set late [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      if {abs($late) > 1e6} {
        dict incr counts setup_untimed
        set path [find_timing_paths -path_delay min -to $pin]
        set start [expr {[llength $path] ? [get_full_name [get_property $path startpoint]] : ""}]
        if {$mode eq "func" && [string match {p[01]_scan_in\[*\]} $start]} {
          set reason "setup cut from the scan input port $start"
        } else {
          set reason ""
        }
        puts $inside [format "%s\tsetup_untimed_pin\t%s\t%s" [get_full_name $copy] $pin_name \
          [expr {$reason eq "" ? "no reset, scan input or crossing exception explains it" : $reason}]]
        if {$reason eq ""} { dict incr counts unexplained }
      }
      if {abs($early) > 1e6} {
        dict incr counts hold_untimed
        set path [find_timing_paths -path_delay max -to $pin]
        set start ""
        if {[llength $path]} {
          set start [get_full_name [get_property $path startpoint]]
          set start_clock [get_name [get_property $path startpoint_clock]]
          set end_clock [get_name [get_property $path endpoint_clock]]
        }
        if {$start eq ""} {
          set reason ""
        } elseif {[regexp {^(p[01]_|ring_)rst_n$} $start]} {
          set reason "hold cut from the reset port $start"
        } elseif {$start_clock ne $end_clock} {
          set reason "hold cut from $start_clock to $end_clock"
        } else {
          set reason ""
        }
        puts $inside [format "%s\thold_untimed_pin\t%s\t%s" [get_full_name $copy] $pin_name \
          [expr {$reason eq "" ? "no reset, scan input or crossing exception explains it" : $reason}]]
        if {$reason eq ""} { dict incr counts unexplained }
      }
    }

    dict for {item value} $counts {
      puts $inside "[get_full_name $copy]\t$item\t$value\t"
    }
    foreach {delay item} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -from $clock_pins -to $checks] 0]
      puts $inside [format "%s\t%s_ps\t%.2f\t%s to %s" [get_full_name $copy] $item \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }

  # the whole pair, its ports and the links between the copies included
  foreach {delay item} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts $inside [format "pair\t%s_ps\t%.2f\t%s to %s" $item [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $inside
}

# the pair's own figures in this view, derates included
set internal [expr {$view eq "model" ? "-include_internal_latency" : ""}]
set summary [open $reports/$name.rpt w]
with_output_to_variable text {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_checks -path_delay max -group_path_count 3 -fields {slew cap}
  report_checks -path_delay min -group_path_count 3 -fields {slew cap}
  report_clock_latency {*}$internal
}
puts $summary $text
close $summary
puts [format "pair timing, mode %s, %s view, port delays from the %s, at %s: setup %.1f ps, hold %.1f ps" \
  $mode $view [dict get {mean "mean register arrival" edge "clock edge"} $reference] $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Clock latency from the pair's clock port to the copies' registers: in the model view the split
# plus the clock tree delay that the model gives, in the flat view the registers' own arrivals.
# It is compared without derates, which the models' clock tree delays do not carry.
unset_timing_derate
foreach clock [all_clocks] {
  with_output_to_variable text { report_clock_latency -clocks $clock {*}$internal -digits 2 }
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge.*?-+\\n\\s*(\\S+)\\s+(\\S+)\\s+latency" $text -> early late]} {
      error "no $edge latency of [get_name $clock] in the report"
    }
    puts $table [format "latency [get_name $clock] $edge\t%.2f\t%.2f" $late $early]
  }
}
close $table
