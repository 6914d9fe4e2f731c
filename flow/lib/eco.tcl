# ECO on the routed design, at the end of the detailed-route step
# It runs in the router's own session. A detailed_route in a new session on
# the routed database (run 12) read none of the existing wires: it saw
# 530,000 shorts and spacing errors and stopped on wires that it read as
# non-orthogonal (DRT-1010). In the session that routed them, the router
# takes the changed nets incrementally, as it does for antenna repair.
source $::env(LAF_ROOT)/flow/lib/laf.tcl

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(ECO_DIR)

# extraction, scaled to each corner as sign-off scales it
proc extract_corners {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/$tag.spef
  foreach {corner factor} $::env(SPEF_SCALES) {
    exec $::env(PYTHON_BIN) $::env(LAF_ROOT)/flow/lib/scale_spef.py \
      $::env(ECO_DIR)/$tag.spef $factor $::env(ECO_DIR)/${tag}_$corner.spef
    read_spef -corner $corner $::env(ECO_DIR)/${tag}_$corner.spef
  }
}

proc slack_line {tag} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set words {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend words [format "%s setup %.3f hold %.3f" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend words [format "free %s hold %.3f" $corner [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 940 "$tag: [join $words {, }]; $slews slew and $caps capacitance violations"
}

extract_corners before
slack_line before

set old_insts [dict create]
foreach inst [[laf_block] getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

# repairs on the extracted parasitics
global_route -start_incremental
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_ECO) -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_ECO) -verbose
set_dont_use $::env(HOLD_BUFFER_CELLS)

# unchanged cells stay where they are
set locked {}
foreach inst [[laf_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 941 "[expr {[llength [[laf_block] getInsts]] - [dict size $old_insts]}] cells added by the ECO"

global_route -end_incremental
global_connect
detailed_route {*}$::all_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}

extract_corners after
slack_line after
