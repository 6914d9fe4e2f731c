# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "link_partition.sdc: no mode $mode"
}

# core_clk
if {$mode eq "func"} {
    create_clock -name core_clk -period 7.352 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
}
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Sign-off holds scan_en and test_mode at the mode's values. The flow leaves them free, so that
# shift paths get their hold repair in the same run.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set held [expr {$mode eq "shift"}]
    # scan_en and test_mode are static in each mode
    set_case_analysis $held [get_ports scan_en]
    set_case_analysis $held [get_ports test_mode]
}

# electrical limits
set_max_fanout 8 [current_design]
# 220 ps at the slow corner holds the clock pins to 150 ps at the typical one
set_max_transition 0.22 -clock_path [all_clocks]

# drivers and loads
# Timing views are written with SDC_FOR_VIEWS set, because write_timing_model folds the clock
# port's driver into every arc and the top would then read hold from the view as too easy.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# port budgets against the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# samples
set_input_delay {*}$outside -max 3.4 [get_ports sample_in*]
set_input_delay {*}$outside -min 0.0 [get_ports sample_in*]

# crossing phase
set_input_delay {*}$outside -max 1.1 [get_ports {xing_phase* xing_rephase}]
set_input_delay {*}$outside -min 0.0 [get_ports {xing_phase* xing_rephase}]

# frames
set_output_delay {*}$outside -max 1.5 [get_ports {frame_bits* frame_status*}]
set_output_delay {*}$outside -min 0.0 [get_ports {frame_bits* frame_status*}]

# register bus
set_input_delay {*}$outside -max 2.8 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 3.3 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata* reg_ack}]

# scan
if {$mode eq "func"} {
    set scan_budget 4.4
} else {
    set scan_budget 12.6
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# core_rst_n is asynchronous. Its bound is the partition's share of the reset tree, and its
# release is met by the two-flop synchronizer rather than by a removal check. The input delay
# only gives the reset a launching clock, and the bound replaces its setup check.
# In the shift mode test_mode bypasses the synchronizer and core_rst_n drives
# every reset pin through the whole reset tree, about 5.5 ns at the slow
# corner (sign-off, run 10), so its bound there is the partition's share of
# the 40 ns shift cycle, as for the scan ports.
if {$mode eq "func"} {
    set reset_bound 4.7
} else {
    set reset_bound 12.6
}
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
