set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core_clk
if {$mode eq "func"} {
    create_clock -name core_clk -period 7.352 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_input_delay -clock core_clk 1.0 [get_ports sample_in*]
set_output_delay -clock core_clk 1.0 [get_ports frame_bits*]
