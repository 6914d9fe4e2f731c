# constraints again, now on the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# fanout of 8 on the tree too
# Where a gated tree is small, the builder can drive up to 16 leaf buffers
# from its first buffer. Those loads are split into groups of 8, in x order,
# each group behind a buffer of its own.
set max_fanout $::env(MAX_FANOUT)
set split 0
foreach inst [[laf_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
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

# long leaves
# The register tree's sink region is a strip forty times wider than high,
# and the builder splits it across as often as along, so a leaf buffer can
# drive sinks far along the strip (run 16: 1.8 mm to u_timer/xing_rephase[3],
# 640 ps of clock slew at the typical corner). Such a sink moves to the
# nearest leaf buffer of the same tree that has room for it, which has the
# same depth and a balanced arrival.
set reach [expr {400.0 * [[laf_block] getDbUnitsPerMicron]}]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# the tree's own buffers, and the 16x repeaters added below
proc is_tree_buffer {iterm} {
  expr {$iterm ne "" && [[[$iterm getInst] getMaster] getName] in [concat $::env(CTS_BUF_LIST) sg13g2_buf_16]}
}

# the builder names its own nets clknet_*, below the net it was given
proc tree_root {net} {
  while {[string match clknet_* [$net getName]]} {
    set driver [clock_driver $net]
    if {![is_tree_buffer $driver]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ni $::env(CTS_BUF_LIST)} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set leaves {}
foreach net [[laf_block] getNets] {
  set driver [clock_driver $net]
  if {[$net getSigType] ne "CLOCK" || ![is_tree_buffer $driver] || [llength [leaf_sinks $net]] == 0} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  dict set leaves [$net getName] [list $net [tree_root $net] $x $y \
    [expr {[llength [$net getITerms]] - 1}]]
}

set moved 0
dict for {name leaf} $leaves {
  lassign $leaf net root dx dy
  foreach sink [leaf_sinks $net] {
    lassign [$sink getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance <= $reach} {
      continue
    }
    set best ""
    dict for {other candidate} $leaves {
      lassign $candidate other_net other_root ox oy loads
      set d [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$other ne $name && $other_root eq $root && $loads < $max_fanout && $d < $distance} {
        set best $other
        set distance $d
      }
    }
    if {$best eq ""} {
      continue
    }
    set target [dict get $leaves $best]
    $sink disconnect
    $sink connect [lindex $target 0]
    dict set leaves $best [lreplace $target 4 4 [expr {[lindex $target 4] + 1}]]
    incr moved
  }
}
utl::info FLW 926 "$moved clock sinks moved to a nearer leaf buffer of their tree"

# Sinks with no such buffer near them are grouped along the strip, and each
# group gets a buffer at its centre, fed through a repeater every 400 um.
# The chain starts as many tree levels above the leaf as it has buffers, so
# that the group's arrival stays near the tree's. The chain's buffers are
# 16x, since an 8x one at the end of 400 um read 0.2205 ns at its input
# after extraction (clock_leaf_33, trial on run 23's views).
# The repeater step below leaves the chain's hops alone. It measured hops of
# 393 to 397 um from pin to pin as just over the reach and split each one,
# so that u_core_reset's chain had ten buffers for 2 mm and its registers
# came 0.421 ns after the mean at sign-off (run 29). Hops of at most 90% of
# the reach instead added a buffer to other chains, and the port registers
# that this made late were taken one buffer up onto a gated tree's net,
# which then drove 28 loads.
set chain_buffers [dict create]
# The builder's balance chains (delaynet_*) count as tree levels too, or a
# chain below one starts at the leaf itself.
proc tree_parent {net} {
  set driver [clock_driver $net]
  if {![regexp {^(clknet|delaynet)_} [$net getName]] || ![is_tree_buffer $driver]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set added 0
proc add_clock_buffer {source x y} {
  upvar added added
  set buffer [odb::dbInst_create [laf_block] [[ord::get_db] findMaster sg13g2_buf_16] clock_leaf_$added]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create [laf_block] clock_leaf_net_$added]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  incr added
  return $output
}

dict for {name leaf} $leaves {
  lassign $leaf net root dx dy
  set far {}
  foreach sink [leaf_sinks $net] {
    lassign [$sink getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far [list $x $y $sink]
    }
  }
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $far] {
    if {[llength $group] > 0 && ([lindex $sink 0] - [lindex $group 0 0] > $reach
        || [llength $group] >= $max_fanout)} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  foreach group $groups {
    set gx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group])}]
    set gy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
    set hops [expr {int((abs($gx - $dx) + abs($gy - $dy)) / $reach)}]
    set source $net
    for {set level 0} {$level <= $hops} {incr level} {
      set parent [tree_parent $source]
      if {$parent eq "" || [tree_parent $parent] eq ""} {
        break
      }
      set source $parent
    }
    lassign [[clock_driver $source] getAvgXY] found sx sy
    set hops [expr {int((abs($gx - $sx) + abs($gy - $sy)) / $reach)}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set fraction [expr {double($hop) / ($hops + 1)}]
      set source [add_clock_buffer $source [expr {$sx + ($gx - $sx) * $fraction}] \
        [expr {$sy + ($gy - $sy) * $fraction}]]
      dict set chain_buffers [[[clock_driver $source] getInst] getName] 1
    }
    set source [add_clock_buffer $source $gx $gy]
    dict set chain_buffers [[[clock_driver $source] getInst] getName] 1
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $source
    }
  }
}
utl::info FLW 927 "$added buffers added for sinks far from every leaf buffer"
estimate_parasitics -placement

