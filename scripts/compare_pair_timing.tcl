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
exit [expr {$failed > 0}]
