# constraints again, now on the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# fanout of 8 on the tree too
# Where a gated tree is small, the builder drives up to 16 leaf buffers from
# its first buffer. Those loads are split into groups of 8, in x order, each
# group behind a buffer of its own.
set max_fanout $::env(MAX_FANOUT)
set split 0
foreach inst [[laf_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
    continue
  }
  # dummy loads of the tree builder drive nothing
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set buffer [odb::dbInst_create [laf_block] [$inst getMaster] clock_split_$split]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create [laf_block] clock_split_$split]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr split
  }
}
utl::info FLW 925 "$split buffers added where the tree exceeded a fanout of $max_fanout"
estimate_parasitics -placement

# SRAM branch
# The SRAM clock pins are clocked 0.5 to 0.8 ns ahead of the registers at the
# slow corner. The branch taps an ungated buffer of the register tree whose
# output is that much early, less the branch buffer, nearest the channel.
set early_from 0.5
set early_to 0.8
set branch_cell sg13g2_buf_8

proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {1e9 * [dict get $arrivals core_clk $corner]}]
}

proc is_ungated_tree_buffer {inst} {
  set buffers $::env(CTS_BUF_LIST)
  set root [[[laf_block] findBTerm core_clk] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[[$inst getMaster] getName] ni $buffers} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [[$inst findITerm X] getNet] eq "NULL"} {
      return 0
    }
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

set registers [mean_clock_arrival core_clk slow]
set pin_xs {}
set pin_ys {}
foreach iterm $::sram_clock_pins {
  lassign [rect_microns [$iterm getBBox]] x0 y0 x1 y1
  lappend pin_xs [expr {($x0 + $x1) / 2}]
  lappend pin_ys [expr {($y0 + $y1) / 2}]
}
set branch_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set branch_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

# candidates, nearest first, whose output is early by the window plus 0.1 to 0.3 ns of branch
set candidates {}
foreach inst [[laf_block] getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![is_ungated_tree_buffer $inst]} {
    continue
  }
  set early [expr {$registers - [clock_arrival [$inst getName]/X slow]}]
  if {$early < $early_from + 0.1 || $early > $early_to + 0.3} {
    continue
  }
  lassign [box_of_inst $inst] x0 y0 x1 y1
  set distance [expr {abs(($x0 + $x1) / 2 - $branch_x) + abs(($y0 + $y1) / 2 - $branch_y)}]
  lappend candidates [list $distance $early $inst]
}
set candidates [lsort -real -index 0 $candidates]
utl::info FLW 921 "registers at [format %.3f $registers] ns, [llength $candidates] tree buffers to tap"

set branch [odb::dbInst_create [laf_block] [[ord::get_db] findMaster $branch_cell] sram_clock_branch]
$branch setLocation [dbu $branch_x] [dbu $branch_y]
$branch setPlacementStatus PLACED
set branch_net [odb::dbNet_create [laf_block] sram_clock]
$branch_net setSigType CLOCK
[$branch findITerm X] connect $branch_net
foreach iterm $::sram_clock_pins {
  $iterm connect $branch_net
}

set sram_pin [[lindex $::sram_clock_pins 0] getInst]
set sram_pin [$sram_pin getName]/[[[lindex $::sram_clock_pins 0] getMTerm] getName]
set tap ""
foreach candidate [lrange $candidates 0 7] {
  lassign $candidate distance expected inst
  [$branch findITerm A] connect [[$inst findITerm X] getNet]
  estimate_parasitics -placement
  set early [expr {$registers - [clock_arrival $sram_pin slow]}]
  utl::info FLW 922 "tap [$inst getName], [format %.0f $distance] um away and [format %.3f $expected] ns early: SRAM clock [format %.3f $early] ns early"
  if {$early >= $early_from && $early <= $early_to} {
    set tap $inst
    break
  }
  [$branch findITerm A] disconnect
}
if {$tap eq ""} {
  utl::error FLW 923 "no tree buffer gives the SRAM clock $early_from to $early_to ns early"
}
global_connect

foreach corner {slow fast} {
  set registers [mean_clock_arrival core_clk $corner]
  set sram [clock_arrival $sram_pin $corner]
  utl::info FLW 924 "$corner: registers at [format %.3f $registers] ns, SRAM clock at [format %.3f $sram] ns"
}

# setup, in the functional mode as sign-off times it
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS) -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]

# hold, both corners and both modes, with the delay cells freed
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin 0.03 -verbose
set_dont_use $::env(HOLD_BUFFER_CELLS)

detailed_placement
check_placement -verbose

# cells added by the branch and repair need their supply pins joined too
global_connect