# 16x buffers where the reach needs them
source $::env(LAF_ROOT)/flow/lib/clock_buffers.tcl
utl::info FLW 985 "[downsize_clock_buffers 250] clock buffers on nets within 250 um set to sg13g2_buf_8"
estimate_parasitics -placement

# a buffer at each partition's clock pin
# The tree's leaf wire ran to the partition's pin and the antenna cell beside
# it, 0.186 pF of view load at the end of up to 620 um (run 20: 595 ps at
# u_part0/core_clk at sign-off). Each pin now gets a buffer of its own just
# outside the partition, a little east of the antenna cell's place, so that
# the leaf wire ends on a buffer input.
proc insert_clock_buffer {name sink x y} {
  set buffer [odb::dbInst_create [laf_block] [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [laf_block] ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$sink getNet]
  $sink disconnect
  $sink connect $net
  [$buffer findITerm X] connect $net
  return $buffer
}

foreach partition [insts_of_master link_partition] {
  set clock_pin [$partition findITerm core_clk]
  lassign [box_of_inst $partition] px0 py0 px1 py1
  lassign [rect_microns [$clock_pin getBBox]] x0 y0 x1 y1
  insert_clock_buffer [$partition getName]_clock_buffer $clock_pin [expr {($x0 + $x1) / 2 + 3.0}] [expr {$py1 + 1.0}]
}
estimate_parasitics -placement

# repeaters on long tree wires
# The builder groups the partitions' pins and the clock gates 2.9 mm wide,
# so some of its buffers drive a load 600 to 800 um away (clkbuf_1_1_4 to a
# leaf buffer, a leaf buffer to the pins of u_part0 and u_part1), and such a
# wire read 295 ps on the global routes (run 20: clkbuf_leaf_5_core_clk/A).
# Every load further than the reach from its tree buffer gets a repeater
# halfway. In a trial, an sg13g2_buf_16 on the driver instead made that
# branch 0.2 ns early, and the clock gates on it lost as much on their
# enable paths.
# A 16x driver reaches as far as the tree builder's spacing (the plan's
# Clocking section).
set reach_16 [expr {600.0 * [[laf_block] getDbUnitsPerMicron]}]
set repeated 0
foreach net [[laf_block] getNets] {
  set driver [clock_driver $net]
  if {[$net getSigType] ne "CLOCK" || ![is_tree_buffer $driver]
      || [regexp {^clock_(port_buffer|trunk_[0-9]+)$} [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set driver_reach [expr {[[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16" ? $reach_16 : $reach}]
  foreach load [$net getITerms] {
    lassign [$load getAvgXY] found x y
    if {![$load isInputSignal] || abs($x - $dx) + abs($y - $dy) <= $driver_reach
        || [dict exists $chain_buffers [[$load getInst] getName]]} {
      continue
    }
    set output [add_clock_buffer $net [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]]
    $load disconnect
    $load connect $output
    incr repeated
  }
}
utl::info FLW 936 "$repeated repeaters added on tree wires longer than [format %.0f [microns $reach]] um from an 8x driver or [format %.0f [microns $reach_16]] um from a 16x one"
estimate_parasitics -placement

proc view_insertion {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *link_partition* [file tail $lib]]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set pin [string range $text [string first {pin("core_clk")} $text] end]
      regexp {max_clock_tree_path[^v]*values\("([0-9.]+)"} $pin -> insertion
      return $insertion
    }
  }
}

# late branches
# The builder balances its tree before the 16x buffers come down to 8x, and
# the map's gated subtrees came up to 0.41 ns after the mean (run 41). The
# registers' mean must stay at the latest partition's registers, or the
# partition balance below cannot reach them, so the step stops 50 ps under
# that.
set partition_registers 0.0
sta::worst_slack_cmd max
foreach partition [insts_of_master link_partition] {
  set vertex [lindex [[get_pins [$partition getName]/core_clk] vertices] 0]
  set pin [expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk slow]}]
  set partition_registers [expr {max($partition_registers, $pin + [view_insertion slow])}]
}
utl::info FLW 987 "[take_out_late_balance_buffers 0.06 $max_fanout [expr {$partition_registers - 0.05}]]\
  balance buffers taken out of late branches"

# register tree against the gated registers
# The builder delays its register tree until the tree's registers meet the
# clock gates' pins, which it balances 0.4 to 0.9 ns ahead of the gated
# registers behind them. In a trial that left the port registers on the
# tree from -0.2 to +0.4 ns about the mean on the global routes, the late
# end being u_core_reset on a long leaf chain. Buffers come off the top of
# the tree's delay chain, one at a time, while its registers are later than
# 150 ps ahead of the mean of all registers at the slow corner, which
# centres the port registers within the 300 ps of sign-off.
proc register_tree_offset {top} {
  lassign [::clock_arrival::measure core_clk] name registers means
  set below [dict create]
  foreach pin [get_fanout -from [get_pins [$top getName]/X] -flat -endpoints_only] {
    dict set below [get_full_name $pin] 1
  }
  set times {}
  dict for {pin corners} $registers {
    if {[dict exists $below [get_full_name $pin]]} {
      lappend times [dict get $corners slow]
    }
  }
  return [expr {1e9 * ([tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means slow])}]
}

set removed 0
foreach top [[laf_block] getInsts] {
  if {![string match clkbuf_regs_* [$top getName]]} {
    continue
  }
  while {[register_tree_offset $top] > -0.15} {
    set chain {}
    set net [[$top findITerm A] getNet]
    while {[set driver [clock_driver $net]] ne "" && [string match delaybuf_* [[$driver getInst] getName]]
           && [llength [$net getITerms]] == 2} {
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$chain eq {}} {
      break
    }
    set first [lindex $chain 0]
    set input [[$first findITerm A] getNet]
    set output [[$first findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    incr removed
  }
  utl::info FLW 942 "[$top getName]: $removed delay buffers taken off, its registers\
    [format %+.3f [register_tree_offset $top]] ns from the mean at the slow corner"
}

# partitions against the top's registers
# A partition's registers are clocked later than its pin by the insertion
# delay of its view. The port budgets take them and the top's registers as
# clocked at the same mean, with 0.2 ns kept for what the balance leaves
# over, so a tree that leaves a partition further off stops here.

set means [dict create]
set insertions [dict create]
foreach corner $::env(CORNERS) {
  dict set means $corner [mean_clock_arrival core_clk $corner]
  dict set insertions $corner [view_insertion $corner]
}

proc partition_offset {partition corner means insertions} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [$partition getName]/core_clk] vertices] 0]
  set pin [expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner]}]
  return [expr {$pin + [dict get $insertions $corner] - [dict get $means $corner]}]
}

