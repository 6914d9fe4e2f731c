# ECO on the routed database
# The routed design is extracted, its capacitance scaled to the slow and fast
# corners as sign-off scales it, and slew, capacitance, setup and hold are
# repaired on those parasitics. Only new and resized cells move; every net
# whose cells or pins changed loses its wires and is routed again. The
# result replaces the routed database that finishing reads.
source $::env(LAF_ROOT)/flow/lib/laf.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
file mkdir $::env(ECO_DIR)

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

# a net's cells and pins, to find what the repairs touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

extract_corners before
slack_line before

remove_fillers
set signatures [dict create]
set old_insts [dict create]
foreach net [[laf_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
foreach inst [[laf_block] getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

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

set touched 0
foreach net [[laf_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 941 "[expr {[llength [[laf_block] getInsts]] - [dict size $old_insts]}] cells added, $touched nets to route again"

global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners after
slack_line after
write_db $::env(ECO_OUTPUT_DB)
