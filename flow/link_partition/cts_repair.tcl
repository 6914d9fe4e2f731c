# constraints again, now on the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# leaves on one side of an SRAM
# The tree builder clusters sinks and places leaf buffers by straight-line
# distance, which runs through the SRAMs. A leaf buffer on one side of a
# macro with sinks on the other routes round its west end: in run 10 a leaf
# south of u_store1 clocked three channel registers over about 0.9 mm, 280 ps
# of clock slew at the typical corner against 150. Such a buffer moves to its
# sinks' side, and sinks left on another side get a buffer of their own there,
# driven from the same net as the leaf.
set ::sram_boxes [lmap inst [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist] {box_of_inst $inst}]
set ::sram_west [tcl::mathfunc::min {*}[lmap box $::sram_boxes {lindex $box 0}]]

# side of a point: west of the SRAMs (reaches every side), or how many SRAMs lie below it
proc sram_side {x y} {
  if {$x < $::sram_west - 10.0} {
    return west
  }
  set below 0
  foreach box $::sram_boxes {
    if {$y >= [lindex $box 3]} {
      incr below
    }
  }
  return $below
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [box_of_inst [$iterm getInst]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return [list [microns $x] [microns $y]]
}

proc centroid {points} {
  set n [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $n}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $n}]
  return [list $x $y]
}

set moved 0
set sided 0
foreach inst [[laf_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
    continue
  }
  set out_net [[$inst findITerm X] getNet]
  set in_net [[$inst findITerm A] getNet]
  if {$out_net eq "NULL" || $in_net eq "NULL"} {
    continue
  }
  # leaves only: nets that reach a register's clock pin
  set sides {}
  set leaf 0
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set leaf 1
    }
    lassign [iterm_xy $iterm] x y
    dict lappend sides [sram_side $x $y] [list $x $y $iterm]
  }
  set placed_sides [lsearch -all -inline -not [dict keys $sides] west]
  if {!$leaf || $placed_sides eq {}} {
    continue
  }
  # the side with most sinks keeps the leaf buffer
  set main [lindex $placed_sides 0]
  foreach side $placed_sides {
    if {[llength [dict get $sides $side]] > [llength [dict get $sides $main]]} {
      set main $side
    }
  }
  lassign [box_of_inst $inst] x0 y0 x1 y1
  if {[sram_side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] ni [list $main west]} {
    lassign [centroid [dict get $sides $main]] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr moved
  }
  foreach side $placed_sides {
    if {$side eq $main} {
      continue
    }
    set group [dict get $sides $side]
    lassign [centroid $group] x y
    set buffer [odb::dbInst_create [laf_block] [$inst getMaster] clock_side_$sided]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    set side_net [odb::dbNet_create [laf_block] clock_side_net_$sided]
    $side_net setSigType CLOCK
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $side_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $side_net
    }
    incr sided
  }
}
utl::info FLW 926 "$moved leaf buffers moved to their sinks' side of the SRAMs, $sided added for sinks on another side"

# 16x buffers where the reach needs them
source $::env(LAF_ROOT)/flow/lib/clock_buffers.tcl
utl::info FLW 985 "[downsize_clock_buffers 250] clock buffers on nets within 250 um set to sg13g2_buf_8"
estimate_parasitics -placement

# clock nets round the SRAMs
# A clock net with pins on two sides of an SRAM routes round the pair's west
# end. In run 20 such nets ran over 1 mm for a few hundred microns of
# placement estimate and read up to 0.36 ns of slew after extraction, so
# their drivers step up to the pin buffer's size.
set round 0
foreach inst [[laf_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sides {}
  foreach iterm [$net getITerms] {
    lassign [iterm_xy $iterm] x y
    set side [sram_side $x $y]
    if {$side ne "west" && $side ni $sides} {
      lappend sides $side
    }
  }
  if {[llength $sides] > 1} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)]
    incr round
  }
}
utl::info FLW 984 "$round clock drivers with pins on two sides of an SRAM set to $::env(CLOCK_PIN_BUFFER)"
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
    set group_net [odb::dbNet_create [laf_block] clock_split_net_$split]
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

# late branches
# The builder balances its trees before the 16x buffers come down to 8x,
# which speeds some branches more than others. In run 41 the registers
# behind two of its balance buffers came 0.11 ns after the others on the
# global routes.
utl::info FLW 987 "[take_out_late_balance_buffers 0.06 $max_fanout] balance buffers taken out of late branches"

