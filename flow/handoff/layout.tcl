read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set level [$block getName]
set dir $::env(HANDOFF_DIR)

# netlists, without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $dir/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $dir/$level.pg.v

# nominal extraction, as the flow's final stage runs it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/$level.spef

# Metal1 to Metal5, which hold every signal pin of both levels, are blocked
# over the whole outline with a window at each pin. The writer blocks each
# used layer whole, which made every route into a pin a short at the top
# (run 13), so its OBS is replaced on those layers.
proc blocked_rects {block name} {
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set band [$block micronsToDbu 1.6]
  set clear [$block micronsToDbu 0.5]

  # pin windows by side
  set windows {south {} north {} west {} east {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $name} {
          continue
        }
        if {[$box yMin] - $y0 < $band} {
          dict lappend windows south [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
        } elseif {$y1 - [$box yMax] < $band} {
          dict lappend windows north [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
        } elseif {[$box xMin] - $x0 < $band} {
          dict lappend windows west [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
        } elseif {$x1 - [$box xMax] < $band} {
          dict lappend windows east [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
        } else {
          utl::error FLW 970 "pin [$bterm getName] on $name is not at the outline's edge"
        }
      }
    }
  }

  # inside the band, then the band cut at the windows
  set rects [list [list [expr {$x0 + $band}] [expr {$y0 + $band}] [expr {$x1 - $band}] [expr {$y1 - $band}]]]
  foreach side {south north west east} {
    if {$side in {south north}} {
      set from $x0
      set end $x1
    } else {
      set from [expr {$y0 + $band}]
      set end [expr {$y1 - $band}]
    }
    set pieces {}
    foreach window [lsort -integer -index 0 [dict get $windows $side]] {
      lassign $window low high
      if {$low > $from} {
        lappend pieces [list $from $low]
      }
      set from [expr {max($from, $high)}]
    }
    if {$from < $end} {
      lappend pieces [list $from $end]
    }
    foreach piece $pieces {
      lassign $piece low high
      switch $side {
        south { lappend rects [list $low $y0 $high [expr {$y0 + $band}]] }
        north { lappend rects [list $low [expr {$y1 - $band}] $high $y1] }
        west { lappend rects [list $x0 $low [expr {$x0 + $band}] $high] }
        east { lappend rects [list [expr {$x1 - $band}] $low $x1 $high] }
      }
    }
  }
  return $rects
}

# abstract
set lef $dir/$level.abstract.lef
write_abstract_lef $lef
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set obs "  OBS\n"
foreach name $layers {
  append obs "    LAYER $name ;\n"
  foreach rect [blocked_rects $block $name] {
    append obs "     RECT [join [lmap value $rect {format %.3f [$block dbuToMicrons $value]}]] ;\n"
  }
}

# the writer's own OBS keeps only the layers above
set handle [open $lef]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  utl::error FLW 971 "no OBS in $lef"
}
set kept {}
set keep 0
foreach line [split [string range $text [expr {$start + 7}] $end-1] "\n"] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer ni $layers}]
  }
  if {$keep} {
    lappend kept $line
  }
}
append obs [join $kept "\n"]
set text [string replace $text $start [expr {$end + 6}] "\n$obs\n  END\n"]
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
