source $::env(LAF_ROOT)/flow/lib/laf.tcl

set stage $::env(STAGE_NAME)
if {$stage ni {place cts route}} {
  error "stage_margins: no stage $stage"
}

# slow corner alone, functional mode
set ::env(CORNERS) slow
unset -nocomplain ::env(SIGNOFF_MODE)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}

read_db $::env(STAGE_DB)

# placement is timed on ideal clocks, as the flow repairs it
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC_FILE)
set_case_analysis 0 [get_ports {scan_en test_mode}]
source $::env(LAYER_PARASITICS_FILE)

if {$stage eq "route"} {
  read_spef -corner slow $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# worst setup slack of every endpoint, in ns
set out [open $::env(STAGE_SLACKS).new w]
set count 0
foreach pin [sta::endpoints] {
  puts $out "[get_full_name $pin]\t[get_property $pin slack_max]"
  incr count
}
close $out

if {$count == 0} {
  error "stage_margins: no timing endpoints in $::env(STAGE_DB)"
}
file rename -force $::env(STAGE_SLACKS).new $::env(STAGE_SLACKS)
puts "stage_margins: $count endpoints at $stage, worst [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns"
