# mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "sesheke_laf.sdc: no mode $mode"
}

# core_clk
if {$mode eq "func"} {
    create_clock -name core_clk -period 7.352 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
}

# hclk
if {$mode eq "func"} {
    create_clock -name hclk -period 20.0 [get_ports hclk]
} else {
    create_clock -name hclk -period 40.0 [get_ports hclk]
}

# both clocks
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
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
# port's driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# port budgets against the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# phy samples
set_input_delay {*}$core_outside -max 2.9 [get_ports phy_sample*]
set_input_delay {*}$core_outside -min 0.0 [get_ports phy_sample*]

# crossing strobe and calibration
set_input_delay {*}$core_outside -max 3.3 [get_ports {bx_strobe cal_start}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {bx_strobe cal_start}]
set_output_delay {*}$core_outside -max 3.7 [get_ports cal_trigger]
set_output_delay {*}$core_outside -min 0.0 [get_ports cal_trigger]

# chip map
set_output_delay {*}$core_outside -max 3.7 [get_ports {map_bits* map_status* map_strobe}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {map_bits* map_status* map_strobe}]

# ahb
set_input_delay {*}$hclk_outside -max 10.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {hrdata* hreadyout hresp}]

# scan, a quarter of each chain's period, with the last chain on hclk and the others on core_clk
if {$mode eq "func"} {
    set scan_budget {core_clk 1.8 hclk 5.0}
} else {
    set scan_budget {core_clk 10.0 hclk 10.0}
}
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < $chains - 1 ? "core_clk" : "hclk"}]
    set outside [expr {$clock eq "core_clk" ? $core_outside : $hclk_outside}]
    set budget [dict get $scan_budget $clock]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [dict get $scan_budget core_clk] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# resets
# core_rst_n and hresetn are asynchronous. Each is bounded from its pin to every reset pin that it
# reaches, those inside the partitions too, and its release is met by the two-flop synchronizers.
# The input delays only give each reset a launching clock at its edge, and the bound replaces their
# setup check. They leave out the mean register arrival of the other inputs, which the bound would
# otherwise count against the path (5.1 ns of the 7.1, run 16).
# In the shift mode test_mode bypasses the synchronizers, and each reset drives its reset pins
# through the whole tree, the partitions' too (5.5 ns inside a partition at the slow corner,
# sign-off of run 10); the bound there is half the 40 ns shift cycle.
if {$mode eq "func"} {
    set reset_bound 7.1
} else {
    set reset_bound 20.0
}
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock hclk 0.0 [get_ports hresetn]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# clock crossings
# core_clk and hclk are asynchronous, and every path between them is a toggle synchronizer or the
# data that it qualifies. Each is bounded to one core_clk period less uncertainty, with no hold check.
set_max_delay 7.1 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 7.1 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# register read path
# command_addr is loaded only in IDLE, and ack_rdata only from EXEC or PART, three or more cycles
# later (assertion command_held in core_regs). The address selects one of 18 mask words spread
# along the strip, so the read path gets two cycles, with its hold check at the launching edge.
if {$mode eq "func"} {
    set read_address [get_cells u_regs/command_addr*]
    set read_data [get_cells u_regs/ack_rdata*]
    set_multicycle_path -setup 2 -from $read_address -to $read_data
    set_multicycle_path -hold 1 -from $read_address -to $read_data
}