# SRAM branch
# The SRAM clock pins are clocked 0.5 to 0.8 ns ahead of the registers at the
# slow corner. The branch taps an ungated buffer of the register tree whose
# output is that much early, less the branch buffer. The branch buffer stands
# at the channel's west mouth, so that its input wire does not run round the
# macros, which the placement estimate does not see. Routing took 0.21 ns off
# the lead in run 10 (0.61 estimated here, 0.40 extracted), so the tap is the
# one of the eight nearest whose estimate comes closest to 0.72 ns, and at
# least 0.62.
set early_from 0.62
set early_to 0.82
set early_aim 0.72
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
set branch_x [expr {$::sram_west + 12.0}]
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
set best_error 1e9
foreach candidate [lrange $candidates 0 7] {
  lassign $candidate distance expected inst
  [$branch findITerm A] connect [[$inst findITerm X] getNet]
  estimate_parasitics -placement
  set early [expr {$registers - [clock_arrival $sram_pin slow]}]
  utl::info FLW 922 "tap [$inst getName], [format %.0f $distance] um away and [format %.3f $expected] ns early: SRAM clock [format %.3f $early] ns early"
  [$branch findITerm A] disconnect
  set error [expr {abs($early - $early_aim)}]
  if {$early >= $early_from && $early <= $early_to && $error < $best_error} {
    set tap $inst
    set best_error $error
  }
}
if {$tap eq ""} {
  utl::error FLW 923 "no tree buffer gives the SRAM clock $early_from to $early_to ns early"
}
[$branch findITerm A] connect [[$tap findITerm X] getNet]
estimate_parasitics -placement
utl::info FLW 927 "SRAM branch taps [$tap getName]"
global_connect

foreach corner {slow fast} {
  set registers [mean_clock_arrival core_clk $corner]
  set sram [clock_arrival $sram_pin $corner]
  utl::info FLW 924 "$corner: registers at [format %.3f $registers] ns, SRAM clock at [format %.3f $sram] ns"
}

# gated trees start at their gate
# The tree builder puts a gated tree's first buffer at the centre of its
# sinks, so the gate's weak output drove the wire there: in run 20 the first
# buffer below g_link[22].u_delay/u_unpack_gate read 352 ps of clock slew at
# the slow corner. That buffer now stands beside its gate.
set gate_masters [lmap name {sg13g2_slgcp_1 sg13g2_lgcp_1} {[ord::get_db] findMaster $name}]
set beside 0
foreach inst [[laf_block] getInsts] {
  if {[$inst getMaster] ni $gate_masters} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [box_of_inst $inst] x0 y0 x1 y1
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] getName] in $::env(CTS_BUF_LIST)} {
      $load setLocation [dbu $x1] [dbu $y0]
      $load setPlacementStatus PLACED
      incr beside
    }
  }
}
utl::info FLW 982 "$beside gated tree buffers moved beside their clock gates"

# root buffer at the clock pin
# Without it the pin drives the wire to both tree roots, 0.184 pF in run
# 20's view, and the top's tree must drive that load from outside. A 16x
# buffer is freed here for this one place, since it drives that wire.
set root_pin [[[laf_block] findBTerm core_clk] getBBox]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set root_x [expr {min(max([microns [$root_pin xMin]], $core_x0), $core_x1 - 10.0)}]
set root_y [expr {min(max([microns [$root_pin yMin]], $core_y0), $core_y1 - 10.0)}]
set pin_net [[laf_block] findNet core_clk]
set root_net [odb::dbNet_create [laf_block] core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$pin_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root_buffer [odb::dbInst_create [laf_block] [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)] clock_pin_buffer]
$root_buffer setLocation [dbu $root_x] [dbu $root_y]
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm A] connect $pin_net
[$root_buffer findITerm X] connect $root_net
estimate_parasitics -placement
utl::info FLW 983 "root buffer $::env(CLOCK_PIN_BUFFER) at the clock pin ([format %.1f $root_x], [format %.1f $root_y])"