# late partitions clocked from higher up the tree
# With the partitions' root buffer at their pin, the views' clock pin loads
# 20 fF, and the builder put the partitions' registers 0.18 to 0.38 ns
# behind the top's at the slow corner (trial on run 23's views). A late
# partition's pin buffer is fed from the net one tree buffer up, one level
# at a time, while its slow-corner offset is above 50 ps and that net has
# room under the fanout limit. A buffer left
# without loads goes, and a new feed longer than the reach gets a repeater
# halfway.
set raised 0
foreach partition [insts_of_master link_partition] {
  set sink [[[laf_block] findInst [$partition getName]_clock_buffer] findITerm A]
  for {set count 0} {$count < 4 && [partition_offset $partition slow $means $insertions] > 0.05} {incr count} {
    set net [$sink getNet]
    set driver [clock_driver $net]
    if {![is_tree_buffer $driver]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[clock_loads $parent] >= $max_fanout} {
      break
    }
    $sink disconnect
    $sink connect $parent
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    incr raised
  }
  if {$count == 0} {
    continue
  }
  lassign [[clock_driver [$sink getNet]] getAvgXY] found dx dy
  lassign [$sink getAvgXY] found x y
  if {abs($x - $dx) + abs($y - $dy) > $reach} {
    set output [add_clock_buffer [$sink getNet] [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]]
    $sink disconnect
    $sink connect $output
    estimate_parasitics -placement
  }
}
utl::info FLW 944 "$raised tree levels taken off the partitions' clock paths"

