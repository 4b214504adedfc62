lassign $argv pattern handoff allowed
set records [lrange $argv 3 end]

if {$pattern eq ""} {
  puts "pair inputs: no pattern for the layout tool's file reads is set (PNR_READ_PATTERN), so nothing can be checked"
  exit 1
}
if {![llength $records]} {
  puts "pair inputs: no logs given"
  exit 1
}

# files of the hand-off set, as its manifest lists them
set manifest [file join $handoff manifest.sha256]
if {![file exists $manifest]} {
  puts "pair inputs: $manifest is missing"
  exit 1
}
set handoff_root [file normalize $handoff]
set shipped {}
set channel [open $manifest]
while {[gets $channel line] >= 0} {
  if {[regexp {^[0-9a-f]{64}\s+(\S+)$} $line -> name]} {
    dict set shipped [file normalize [file join $handoff $name]] 1
  }
}
close $channel

proc inside {path roots} {
  foreach root $roots {
    set root [string trimright $root /]
    if {$path eq $root || [string first $root/ $path] == 0} {
      return 1
    }
  }
  return 0
}

set roots [lmap item $allowed { file normalize $item }]
set faults {}
set counts [dict create handoff 0 other 0]
foreach record $records {
  if {![file exists $record]} {
    lappend faults "$record is missing"
    continue
  }

  # a layout log names each file read in a line of its own, any other record is a plain list
  set reads {}
  set channel [open $record]
  while {[gets $channel line] >= 0} {
    if {[file extension $record] eq ".log"} {
      if {[regexp -- $pattern $line -> path]} {
        lappend reads $path
      }
    } elseif {[string trim $line] ne ""} {
      lappend reads [string trim $line]
    }
  }
  close $channel
  if {![llength $reads]} {
    lappend faults "$record names no file read"
    continue
  }

  foreach path $reads {
    set full [file normalize $path]
    if {[dict exists $shipped $full]} {
      dict incr counts handoff
    } elseif {[inside $full $handoff_root]} {
      lappend faults "$record: $path is in the hand-off folder but not in its manifest"
    } elseif {[inside $full $roots]} {
      dict incr counts other
    } else {
      lappend faults "$record: $path is from outside the hand-off set"
    }
  }
}
if {[dict get $counts handoff] == 0} {
  lappend faults "no file of the hand-off set was read"
}
set faults [lsort -unique $faults]

puts [format "pair inputs: %d logs, %d reads from the hand-off set, %d from the kit and the pair's own files, %d faults" \
  [llength $records] [dict get $counts handoff] [dict get $counts other] [llength $faults]]
foreach fault $faults {
  puts "  $fault"
}
exit [expr {[llength $faults] > 0}]
