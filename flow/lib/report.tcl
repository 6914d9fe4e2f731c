source $::env(LAF_ROOT)/flow/lib/laf.tcl
source $::env(LAF_ROOT)/flow/lib/scan.tcl

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_box {box} {
  return "\[[join [lmap value $box {format %.3f $value}] {, }]\]"
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "\{[join $fields {, }]\}"
}

# session: slow corner, the level's own SDC as written
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
# one corner in this session, so the RC table takes it from the library
unset -nocomplain ::env(CORNERS)
source $::env(LAYER_PARASITICS_FILE)
set block [laf_block]

# geometry
set rows {}
foreach row [$block getRows] {
  lappend rows [json_box [rect_microns [$row getBBox]]]
}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_box {}
    # the pin band: signal pins on the block's north edge
    set top_edge [microns [[$inst getBBox] yMax]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set shape [rect_microns [$iterm getBBox]]
      if {[lindex $shape 3] < $top_edge - 1.0} {
        continue
      }
      if {$pin_box eq {}} {
        set pin_box $shape
      }
      lassign $pin_box x0 y0 x1 y1
      lassign $shape a0 b0 a1 b1
      set pin_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
    lappend macros [json_object [list name [json_string [$inst getName]] master [json_string [$master getName]] \
      box [json_box [rect_microns [$inst getBBox]]] orient [json_string [$inst getOrient]] \
      status [json_string [$inst getPlacementStatus]] pins_box [json_box $pin_box]]]
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [rect_microns [$blockage getBBox]]
  set inside {}
  foreach inst [$block getInsts] {
    lassign [rect_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > [lindex $box 0] && $x0 < [lindex $box 2] && $y1 > [lindex $box 1] && $y0 < [lindex $box 3]} {
      lappend inside [json_string [$inst getName]]
    }
  }
  set wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        lassign [rect_microns $shape] x0 y0 x1 y1
        if {$x1 > [lindex $box 0] && $x0 < [lindex $box 2] && $y1 > [lindex $box 1] && $y0 < [lindex $box 3]} {
          incr wires
        }
      }
    }
  }
  lappend blockages [json_object [list box [json_box $box] \
    soft [expr {[$blockage isSoft] ? "true" : "false"}] max_density [$blockage getMaxDensity] \
    cells [json_list [lrange $inside 0 19]] \
    supply_shapes $wires]]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  lappend obstructions [json_object [list layer [json_string [[[$obstruction getBBox] getTechLayer] getName]] \
    box [json_box [rect_microns [$obstruction getBBox]]]]]
}

# pins
set pins {}
foreach bterm [$block getBTerms] {
  set layer ""
  set box {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set box [rect_microns $shape]
    }
  }
  lappend pins [json_object [list name [json_string [$bterm getName]] io [json_string [$bterm getIoType]] \
    use [json_string [$bterm getSigType]] layer [json_string $layer] box [json_box $box]]]
}

# supply connections
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply [json_string "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set grid_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set supply_checks {}
foreach net {VDD VSS} {
  set options [expr {$::env(REPORT_STAGE) eq "placed" ? "" : "-floorplanning"}]
  set failed [catch {check_power_grid -net $net {*}$options -error_file $::env(REPORT_FILE).$net.rpt} message]
  lappend supply_checks [json_object [list net [json_string $net] passed [expr {$failed ? "false" : "true"}] \
    message [json_string [expr {$failed ? $message : ""}]]]]
}

# scan chains, traced from each scan input through any repair buffers
proc scan_loads {net {depth 0}} {
  set flops {}
  set ports {}
  if {$net eq "NULL" || $depth > 16} {
    return [list $flops $ports]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $inst
    } elseif {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [scan_loads [$output getNet] [expr {$depth + 1}]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return [list $flops $ports]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  set forks 0
  while {$length < 100000} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] > 1} {
      incr forks
    }
    if {[llength $flops] == 0} {
      set end [join $ports " "]
      break
    }
    set flop [lindex $flops 0]
    incr length
    dict set clocks [clock_root [$flop findITerm CLK]] 1
    set last [$flop getName]
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains [json_object [list scan_in [json_string [$bterm getName]] scan_out [json_string $end] \
    length $length forks $forks clocks [json_list [lmap clock [dict keys $clocks] {json_string $clock}]] \
    last [json_string $last]]]
}

# timing at the slow corner, with placement parasitics once cells are placed
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
set setup_lines {}
set details 0
foreach line [split [string trim $setup_log] "\n"] {
  if {![string match "  *" $line] || [incr details] <= 20} {
    lappend setup_lines $line
  }
}
if {$::env(REPORT_STAGE) eq "floorplan"} {
  set timing {}
} else {
  # slack as sign-off sees the functional mode, with the test controls low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  # sta's own unit is the second
  set timing [list wns [format %.4f [expr {1e9 * [sta::worst_slack_cmd max]}]] \
    tns [format %.4f [expr {1e9 * [sta::total_negative_slack_cmd max]}]] \
    hold_wns [format %.4f [expr {1e9 * [sta::worst_slack_cmd min]}]]]
}

set flops [llength [insts_of_master sg13g2_*dfr*]]
set scan [llength [scan_flops]]
set gates [llength [insts_of_master *lgcp*]]

set report [open $::env(REPORT_FILE) w]
puts $report [json_object [list \
  design [json_string [$block getName]] \
  stage [json_string $::env(REPORT_STAGE)] \
  die [json_box [die_box]] \
  core [json_box [core_box]] \
  min_routing_layer [json_string $::env(MIN_ROUTING_LAYER)] \
  max_routing_layer [json_string $::env(MAX_ROUTING_LAYER)] \
  pin_band_width [expr {[info exists ::env(PIN_BAND_WIDTH)] ? $::env(PIN_BAND_WIDTH) : "null"}] \
  grid_layers [json_list [lmap layer [dict keys $grid_layers] {json_string $layer}]] \
  rows [json_list $rows] \
  cell_area [format %.3f $cell_area] \
  macros [json_list $macros] \
  blockages [json_list $blockages] \
  obstructions [json_list $obstructions] \
  pins [json_list $pins] \
  open_supply_pins [json_list $open_supply] \
  supply_checks [json_list $supply_checks] \
  flops $flops scan_flops $scan clock_gates $gates \
  chains [json_list $chains] \
  sdc_messages [json_list [lmap line [split [string trim $sdc_log] "\n"] {json_string $line}]] \
  check_setup [json_list [lmap line $setup_lines {json_string $line}]] \
  {*}$timing \
]]
close $report