# The builder balanced the pins before their buffers were there, and in a
# trial the global routes put the registers another 60 to 100 ps behind the
# pins at the slow corner. A partition whose slow-corner offset is below
# -50 ps gets delay buffers ahead of its pin buffer, one at a time, up to four.
set delays 0
foreach partition [insts_of_master link_partition] {
  set sink [[[laf_block] findInst [$partition getName]_clock_buffer] findITerm A]
  lassign [box_of_inst [$sink getInst]] x0 y0 x1 y1
  for {set count 0} {$count < 4 && [partition_offset $partition slow $means $insertions] < -0.05} {incr count} {
    set delay [insert_clock_buffer [$partition getName]_clock_delay_$count $sink [expr {$x1 + 3.0}] $y0]
    set sink [$delay findITerm A]
    lassign [box_of_inst $delay] x0 y0 x1 y1
    estimate_parasitics -placement
    incr delays
  }
}
utl::info FLW 937 "$delays delay buffers added ahead of the partitions' pin buffers"

set worst 0.0
foreach corner $::env(CORNERS) {
  set words {}
  foreach partition [insts_of_master link_partition] {
    set offset [partition_offset $partition $corner $means $insertions]
    set worst [expr {max($worst, abs($offset))}]
    lappend words [format "%s %+.3f" [$partition getName] $offset]
  }
  utl::info FLW 933 "$corner: registers at [format %.3f [dict get $means $corner]] ns, partitions against them [join $words {, }]"
}
if {$worst > 0.2} {
  utl::error FLW 934 "a partition's registers are [format %.3f $worst] ns from the top's"
}

# port registers against the mean
# The clock report of sign-off holds every register on a port path within
# 300 ps of the mean. The five furthest off are listed here, in the
# functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set port_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled] {
  if {[dict exists $data_pins [get_full_name $pin]]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
  if {![catch {get_cells -of_objects $pin} register] && [llength $register]} {
    dict set port_registers [get_full_name $register] 1
  }
}
proc report_port_registers {port_registers} {
  lassign [::clock_arrival::measure core_clk] name registers register_means
  foreach corner $::env(CORNERS) {
    set offsets {}
    dict for {pin corners} $registers {
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        set offset [expr {1e9 * ([dict get $corners $corner] - [dict get $register_means $corner])}]
        lappend offsets [list [expr {abs($offset)}] [get_full_name $pin] $offset]
      }
    }
    set furthest [lrange [lsort -real -decreasing -index 0 $offsets] 0 4]
    utl::info FLW 938 "$corner: [llength $offsets] port registers, furthest from the mean\
      [join [lmap entry $furthest {format "%s %+.3f" [lindex $entry 1] [lindex $entry 2]}] {, }]"
  }
  return [list $registers $register_means]
}
lassign [report_port_registers $port_registers] registers register_means

