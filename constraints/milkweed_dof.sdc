# Sign-off names the mode in MODE (func or shift). The flow leaves it unset: it then times the
# functional clocks with scan_en free, so that shift paths get their hold repair too.
set mode flow
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# A speed grade gives the functional period of clk in CLOCK_PERIOD (ps); release 1.0 runs at 1,000 ps.
set compute_period 1000
if {[info exists ::CLOCK_PERIOD]} {
    set compute_period $::CLOCK_PERIOD
} elseif {[info exists ::env(CLOCK_PERIOD)]} {
    set compute_period $::env(CLOCK_PERIOD)
}

# clocks
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $compute_period
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk may stay high or low for as little as 47.5% of its functional period, so paths between its
# two edges (the SRAM input registers) carry that duty-cycle error (25 ps at 1.0 GHz) on top of the
# uncertainty.
set duty_error [expr {0.025 * $compute_period}]
set_clock_uncertainty -setup [expr {30 + $duty_error}] -rise_from clk -fall_to clk
set_clock_uncertainty -setup [expr {30 + $duty_error}] -fall_from clk -rise_to clk
set_clock_uncertainty -hold [expr {8 + $duty_error}] -rise_from clk -fall_to clk
set_clock_uncertainty -hold [expr {8 + $duty_error}] -fall_from clk -rise_to clk

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has one timing view for all corners, so its delays take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# scan enable
if {$mode eq "func"} {
    # Functional operation holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Scan shift holds scan_en high; capture is timed in functional mode.
    set_case_analysis 1 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
if {$mode eq "shift"} {
    set_load 10 [all_outputs]
} else {
    set_load 5 [get_ports {bus_out_* ring_out_*}]
    set_load 10 [get_ports -filter "direction == output" {pix_* scan_out[*]}]
}

# Every net, clock nets too, drives at most 10 loads: an x1 cell driving the SE pins of scan
# flip-flops reaches the slew that the flow repairs to at that fanout.
set_max_fanout 10 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set ring_budget 4000
if {$mode eq "shift"} {
    set bus_budget 4000
    set pixel_budget 4000
    set scan_budget 4000
} else {
    # half the period for the bus (the abutted twin), 35% for the other compute-clock ports
    set bus_budget [expr {$compute_period / 2.0}]
    set pixel_budget [expr {0.35 * $compute_period}]
    set scan_budget $pixel_budget
}

# pass-through bus
set bus_inputs [get_ports {bus_in_data[*] bus_in_valid bus_in_side[*]}]
set bus_outputs [get_ports {bus_out_data[*] bus_out_valid bus_out_side[*]}]
set_input_delay {*}$compute -max $bus_budget $bus_inputs
set_input_delay {*}$compute -min 0 $bus_inputs
set_output_delay {*}$compute -max $bus_budget $bus_outputs
set_output_delay {*}$compute -min 0 $bus_outputs

# pixel input and output
set pixel_inputs [get_ports -filter "direction == input" pix_*]
set pixel_outputs [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$compute -max $pixel_budget $pixel_inputs
set_input_delay {*}$compute -min 0 $pixel_inputs
set_output_delay {*}$compute -max $pixel_budget $pixel_outputs
set_output_delay {*}$compute -min 0 $pixel_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan, chains 0 to 15 on clk and chain 16 on ring_clk
set compute_scan_inputs [get_ports scan_en]
set compute_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend compute_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend compute_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$compute -max $scan_budget $compute_scan_inputs
set_input_delay {*}$compute -min 0 $compute_scan_inputs
set_output_delay {*}$compute -max $scan_budget $compute_scan_outputs
set_output_delay {*}$compute -min 0 $compute_scan_outputs
set_input_delay {*}$ring -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]
if {$mode eq "func"} {
    # Function holds scan_en low, so every scan flip-flop takes D. The cells' Liberty also has a
    # setup check on SI without a condition, which the case analysis leaves in place. It is cut for
    # the scan inputs alone: their hold check stays, and shift mode times them in full.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# asynchronous resets
set_input_delay {*}$compute -max $pixel_budget [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max $ring_budget [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Each reset is asynchronous and enters a synchronizer in its own domain, so it is bounded, not
# timed to its clock. The bound leaves one compute-clock period from its pin to that synchronizer.
set_max_delay [expr {$pixel_budget + $compute_period}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {$ring_budget + $compute_period}] -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk crossings
# The configuration set and status cross under a four-phase handshake with two-stage synchronizers,
# so no period applies between the clocks. Each crossing is held to one compute-clock period, which
# settles the data before its synchronized request or acknowledge is seen.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
