# worst setup and hold paths into and out of the SRAMs, one corner a session, on sign-off's
# extracted parasitics
set corner $::env(CORNER)
set library_list [dict get {SS LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib $::env($library_list) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![file exists $::env(SPEF)]} {
  puts "FAIL  parasitics $::env(SPEF) not found"
  exit 1
}
read_spef $::env(SPEF)

set macros [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
if {[llength $macros] != 10} {
  puts "FAIL  [llength $macros] SRAMs found, 10 expected"
  exit 1
}
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]

foreach side {max min} {
  foreach {label option pins} [list into -to $inputs out_of -through $outputs] {
    set path [lindex [find_timing_paths $option $pins -path_delay $side -group_path_count 1] 0]
    puts [format "sram paths %s %s %s: slack %.1f ps, %s to %s" $corner [dict get {max setup min hold} $side] \
      $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
