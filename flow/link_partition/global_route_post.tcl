# the layer RC trials' spacing rule for long nets, with LONG_NET_RULE = 1
if {$::env(LONG_NET_RULE)} {
  source $::env(LAF_ROOT)/flow/link_partition/long_net_route.tcl
}

# electrical repair after the last incremental route
# The stock repair runs before the incremental routes that follow it. In run
# 42 those routes took SRAM data nets round the channel's west mouth (1.5 mm
# against 0.2 mm), and the global routes ended with 0.80 ns of slew at
# u_store0's A_DIN[7] against 0.595 and 0.33 pF on a read_word register
# against 0.30, which detailed routing kept. The repair runs again on the
# final global routes, until none is left or three rounds have run. The
# tree's nets and cells are held, since a repair there unbalanced the tree
# (0.39 ns of spread against 0.26 in a trial on run 41's partition).
set clock_nets {}
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend clock_cells [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$violators == 0} {
    break
  }
  utl::info FLW 988 "round $round: $violators slew or capacitance violators on the global routes"
  global_route -start_incremental
  set_dont_touch [concat $clock_nets $clock_cells]
  repair_design -slew_margin 30 -cap_margin 15
  unset_dont_touch [concat $clock_nets $clock_cells]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
utl::info FLW 989 "[expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]\
  slew or capacitance violators left on the global routes"

source $::env(LAF_ROOT)/flow/lib/clock_slew_report.tcl
source $::env(LAF_ROOT)/flow/lib/grt_unhold.tcl

# slew into the gates that drive the SRAMs
# A gate's output slew follows its input's, and repair_design mends only the
# net whose pin is over its limit. In run 54 u_store1's write enable left its
# nor2b_1 at 0.61 ns against the macro's 0.595, because the test_mode buffer
# ahead of that gate drove 0.19 pF at 1.18 ns, under the cells' 2.5 ns, and
# every repair round left it. Where an SRAM pin is over the macro's lowest
# limit less the repair's margin, each input of its driver that is slower
# than the pin gets a buffer of its own beside the driver.
set handle [open [lsearch -inline $::env(SLOW_LIB_FILES) *RM_IHPSG13_2P_256x32*]]
set limits [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $handle]]
close $handle
set sram_target [expr {[tcl::mathfunc::min {*}[lmap {match value} $limits {set value}]] \
  * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set slow_inputs {}
set fed [dict create]
foreach sram [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew [pin_slew [get_pins [$sram getName]/[[$iterm getMTerm] getName]]]
    set driver [signal_driver $net]
    if {$slew <= $sram_target || $driver eq "" || [dict exists $fed [$driver getId]]} {
      continue
    }
    dict set fed [$driver getId] 1
    set gate [$driver getInst]
    foreach input [$gate getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"
          && [pin_slew [get_pins [$gate getName]/[[$input getMTerm] getName]]] > $slew} {
        lappend slow_inputs $input
      }
    }
  }
}

# the timing graph is read in full before the first edit
set feeds {}
global_route -start_incremental
foreach input $slow_inputs {
  set buffer [odb::dbInst_create [laf_block] [[ord::get_db] findMaster sg13g2_buf_2] sram_feed_[llength $feeds]]
  lassign [$input getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create [laf_block] sram_feed_net_[llength $feeds]]
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $feed_net
  [$buffer findITerm X] connect $feed_net
  lappend feeds [[$input getInst] getName]/[[$input getMTerm] getName]
}
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 993 "[llength $feeds] buffers ahead of SRAM pin drivers' inputs slower than their pins over\
  [format %.3f $sram_target] ns: [join $feeds {, }]"
