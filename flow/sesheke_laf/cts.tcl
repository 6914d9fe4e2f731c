# clock pin of the partitions' views
# The tree builder balances the partitions' clock pins against the top's
# registers with the insertion delay of their timing views. A view written
# from a partition without its tree gives the whole clock net as the pin's
# capacitance (10.7 pF from the placed partition), under which the tree
# builder added 542 delay buffers and clocked the top's registers 17 ns late.
# Such a view stops the stage here. A routed partition's pin loads its root
# wire and two root buffers (0.186 pF in run 12).
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *link_partition* [file tail $lib]]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first {pin("core_clk")} $text]
    set pin [string range $text $start [expr {$start + 1500}]]
    if {$start < 0 || ![regexp {capacitance\s*:\s*([0-9.]+)} $pin -> load]
        || ![regexp {max_clock_tree_path[^v]*values\("([0-9.]+)"} $pin -> insertion]} {
      utl::error FLW 930 "no core_clk capacitance or insertion delay in [file tail $lib]"
    }
    if {$load > 1.0} {
      utl::error FLW 931 "core_clk of [file tail $lib] loads [format %.3f $load] pF, a partition without its tree"
    }
    utl::info FLW 932 "$corner view: core_clk [format %.1f [expr {$load * 1000}]] fF, insertion delay $insertion ns"
  }
}

# root buffer at the core_clk pin
# The port lies on the west edge, 2 mm from the middle of its sinks, where the
# tree builder puts its root. Driven by the constraints' sg13g2_buf_4, that
# wire reached clkbuf_0_core_clk/A at 612 ps (sign-off of run 20). The port
# now drives one sg13g2_buf_16 at the pin, and a repeater every 700 um takes
# the clock to the middle, so the tree is built below the last repeater and
# every sink sees the same trunk.
proc add_trunk_buffer {name x y source} {
  set buffer [odb::dbInst_create [laf_block] [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create [laf_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  return $output
}

# clock nets ahead of the tree
# Only the global router types the clock nets, and with no routability pass
# in global placement it has not run yet. The ports' nets and the clock
# gates' outputs are the whole clock network before the tree.
foreach name {core_clk hclk} {
  [[[laf_block] findBTerm $name] getNet] setSigType CLOCK
}
foreach inst [[laf_block] getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    [$gated getNet] setSigType CLOCK
  }
}

set port [[laf_block] findBTerm core_clk]
set port_net [$port getNet]
set sinks [$port_net getITerms]

# The builder moves each clock gate on the root net to the middle of its own
# sinks, but it looks for them only on the net of the clock's port and stops
# at a buffer. Behind the trunk they stayed where placement left them, up to
# 1 mm from their sinks (1.35 ns at u_cal/g_slice[3].u_gate/u_cell/GCLK in a
# trial), so they are moved here as the builder would have.
set gates 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  set output [$gate getFirstOutput]
  if {[$gate isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set load_xs [lmap load $loads {lindex [$load getAvgXY] 1}]
  set load_ys [lmap load $loads {lindex [$load getAvgXY] 2}]
  $gate setLocation [expr {([tcl::mathfunc::min {*}$load_xs] + [tcl::mathfunc::max {*}$load_xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$load_ys] + [tcl::mathfunc::max {*}$load_ys]) / 2}]
  incr gates
}
set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

set pin [$port getBBox]
set start_x [expr {[$pin xMax] + [dbu 2.0]}]
set start_y [expr {[$pin yCenter] - [dbu 2.0]}]
set trunk [add_trunk_buffer clock_port_buffer $start_x $start_y $port_net]
set distance [expr {abs($middle_x - $start_x) + abs($middle_y - $start_y)}]
set repeaters [expr {int(ceil($distance / [dbu 700.0]))}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / $repeaters}]
  set trunk [add_trunk_buffer clock_trunk_$index [expr {$start_x + ($middle_x - $start_x) * $fraction}] \
    [expr {$start_y + ($middle_y - $start_y) * $fraction}] $trunk]
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $trunk
}
utl::info FLW 935 "core_clk: $gates clock gates moved to their sinks, buffer at the pin and $repeaters repeaters over [format %.0f [microns $distance]] um to the sinks' middle"
