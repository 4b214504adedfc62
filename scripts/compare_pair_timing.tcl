set reports [lindex $argv 0]
set limit 10.0
set failed 0
set modes {func shift}
set corners {ss tt ff}

proc read_table {file} {
  if {![file readable $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    lassign $fields item late early
    if {[llength $fields] != 3 || ![string is double -strict $late] || ![string is double -strict $early]} {
      close $channel
      error "$file: cannot read the line '$line'"
    }
    dict set rows $item [list $late $early]
  }
  close $channel
  if {![dict size $rows]} {
    error "$file has no figures"
  }
  return $rows
}

# Slacks above a period are unconstrained on one side or the other and are not compared.
proc comparable {value} {
  expr {abs($value) < 1e6}
}

proc by_size {differences} {
  lsort -real -decreasing -index 0 [lmap difference $differences {
    lreplace $difference 0 0 [expr {abs([lindex $difference 0])}]
  }]
}

# boundary paths and clock latency, models against flat
foreach mode $modes {
  foreach corner $corners {
    set label "$mode $corner"
    if {[catch {
      set model [read_table $reports/pair_timing_${mode}_model_edge_$corner.tsv]
      set flat [read_table $reports/pair_timing_${mode}_flat_edge_$corner.tsv]
    } message]} {
      puts "$label: $message"
      incr failed
      continue
    }
    foreach item [dict keys $model] {
      if {![dict exists $flat $item]} {
        puts "$label: $item is missing in the flat view"
        incr failed
      }
    }
    foreach clock {clk ring_clk} {
      foreach edge {rise fall} {
        if {![dict exists $flat "latency $clock $edge"] && ![dict exists $model "latency $clock $edge"]} {
          puts "$label: latency $clock $edge is missing in both views"
          incr failed
        }
      }
    }

    set differences {}
    dict for {item values} $flat {
      if {![dict exists $model $item]} {
        puts "$label: $item is missing in the model view"
        incr failed
        continue
      }
      # A reset is bounded by a maximum delay from its port, which a timing model cannot carry: the
      # model times it against the clock. It is shown, not judged.
      if {[regexp {^port \S*rst_n$} $item]} {
        lassign $values flat_late
        lassign [dict get $model $item] model_late
        puts [format "%s: %s is not compared: setup slack %.2f ps in the model view, %.2f ps flat" \
          $label $item $model_late $flat_late]
        continue
      }
      foreach side {late early} flat_value $values model_value [dict get $model $item] {
        if {![comparable $flat_value] || ![comparable $model_value]} continue
        lappend differences [list [expr {$model_value - $flat_value}] $item $side $model_value $flat_value]
      }
    }
    if {![llength $differences]} {
      puts "$label: no figure is comparable"
      incr failed
      continue
    }

    set over [lmap difference $differences {
      expr {abs([lindex $difference 0]) > $limit ? $difference : [continue]}
    }]
    puts [format "%s: %d figures compared, %d differ by more than %.0f ps; largest %.2f ps (%s %s: model %.2f, flat %.2f)" \
      $label [llength $differences] [llength $over] $limit {*}[lindex [by_size $differences] 0]]
    foreach kind {port link latency} {
      set group [lsearch -all -inline -index 1 -glob $differences "$kind *"]
      if {![llength $group]} {
        puts "  $kind: no figure is comparable"
        incr failed
        continue
      }
      set values [lmap difference $group { lindex $difference 0 }]
      puts [format "  %-8s %4d figures, model minus flat from %7.2f to %7.2f ps" $kind [llength $group] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    foreach difference [lrange [by_size $over] 0 9] {
      puts [format "  over: %s %s, model %.2f, flat %.2f" {*}[lrange $difference 1 end]]
    }
    incr failed [llength $over]
  }
}

# Paths inside the copies and of the whole pair, from the flat run with the budgets as written. The
# macro's own sign-off hold stands beside them. It is not expected to match to the picosecond,
# because sign-off extracts its own parasitics.
set signoff_report build/signoff/milkweed_dof/report.json
if {[info exists ::env(BLOCK_SIGNOFF_REPORT)]} {
  set signoff_report $::env(BLOCK_SIGNOFF_REPORT)
}
set signoff_text ""
if {[file readable $signoff_report]} {
  set channel [open $signoff_report]
  set signoff_text [read $channel]
  close $channel
}

set counted {endpoints setup_untimed hold_untimed unexplained}
set listed {reference_clk reference_ring_clk setup_untimed_pin hold_untimed_pin unexplained_pin constant \
  other_endpoints unloaded_outputs}
foreach mode $modes {
  foreach corner $corners {
    set label "$mode $corner"
    set file $reports/pair_internal_${mode}_mean_$corner.tsv
    if {![file readable $file]} {
      puts "$label: inside the copies: $file is missing"
      incr failed
      continue
    }
    set channel [open $file]
    gets $channel
    set figures {}
    set whole {}
    set paths {}
    set unread {}
    while {[gets $channel line] >= 0} {
      lassign [split $line "\t"] copy item value detail
      if {$item in {setup_ps hold_ps} && [string is double -strict $value]} {
        if {$copy eq "pair"} {
          dict set whole $item [list $value $detail]
        } else {
          dict lappend figures $item [list $value $copy]
          lappend paths [list $copy [string map {_ps ""} $item] $value $detail]
        }
      } elseif {$item in $counted && [string is integer -strict $value]} {
        dict incr figures $item $value
      } elseif {$item ni $listed} {
        lappend unread $line
      }
    }
    close $channel
    set missing [lmap item [list setup_ps hold_ps {*}$counted] {
      expr {[dict exists $figures $item] ? [continue] : $item}
    }]
    lappend missing {*}[lmap item {setup_ps hold_ps} {
      expr {[dict exists $whole $item] ? [continue] : "whole pair $item"}
    }]
    if {[llength $unread]} {
      puts "$label: cannot read [llength $unread] lines of $file, the first '[lindex $unread 0]'"
      incr failed
      continue
    }
    if {[llength $missing]} {
      puts "$label: [join $missing {, }] missing in $file"
      incr failed
      continue
    }

    lassign [lindex [lsort -real -index 0 [dict get $figures setup_ps]] 0] setup setup_copy
    lassign [lindex [lsort -real -index 0 [dict get $figures hold_ps]] 0] hold hold_copy
    lassign [dict get $whole setup_ps] pair_setup pair_setup_path
    lassign [dict get $whole hold_ps] pair_hold pair_hold_path
    set macro_hold "not found in $signoff_report"
    if {[regexp "\"hold_slack_${mode}_[string toupper $corner]_ns\":\\s*(\[-0-9.eE+\]+)" $signoff_text -> value]} {
      set macro_hold [format "%+.1f ps" [expr {$value * 1000}]]
    }
    puts [format "%s: inside the copies: setup %+.1f ps (%s), hold %+.1f ps (%s); the macro's own sign-off\
hold %s" $label $setup $setup_copy $hold $hold_copy $macro_hold]
    puts [format "  whole pair: setup %+.1f ps (%s), hold %+.1f ps (%s)" $pair_setup $pair_setup_path \
      $pair_hold $pair_hold_path]
    puts [format "  %d endpoints, %d untimed for setup and %d for hold by exception, %d unexplained" \
      [dict get $figures endpoints] [dict get $figures setup_untimed] [dict get $figures hold_untimed] \
      [dict get $figures unexplained]]
    foreach path [lsort -index 0 $paths] {
      puts [format "  %-8s %-5s %+7.1f ps  %s" {*}$path]
    }
    if {$setup < 0 || $hold < 0 || $pair_setup < 0 || $pair_hold < 0 || [dict get $figures endpoints] == 0 \
      || [dict get $figures unexplained] > 0} {
      incr failed
    }
  }
}

if {$failed} {
  puts "pair timing fails with $failed [expr {$failed == 1 ? "fault" : "faults"}], listed above"
} else {
  puts "pair timing passes in modes [join $modes { and }] at [string toupper [join $corners {, }]]"
}
exit [expr {$failed > 0}]
