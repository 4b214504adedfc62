set out $::env(SYNTH_DIR)
set rmax $::env(RMAX)
file mkdir $out

# libraries
# The first library sets the units (ps, fF), and LVT comes before SLVT so that SLVT cells are taken
# only on late paths. The SRAM comes last.
set_thread_count $::env(THREADS)
read_liberty {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) $::env(MACRO_LEF)
flow_source $::env(PLATFORM)/setRC.tcl

# every register must have a scan twin
set_dont_use $::env(DONT_USE)

# Registers keep their names and polarity for the equivalence check. Choices whose select may
# still be unknown after the reset are built so that a four-state simulation of the gates agrees
# with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# design
# A level above a hardened block reads the block's RTL for its ports only, which RMAX does not change.
set options [list -parameter RMAX=$rmax]
if {[info exists ::env(BLACKBOX)]} {
    set options {}
    foreach module $::env(BLACKBOX) {
        lappend options -blackbox $module
    }
}
read_rtl -top $::env(DESIGN) {*}$options [lsort [glob $::env(RTL_DIR)/*.v]]
link_design

# Clock gates are instantiated in the RTL. Keep each one, also where its enable is constant.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC)

# Late paths take 5% more derate than in layout, which leaves room for placement and repair.
set_timing_derate -late 1.10

synthesize -effort high -stages $out/synth_stages

# reports
report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
write_register_record $out/synth_registers.tsv

# cell counts by class
set area 0.0
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0 slvt 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts cells
    # a black box has no area
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[string match TIE* $name]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set channel [open $out/synth_counts.txt w]
puts $channel "rmax $rmax"
dict for {key value} $counts {
    puts $channel "$key $value"
}
puts $channel "logic_cells $logic"
puts $channel "slvt_share [format %.3f [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]"
puts $channel "area_um2 [format %.1f $area]"
# a level of black boxes alone has no timed path
set worst [worst_slack -max]
if {$worst < 1e20} {
    puts $channel "wns_ps [format %.1f $worst]"
} else {
    puts $channel "wns_ps none"
}
close $channel

write_netlist $out/synth.v
