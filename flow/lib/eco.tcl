source $::env(LAF_ROOT)/flow/lib/laf.tcl

# session: the final database, one mode, sign-off's extraction per corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT_DB)

set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(ECO_DIR)

# the route stage's own rules for the router (cut spacing)
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}

# The router's checker leaves its copy of the design in the session, and a
# later route would start from it, so the layout as read is checked in a
# session of its own.
if {$::env(ECO_PASS) eq "check"} {
  foreach net [[laf_block] getNets] {
    $net clearGuides
  }
  set die [[laf_block] getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    -output_file $::env(ECO_DIR)/input_drc.rpt -marker_name eco_input
  exit
}

# The timer counts an antenna diode as a load, and sign-off does not. In
# run 12 repair_design took 15 nets with eight loads and a diode for fanout
# misses and split them with sg13g2_buf_1 cells at the driver. Such nets are
# kept from repair_design (dont_touch), and fanout is counted as sign-off
# counts it, on the outputs of cells with a Liberty limit. A net that the
# mode holds constant is not counted either, as in sign-off: the top's scan
# enable tree (net8670, nine loads) read as a fanout miss in run 29 and set
# off a hold repair that sign-off's slack did not call for.
proc fanout_misses {} {
  set ::diode_fanout {}
  set misses 0
  foreach net [[laf_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getName] in $::env(ECO_DIODE_CELLS)} {
          incr diodes
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $::env(MAX_FANOUT)} {
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
    }
    if {$loads - $diodes > $::env(MAX_FANOUT)} {
      incr misses
    } elseif {$loads > $::env(MAX_FANOUT)} {
      lappend ::diode_fanout $net
    }
  }
  return $misses
}

proc read_extraction {pattern} {
  foreach corner $::env(CORNERS) {
    set spef [glob [string map [list CORNER $corner] $pattern]]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

# Each line goes to the log and to the figures file, which the stage's
# record and the check round read.
proc figures {tag} {
  set line [list $tag]
  set misses 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    lappend line setup_$corner [format %.3f $setup] hold_$corner [format %.3f $hold]
    if {("setup" in $::env(ECO_REPAIRS) && $setup < 0) || ("hold" in $::env(ECO_REPAIRS) && $hold < 0)} {
      incr misses
    }
  }
  set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [fanout_misses]]
  lappend line slew [lindex $electrical 0] capacitance [lindex $electrical 1] fanout [lindex $electrical 2]
  if {"electrical" in $::env(ECO_REPAIRS)} {
    incr misses [tcl::mathop::+ {*}$electrical]
  }
  lappend line misses $misses
  utl::info FLW 950 [join $line]
  set out [open $::env(ECO_DIR)/figures.txt a]
  puts $out [join $line]
  close $out
  return $misses
}

# a net with a rule of its own wider than the layer's
proc wide_rule_net {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      return 1
    }
  }
  return 0
}

# markers of a router's report, less those on one net under its own wide rule
proc counted_markers {file} {
  set count 0
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {srcs:(.*)} $line -> text]} {
      # the report escapes brackets and slashes as the database's names do,
      # so the sources are split as text, not as a Tcl list
      set sources [regexp -all -inline {\S+} $text]
      set net ""
      if {[llength $sources] == 1 && [regexp {^net:(.*)$} [lindex $sources 0] -> name]} {
        set net [[laf_block] findNet $name]
      }
      if {$net eq "" || $net eq "NULL" || ![wide_rule_net $net]} {
        incr count
      }
    }
  }
  close $in
  return $count
}

