# electrical repair on the final global routes, test controls free
# The stock repair holds scan_en and test_mode low, and repair_design leaves
# alone a net that case analysis holds constant. The tree stage moves the
# clock gates to their sinks, up to 1 mm, and their scan enable wires went
# with them unrepaired: in run 54 u_cal's gates read 2.64 ns at SCE against
# the cells' 2.507. The tree's nets and buffers are held, as in the
# partition, but not the clock gates, whose SCE and GATE pins need repair.
unset_case_analysis [get_ports {scan_en test_mode}]
set clock_objects {}
foreach net [[laf_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_objects [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCE] eq "NULL"} {
        lappend clock_objects [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}
estimate_parasitics -global_routing
utl::info FLW 995 "[expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]\
  slew or capacitance violators on the global routes with the test controls free"
global_route -start_incremental
set_dont_touch $clock_objects
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_touch $clock_objects
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 996 "[expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]\
  slew or capacitance violators left"
