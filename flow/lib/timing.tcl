source $::env(LAF_ROOT)/flow/lib/laf.tcl

# session: both corners, the level's own SDC on the built tree
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    # the extraction scaled to each corner (flow/lib/scale_spef.py)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(REPORT_PARASITICS)_$corner.spef
    }
  }
}

set report [open $::env(REPORT_FILE) w]

# clock arrivals at the registers and at the SRAM clock pins
set sram_pins {}
foreach inst [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist] {
  lappend sram_pins [$inst getName]/A_CLK [$inst getName]/B_CLK
}
lassign [::clock_arrival::measure core_clk] name registers means
foreach corner $::env(CORNERS) {
  set times {}
  dict for {pin corners} $registers {
    lappend times [dict get $corners $corner]
  }
  set mean [expr {1e9 * [dict get $means $corner]}]
  set earliest [expr {1e9 * [tcl::mathfunc::min {*}$times]}]
  set latest [expr {1e9 * [tcl::mathfunc::max {*}$times]}]
  set sram_times {}
  foreach pin $sram_pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    lappend sram_times [expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner]}]
  }
  set line [format "clock %-5s registers %d mean %.3f from %.3f to %.3f spread %.3f" \
    $corner [llength $times] $mean $earliest $latest [expr {$latest - $earliest}]]
  # the top holds no SRAM
  if {[llength $sram_times] > 0} {
    set sram [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
    append line [format " sram %.3f ahead %.3f" $sram [expr {$mean - $sram}]]
  }
  puts $report $line
}

# slack in the functional mode, and hold with the test controls free as the flow repairs it
foreach mode {free func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $report [format "slack %-4s %-5s setup %.3f tns %.3f hold %.3f hold_tns %.3f" $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock -fields {fanout capacitance slew} \
  > $::env(REPORT_FILE).setup
report_checks -path_delay min -group_path_count 3 -format full_clock -fields {fanout capacitance slew} \
  > $::env(REPORT_FILE).hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_FILE).electrical
