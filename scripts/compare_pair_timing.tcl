set reports [lindex $argv 0]
set limit 10.0
set failed 0

proc read_table {file} {
  set channel [open $file]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] item late early
    dict set rows $item [list $late $early]
  }
  close $channel
  return $rows
}

# Slacks above a period are unconstrained on one side or the other and are not compared.
proc comparable {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

foreach corner {ss tt ff} {
  set model [read_table $reports/pair_timing_model_edge_$corner.tsv]
  set flat [read_table $reports/pair_timing_flat_edge_$corner.tsv]
  set differences {}
  dict for {item values} $flat {
    if {![dict exists $model $item]} {
      puts "$corner: $item is missing in the model view"
      incr failed
      continue
    }
    # A reset is bounded by a maximum delay from its port, which a timing model cannot carry: the
    # model times it against the clock. It is shown, not judged.
    if {[regexp {^port \S*rst_n$} $item]} {
      lassign $values flat_late
      lassign [dict get $model $item] model_late
      puts [format "%s: %s is not compared: setup slack %.2f ps in the model view, %.2f ps flat" \
        $corner $item $model_late $flat_late]
      continue
    }
    foreach side {late early} flat_value $values model_value [dict get $model $item] {
      if {![comparable $flat_value] || ![comparable $model_value]} continue
      lappend differences [list [expr {$model_value - $flat_value}] $item $side $model_value $flat_value]
    }
  }
  set over [lmap difference $differences {
    expr {abs([lindex $difference 0]) > $limit ? $difference : [continue]}
  }]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap difference $differences {
    lreplace $difference 0 0 [expr {abs([lindex $difference 0])}]
  }]] 0]
  puts [format "%s: %d figures compared, %d differ by more than %.0f ps; largest %.2f ps (%s %s: model %.2f, flat %.2f)" \
    $corner [llength $differences] [llength $over] $limit {*}$worst]
  foreach kind {port link latency} {
    set group [lsearch -all -inline -index 1 -glob $differences "$kind *"]
    if {![llength $group]} continue
    set values [lmap difference $group { lindex $difference 0 }]
    puts [format "  %-8s %4d figures, model minus flat from %7.2f to %7.2f ps" $kind [llength $group] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  foreach difference [lrange [lsort -real -decreasing -index 0 [lmap difference $over {
    lreplace $difference 0 0 [expr {abs([lindex $difference 0])}]
  }]] 0 9] {
    puts [format "  over: %s %s, model %.2f, flat %.2f" {*}[lrange $difference 1 end]]
  }
  incr failed [llength $over]
}

# Paths inside the copies, from the flat run with the budgets as written. The macro's own sign-off
# hold stands beside them. It is not expected to match to the picosecond, because sign-off extracts
# its own parasitics.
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

foreach corner {ss tt ff} {
  set file $reports/pair_internal_mean_$corner.tsv
  if {![file readable $file]} {
    puts "$corner: inside the copies: $file is missing"
    incr failed
    continue
  }
  set channel [open $file]
  gets $channel
  set figures {}
  set paths {}
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] copy item value detail
    if {$item in {setup_ps hold_ps}} {
      dict lappend figures $item [list $value $copy]
      lappend paths [list $copy [string map {_ps ""} $item] $value $detail]
    } elseif {$item in {endpoints setup_untimed hold_untimed unexplained}} {
      dict incr figures $item $value
    }
  }
  close $channel
  set missing [lmap item {setup_ps hold_ps endpoints setup_untimed hold_untimed unexplained} {
    expr {[dict exists $figures $item] ? [continue] : $item}
  }]
  if {[llength $missing]} {
    puts "$corner: inside the copies: [join $missing {, }] missing in $file"
    incr failed
    continue
  }

  lassign [lindex [lsort -real -index 0 [dict get $figures setup_ps]] 0] setup setup_copy
  lassign [lindex [lsort -real -index 0 [dict get $figures hold_ps]] 0] hold hold_copy
  set macro_hold "not found in $signoff_report"
  if {[regexp "\"hold_slack_func_[string toupper $corner]_ns\":\\s*(\[-0-9.eE+\]+)" $signoff_text -> value]} {
    set macro_hold [format "%+.1f ps" [expr {$value * 1000}]]
  }
  puts [format "%s: inside the copies: setup %+.1f ps (%s), hold %+.1f ps (%s); the macro's own sign-off\
hold %s" $corner $setup $setup_copy $hold $hold_copy $macro_hold]
  puts [format "  %d endpoints, %d untimed for setup and %d for hold by exception, %d unexplained" \
    [dict get $figures endpoints] [dict get $figures setup_untimed] [dict get $figures hold_untimed] \
    [dict get $figures unexplained]]
  foreach path [lsort -index 0 $paths] {
    puts [format "  %-8s %-5s %+7.1f ps  %s" {*}$path]
  }
  if {$setup < 0 || $hold < 0 || [dict get $figures unexplained] > 0} {
    incr failed
  }
}

exit [expr {$failed > 0}]
