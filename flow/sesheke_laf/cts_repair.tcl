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

proc is_tree_buffer {iterm} {
  expr {$iterm ne "" && [[[$iterm getInst] getMaster] getName] in $::env(CTS_BUF_LIST)}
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
# that the group's arrival stays near the tree's.
proc tree_parent {net} {
  set driver [clock_driver $net]
  if {![string match clknet_* [$net getName]] || ![is_tree_buffer $driver]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set added 0
proc add_clock_buffer {source x y} {
  upvar added added
  set buffer [odb::dbInst_create [laf_block] [[ord::get_db] findMaster sg13g2_buf_8] clock_leaf_$added]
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
    }
    set source [add_clock_buffer $source $gx $gy]
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $source
    }
  }
}
utl::info FLW 927 "$added buffers added for sinks far from every leaf buffer"
estimate_parasitics -placement

# partitions against the top's registers
# A partition's registers are clocked later than its pin by the insertion
# delay of its view. Sign-off holds the registers on port paths, partitions
# included, to 500 ps of the mean, so a tree that leaves a partition further
# off stops here.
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

set worst 0.0
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival core_clk $corner]
  set insertion [view_insertion $corner]
  set words {}
  foreach partition [insts_of_master link_partition] {
    set vertex [lindex [[get_pins [$partition getName]/core_clk] vertices] 0]
    set pin [expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner]}]
    set offset [expr {$pin + $insertion - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    lappend words [format "%s %+.3f" [$partition getName] $offset]
  }
  utl::info FLW 933 "$corner: registers at [format %.3f $mean] ns, partitions against them [join $words {, }]"
}
if {$worst > 0.5} {
  utl::error FLW 934 "a partition's registers are [format %.3f $worst] ns from the top's"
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

# cells added by the split and repair need their supply pins joined too
global_connect
