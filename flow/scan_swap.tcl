source [file join [file dirname [info script]] common load.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every edge-triggered flop becomes its scan twin under the same name. The odb swap refuses a
# master with more pins, so each flop is rebuilt with its nets, its fence group and scan_en on SE.
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
  set flop [sta::sta_to_db_inst $cell]
  set master [$flop getMaster]
  if {[$master isBlock]} continue
  if {![regexp {^DFF([HL])QNx(\d+)_(.*)$} [$master getName] -> edge drive flavor]} {
    error "[$flop getName] ([$master getName]) has no scan twin"
  }
  set twin [$db findMaster "SDF${edge}x${drive}_$flavor"]
  if {$twin eq "NULL"} {
    error "no SDF${edge}x${drive}_$flavor for [$flop getName]"
  }

  set name [$flop getName]
  set nets {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$flop getGroup]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped"
global_connect
check_supplies

write_db $::env(OUTPUT)