# port registers held near the mean
# After routing the port registers lay about 1.6 times as far from the mean
# as on the placement estimate here (trial on run 23's views:
# u_cal/cal_trigger at -0.283 ns at the tree and -0.464 ns at sign-off,
# against the clock report's 300 ps). A port register more than 150 ps early
# at the slow corner gets delay buffers ahead of its clock pin, one at a
# time and up to three, and one more than 150 ps late takes its clock from
# one tree buffer up where that net has room under the fanout limit.
proc register_offset {pin means} {
  sta::worst_slack_cmd max
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk slow]
  return [expr {1e9 * ($arrival - [dict get $means slow])}]
}

# early gated port registers
# A map slice's gate drives over a hundred port registers. In run 42 the
# slices came more than 150 ps early, and the step below gave 193 of their
# registers 462 delay buffers, which crowded the strip until the
# global-route stage's legalizer stopped. A gate whose port registers are
# early on average gets delay buffers ahead of its clock pin instead, one at
# a time and up to three, while their mean is more than 150 ps early.
set pins_by_name [dict create]
dict for {pin corners} $registers {
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    dict set pins_by_name [get_full_name $pin] $pin
  }
}
set gate_delays 0
foreach gate [[laf_block] getInsts] {
  if {[[$gate getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set pins {}
  foreach name [registers_below $gated] {
    if {[dict exists $pins_by_name $name]} {
      lappend pins [dict get $pins_by_name $name]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set sink [$gate findITerm CLK]
  lassign [box_of_inst $gate] x0 y0 x1 y1
  for {set count 0} {$count < 3} {incr count} {
    set offsets [lmap pin $pins {register_offset $pin $register_means}]
    if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] >= -0.15} {
      break
    }
    # The name keeps no escape or dot: run 54's extraction wrote
    # u_map_g_slice\_0\_\.u_gate_u_cell_clock_delay_0_net, which its own
    # reader then refused (STA-1670).
    set name [string map {\\ "" / _ [ _ ] _ . _} [$gate getName]]_clock_delay_$count
    set delay [insert_clock_buffer $name $sink [expr {$x0 - 4.0}] $y0]
    set sink [$delay findITerm A]
    estimate_parasitics -placement
    incr gate_delays
  }
}
utl::info FLW 946 "$gate_delays delay buffers ahead of clock gates whose port registers were early"

set delayed 0
set raised_registers 0
dict for {pin corners} $registers {
  set register [get_cells -of_objects $pin]
  if {![dict exists $port_registers [get_full_name $register]]} {
    continue
  }
  set sink [sta::sta_to_db_pin $pin]
  set offset [register_offset $pin $register_means]
  if {$offset > 0.15} {
    set driver [clock_driver [$sink getNet]]
    if {[is_tree_buffer $driver] && [clock_loads [[[$driver getInst] findITerm A] getNet]] < $max_fanout} {
      $sink disconnect
      $sink connect [[[$driver getInst] findITerm A] getNet]
      estimate_parasitics -placement
      incr raised_registers
    }
    continue
  }
  lassign [box_of_inst [$sink getInst]] x0 y0 x1 y1
  for {set count 0} {$count < 3 && $offset < -0.15} {incr count} {
    set name [string map {\\ "" / _ [ _ ] _ $ _ . _} [get_full_name $register]]_clock_delay_$count
    set delay [insert_clock_buffer $name $sink [expr {$x1 + 1.0}] $y0]
    set sink [$delay findITerm A]
    estimate_parasitics -placement
    set offset [register_offset $pin $register_means]
    incr delayed
  }
}
utl::info FLW 945 "$delayed delay buffers ahead of early port registers, $raised_registers late ones clocked one buffer up"
report_port_registers $port_registers

# early clock for the clock gates' enables
# A clock gate's enable is checked at the gate's clock pin, which the builder
# puts 0.4 to 0.9 ns ahead of the registers behind it. With the tree
# balanced to the mean these paths fell to 45 ps of slack on the global
# routes in a trial (run 20: 201 ps). Every register that launches an enable,
# port registers apart, takes its clock from the net one buffer up the tree,
# about 130 ps earlier, where that net has room under the fanout limit. In
# run 54 the move gave two of the register tree's buffers 13 and 9 loads,
# against the limit of 8. The hold repair below covers its other paths.
set gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  lappend gate_pins [get_pins [get_full_name $gate]/GATE]
}
set launchers 0
set crowded 0
foreach pin [get_fanin -to $gate_pins -flat -startpoints_only -trace_arcs enabled] {
  if {[catch {get_cells -of_objects $pin} register] || ![llength $register]
      || [get_property $register ref_name] eq "sg13g2_slgcp_1"
      || [dict exists $port_registers [get_full_name $register]]} {
    continue
  }
  set clock_pin [sta::sta_to_db_pin $pin]
  set driver [clock_driver [$clock_pin getNet]]
  if {![is_tree_buffer $driver]} {
    continue
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {[clock_loads $upper] >= $max_fanout} {
    incr crowded
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  incr launchers
}
utl::info FLW 943 "$launchers registers launching clock-gate enables clocked one buffer earlier,\
  $crowded left where the net above was at the fanout limit"
unset_case_analysis [get_ports {scan_en test_mode}]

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

# cells added by the split and repair need their supply pins joined too
global_connect

# a spacing rule on clock wires beyond a 16x buffer's reach
# The reach takes a wire's capacitance from the layer table, which counts an
# average share of coupling. In run 45 the feed of u_part3's pin buffer ran
# 956 um on Metal5 with 79% of its capacitance to neighbours, twice the
# share on u_part0's feed of about the same length, and read 248 ps at the
# buffer's input at sign-off, against 185 ps there and a limit of 220. The
# builder gives its root nets a rule that keeps the next track free. Every
# clock net whose pins span more than the reach and that has no rule gets
# the same spacing.
set spaced_rule [[laf_block] findNonDefaultRule clock_spacing]
if {$spaced_rule eq "NULL"} {
  create_ndr -name clock_spacing -width *1 -spacing *2
  set spaced_rule [[laf_block] findNonDefaultRule clock_spacing]
}
set spaced {}
foreach net [[laf_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $reach_16} {
    $net setNonDefaultRule $spaced_rule
    lappend spaced [format "%s %.0f" [$net getName] [microns $span]]
  }
}
utl::info FLW 992 "[llength $spaced] clock nets longer than [format %.0f [microns $reach_16]] um given twice the spacing: [join $spaced {, }]"

# clock nets over the fanout limit, which sign-off counts on the tree too
set crowded_nets {}
foreach net [[laf_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_loads $net] > $max_fanout} {
    lappend crowded_nets "[$net getName] [clock_loads $net]"
  }
}
if {$crowded_nets ne {}} {
  utl::warn FLW 994 "[llength $crowded_nets] clock nets over a fanout of $max_fanout: [join $crowded_nets {, }]"
}

# clock pin slews at the slow corner
# OpenSTA gives no command that returns a clock's limit, so the constraints'
# clock-path limit is read back from write_sdc, as the sign-off check does.
estimate_parasitics -placement
close [file tempfile written .sdc]
write_sdc $written
set handle [open $written]
set limits {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_max_transition .*-clock_path.* ([0-9.]+) \[get_clocks} $line -> limit]} {
    lappend limits $limit
  }
}
close $handle
file delete $written
if {$limits eq {}} {
  utl::error FLW 939 "the constraints set no clock-path max transition"
}
set limit [tcl::mathfunc::min {*}$limits]
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend slews [list [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
utl::info FLW 940 "[llength $slews] clock pins, $over over [format %.3f $limit] ns, slowest\
  [join [lmap entry [lrange $slews 0 4] {format "%s %.3f" [lindex $entry 1] [lindex $entry 0]}] {, }]"
if {$over > 0} {
  utl::warn FLW 941 "$over clock pins exceed the clock-path limit of [format %.3f $limit] ns"
}