# channel feed
# Tree buffers in the channel between the SRAMs are fed by nets that run
# round the pair's west end, which the placement estimate does not see: in
# run 51 the stores' registers there were clocked 0.26 ns after the mean on
# the extraction, and the spread was 0.400 ns. They are fed instead from a
# chain at the channel's mouth, on the net that the SRAM branch taps, with
# as many stages as bring their registers nearest the mean. The routes in
# and round the channel run longer than the estimate: in run 53's trial,
# with six stages, the channel's registers read +0.041 ns about the mean on
# the estimate and +0.155 ns on the global routes, so the chain aims at
# 0.11 ns early on the estimate.
set channel_aim -0.11
lassign [lsort -real -index 1 $::sram_boxes] lower_box upper_box
set channel_y0 [lindex $lower_box 3]
set channel_y1 [lindex $upper_box 1]
set channel_buffers {}
foreach inst [[laf_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST) || [$inst getName] eq "sram_clock_branch"} {
    continue
  }
  lassign [box_of_inst $inst] x0 y0 x1 y1
  if {$x0 < $::sram_west || $y0 < $channel_y0 || $y1 > $channel_y1} {
    continue
  }
  # dummy loads of the tree builder drive nothing
  set out_net [[$inst findITerm X] getNet]
  if {$out_net eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
    continue
  }
  set clocks_registers 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers && [is_ungated_tree_buffer $inst]} {
    lappend channel_buffers $inst
  }
}

proc channel_offset {buffers} {
  lassign [::clock_arrival::measure core_clk] name registers means
  set arrivals [dict create]
  dict for {pin corners} $registers {
    dict set arrivals [sta::get_full_name $pin] [dict get $corners slow]
  }
  set times {}
  foreach buffer $buffers {
    foreach pin [registers_below [[$buffer findITerm X] getNet]] {
      if {[dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
  }
  return [expr {1e9 * ([tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means slow])}]
}

if {[llength $channel_buffers]} {
  set before [channel_offset $channel_buffers]
  set mouth_x [expr {$::sram_west - 15.0}]
  set mouth_y [expr {($channel_y0 + $channel_y1) / 2}]
  set feed_cell [[ord::get_db] findMaster sg13g2_buf_8]

  # one feed buffer for every eight channel buffers, beside them
  set feeds {}
  set max_fanout $::env(MAX_FANOUT)
  set sorted [lsort -command {apply {{a b} {expr {[lindex [box_of_inst $a] 0] < [lindex [box_of_inst $b] 0] ? -1 : 1}}}} $channel_buffers]
  for {set first 0} {$first < [llength $sorted]} {incr first $max_fanout} {
    set group [lrange $sorted $first [expr {$first + $max_fanout - 1}]]
    set index [llength $feeds]
    set feed [odb::dbInst_create [laf_block] $feed_cell channel_feed_$index]
    set feed_net [odb::dbNet_create [laf_block] channel_feed_net_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    lassign [centroid [lmap buffer $group {lassign [box_of_inst $buffer] x0 y0 x1 y1; list $x0 $y0}]] x y
    $feed setLocation [dbu $x] [dbu $y]
    $feed setPlacementStatus PLACED
    foreach buffer $group {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed_net
    }
    lappend feeds $feed
  }

  # the chain, one stage at a time, until the channel reaches the aim
  set source [[[[laf_block] findInst sram_clock_branch] findITerm A] getNet]
  foreach feed $feeds {
    [$feed findITerm A] connect $source
  }
  set stages {}
  set best_stages 0
  set best_error 1e9
  for {set stage 0} {$stage <= 8} {incr stage} {
    estimate_parasitics -placement
    set offset [channel_offset $channel_buffers]
    utl::info FLW 929 "channel feed with $stage stages: channel registers [format %+.3f $offset] ns about the mean"
    if {abs($offset - $channel_aim) < $best_error} {
      set best_stages $stage
      set best_error [expr {abs($offset - $channel_aim)}]
    }
    if {$offset >= $channel_aim || $stage == 8} {
      break
    }
    # one more stage in front of the feed buffers
    set input [[[lindex $feeds 0] findITerm A] getNet]
    set buffer [odb::dbInst_create [laf_block] $feed_cell channel_chain_$stage]
    $buffer setLocation [dbu $mouth_x] [dbu $mouth_y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [laf_block] channel_chain_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    foreach feed $feeds {
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $net
    }
    lappend stages $buffer
  }

  # back to the best count of stages
  while {[llength $stages] > $best_stages} {
    set last [lindex $stages end]
    set stages [lrange $stages 0 end-1]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm X] getNet]
    foreach feed $feeds {
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $input
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  utl::info FLW 928 "[llength $channel_buffers] channel buffers fed through [llength $feeds] feed buffers and $best_stages stages from the SRAM branch's tap: [format %+.3f $before] to [format %+.3f [channel_offset $channel_buffers]] ns about the mean"
}

# setup, in the functional mode as sign-off times it
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_CTS) -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]

# hold, both corners and both modes, with the delay cells freed
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_CTS) -verbose
set_dont_use $::env(HOLD_BUFFER_CELLS)

detailed_placement
check_placement -verbose

# cells added by the branch and repair need their supply pins joined too
global_connect
