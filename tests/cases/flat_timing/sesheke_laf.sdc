set mode $::env(SIGNOFF_MODE)
if {$mode eq "func"} {
    set period 2.0
} else {
    set period 10.0
}
if {[info exists ::env(CASE_PERIOD)]} {
    set period $::env(CASE_PERIOD)
}

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 0.5 [get_ports phy_sample*]
set_input_delay {*}$outside -min 0.2 [get_ports phy_sample*]
set_output_delay {*}$outside -max 0.5 [get_ports map_bits*]
set_output_delay {*}$outside -min 0.0 [get_ports map_bits*]