# The clock tree's non-default rules ask twice the kit's spacing of the tree
# roots' wires. A router in a new session holds the wires that it did not
# route to them, up to the pins, and marked 3,267 spacing errors on run 16's
# untouched partition, every one on such a net, which sign-off's check of the
# LEF's spacing passes. The rules are lifted from the nets that keep their
# wires while the router runs, so that its count shows only what it can mend.
proc route_again {nets} {
  set lifted {}
  foreach net [[laf_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $nets [$net getName]]} {
      lappend lifted $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  detailed_route -output_drc $::env(ECO_DIR)/route_drc_$::env(ECO_PASS).rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  foreach {net rule} $lifted {
    $net setNonDefaultRule $rule
  }
  set markers [counted_markers $::env(ECO_DIR)/route_drc_$::env(ECO_PASS).rpt]
  set antennas [check_antennas]
  utl::info FLW 954 "[expr {[llength $lifted] / 2}] non-default rules lifted, $markers markers and $antennas antenna nets after the route"
  set out [open $::env(ECO_DIR)/route.txt a]
  puts $out "$::env(ECO_PASS) markers $markers antennas $antennas"
  close $out
}

# One detailed route per session. A second route in the session of run 18
# started from the router's own copy of the first, doubled its marker count
# and left five nets open, so each antenna repair reads the written result
# in a session of its own.
if {$::env(ECO_PASS) eq "antenna"} {
  remove_fillers
  set places [dict create]
  foreach inst [[laf_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  repair_antennas

  # Only the nets of new diodes are routed again, on the guides that the
  # repair gave them.
  set nets [dict create]
  foreach inst [[laf_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    } elseif {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      utl::error FLW 959 "antenna repair moved $name, whose nets keep wires that no longer reach it"
    }
  }
  foreach net [[laf_block] getNets] {
    if {![dict exists $nets [$net getName]]} {
      $net clearGuides
    } elseif {[llength [$net getGuides]] == 0} {
      utl::error FLW 960 "antenna repair left [$net getName] with no guide"
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 952 "[dict size $nets] nets to route again"
  route_again $nets
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(ECO_OUTPUT_DB)
  exit
}

# Sign-off unescapes the slashes that the tree builder puts in names under
# a kept module, and its extraction names them so. They are unescaped while
# it is read, and escaped again for the flow's own extraction.
set renamed {}
foreach object [concat [[laf_block] getInsts] [[laf_block] getNets]] {
  set name [$object getName]
  if {[regsub -all {\\/} $name / plain]} {
    $object rename $plain
    lappend renamed $object $name
  }
}
file delete $::env(ECO_DIR)/figures.txt $::env(ECO_DIR)/route.txt
read_extraction $::env(ECO_SPEF)
foreach {object name} $renamed {
  $object rename $name
}
if {[figures signoff] == 0} {
  utl::info FLW 951 "no violation in sign-off's extraction, the layout passes unchanged"
  exit
}
report_checks -path_delay max -group_path_count 5 -format end > $::env(ECO_DIR)/before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(ECO_DIR)/before.rpt

proc inst_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
  }]
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [[laf_block] getInsts] {
  dict set before [$inst getName] [inst_state $inst]
}

# Electrical misses are mended first by a stronger driver of the same
# function, which leaves the net and its extraction as they are, so the
# timer's figure stays true. The cells of ECO_SIZE_CELLS may be taken,
# though the flow leaves them out, since an 8x driver left an SRAM address
# net that the router had run round the channel at 0.603 ns against 0.595
# (run 23, u_store1 A_ADDR[1]). repair_design takes what is left. It has no
# parasitics of its own here (EST-0027): a net that it creates is timed
# without wire until the routed result is extracted below, and estimating
# every net before reading the extraction over them stops it (EST-0104).
proc electrical_pins {} {
  set file $::env(ECO_DIR)/electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $in
  return [lsort -unique $pins]
}

proc size_up_electrical {} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach name [electrical_pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] $inst
      }
    }
    if {[dict size $drivers] == 0} {
      return
    }
    foreach inst [dict values $drivers] {
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
        continue
      }
      set stronger {}
      foreach cell [get_lib_cells */${stem}*] {
        set name [get_name $cell]
        if {[regexp "^${stem}(\\d+)\$" $name -> size] && $size > $drive
            && ($name ni $::env(DONT_USE_CELLS) || $name in $::env(ECO_SIZE_CELLS))} {
          lappend stronger [list $size $name]
        }
      }
      if {[llength $stronger] > 0} {
        set choice [lindex [lsort -integer -index 0 $stronger] 0 1]
        utl::info FLW 956 "[get_full_name $inst]: $master to $choice"
        replace_cell $inst $choice
      }
    }
  }
}

