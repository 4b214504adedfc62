source [file join [file dirname [info script]] common load.tcl]

set final [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $final.def

# the netlist leaves out taps, fillers and decaps, which have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# GDS from the DEF with the platform's layer map and the kit's cell layouts, cells kept as instances
set cell_layouts {}
foreach lef $::env(CELL_LEFS) {
  regsub {_1x_(\d+)a\.lef$} [file tail $lef] {_\1a.gds} gds
  lappend cell_layouts [file join $::env(PLATFORM) gds $gds]
}
exec klayout -zz \
  -rd tech_file=[file join $::env(PLATFORM) KLayout asap7.lyt] \
  -rd lef_files=[join [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(MACRO_LEF)]] \
  -rd gds_files=[join $cell_layouts] \
  -rd def_file=$final.def -rd gds_file=$final.gds \
  -r [file join [file dirname [info script]] stream_gds.py] >@ stdout 2>@ stderr
