source [file join [file dirname [info script]] common load.tcl]

# decap first where it fits, then plain fillers, each in the threshold flavor of its neighbors
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement

# the cells went in after routing, so the router's checker looks again
detailed_route -check_only -output_drc $::env(REPORTS)/fill_drc.rpt

write_db $::env(OUTPUT)