# repairs
remove_fillers
global_route -start_incremental
if {"electrical" in $::env(ECO_REPAIRS)} {
  size_up_electrical
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    foreach net $::diode_fanout {
      $net setDoNotTouch 1
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    foreach net $::diode_fanout {
      $net setDoNotTouch 0
    }
  }
}
if {"setup" in $::env(ECO_REPAIRS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
if {"hold" in $::env(ECO_REPAIRS)} {
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set_dont_use $::env(HOLD_BUFFER_CELLS)
}
figures predicted

# legalize, with only new and resized cells free to move
set locked {}
foreach inst [[laf_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized, moved or reconnected cell is routed again,
# and so is every signal net on a cell within ECO_HALO um of one, since the
# router cannot move a net that has no guide out of the way.
set changed {}
foreach inst [[laf_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [inst_state $inst]} {
    lappend changed $inst
  }
}
# A miss that no repair could take leaves nothing to route, and the router
# stops on a design with no guide (DRT-0626, run 26's top, one fanout miss
# that sign-off does not count), so the layout passes unchanged.
if {[llength $changed] == 0} {
  utl::info FLW 949 "no cell changed, the layout passes unchanged"
  exit
}
set halo [dbu $::env(ECO_HALO)]
set areas [lmap inst $changed {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set touched [dict create]

# A layout routed before a rule was raised can break it where the ECO
# changes nothing (run 20's partition holds one pair of Via1 cuts 0.22 um
# apart). The router would rip up the nets there with no guide and leave
# shorts, so each place that the check session marked is mended like a
# changed cell.
#
# A marker on one net alone, where that net has a rule of its own wider than
# the layer's, lies between shapes that the router drew to that rule, and
# sign-off's DRC passed them (run 23's double-width clock nets, 147 such
# markers). Routing those places again took 1,763 nets and left 96 markers,
# so they are left as they are.
set in [open $::env(ECO_DIR)/input_drc.rpt]
set markers 0
set left 0
set skip 0
foreach line [split [read $in] \n] {
  if {[regexp {srcs:(.*)} $line -> text]} {
    incr markers
    set sources [regexp -all -inline {\S+} $text]
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [set net [[laf_block] findNet $name]] ne "NULL"} {
        lappend nets $net
      }
    }
    set skip [expr {[llength $sources] == 1 && [llength $nets] == 1 && [wide_rule_net [lindex $nets 0]]}]
    if {$skip} {
      incr left
      continue
    }
    foreach net $nets {
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  } elseif {!$skip && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend areas [list [expr {[dbu $x0] - $halo}] [expr {[dbu $y0] - $halo}] [expr {[dbu $x1] + $halo}] [expr {[dbu $y1] + $halo}]]
  }
}
close $in
utl::info FLW 957 "$markers markers in the layout as read, $left of them on one net under its own wide rule"
foreach inst [[laf_block] getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # A clock net keeps its wires unless a changed cell is on it. At the top
    # of run 20 the new route of clknet_5_9_2_core_clk_regs beside a resized
    # buffer moved the latency of its subtree, which the ECO's prediction
    # cannot see.
    if {[$net getSigType] ne "CLOCK" || $inst in $changed} {
      dict set touched [$net getName] $net
    }
  }
}

# A signal net can cross the area with no pin there. Left with no guide, one
# held a short to a resized buffer's input in run 18, so every signal net
# with a wire in the area is routed again too.
proc crosses {net areas} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last eq {}} {
        set last $point
      }
      lassign [concat $last $point] xa ya xb yb
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {max($xa, $xb) >= $x0 && min($xa, $xb) <= $x1 && max($ya, $yb) >= $y0 && min($ya, $yb) <= $y1} {
          return 1
        }
      }
      set last $point
    }
  }
  return 0
}
foreach net [[laf_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      if {[crosses $net $areas]} {
        dict set touched [$net getName] $net
      }
      break
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 952 "[llength $changed] cells changed, [dict size $touched] nets to route again"
global_route -end_incremental

# Only the nets to route again may keep guides. A detailed route in a new
# session takes every net with a guide as unrouted and routes it over its
# own wires (run 12 read 530,000 shorts and spacing errors).
set guided 0
set cleared 0
foreach net [[laf_block] getNets] {
  if {[llength [$net getGuides]] == 0} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    incr guided
  } else {
    incr cleared
    $net clearGuides
  }
}
utl::info FLW 953 "$guided nets keep their guides, $cleared lose them"
route_again $touched

# finishing as the flow's fill stage leaves it
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT_DB)

# The flow's own extraction of the result, with the kit's rules that sign-off
# also reads, scaled to each corner as sign-off scales it. The check round
# judges the ECO by its prediction above; these figures only show how much of
# the difference the new wires make.
proc routed_figures {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/routed.spef
  foreach {corner factor} $::env(SPEF_SCALES) {
    exec $::env(PYTHON_BIN) $::env(LAF_ROOT)/flow/lib/scale_spef.py \
      $::env(ECO_DIR)/routed.spef $factor $::env(ECO_DIR)/routed_$corner.spef
  }
  read_extraction $::env(ECO_DIR)/routed_CORNER.spef
  figures routed
  report_checks -path_delay max -group_path_count 5 -format end > $::env(ECO_DIR)/after.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(ECO_DIR)/after.rpt
}
if {[catch routed_figures message]} {
  utl::warn FLW 958 "no figures of the flow's own extraction: $message"
}
