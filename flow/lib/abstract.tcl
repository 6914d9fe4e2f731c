set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name link_partition_$corner -cell_name link_partition $::env(VIEW_DIR)/link_partition_$corner.lib

# The partition routes on Metal1 to Metal5 everywhere, so those layers are
# blocked over the whole outline, with a window at each pin. A block that
# also covered the pins made every route into them a short at the top: the
# top's detailed route of run 13 stalled at 5,404 violations. The abstract
# writer blocks each used layer whole, so its OBS is replaced.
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
          utl::error FLW 960 "pin [$bterm getName] on $name is not at the outline's edge"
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

if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set lef $::env(VIEW_DIR)/link_partition.lef
  write_abstract_lef $lef

  set obs "  OBS\n"
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obs "    LAYER $name ;\n"
    foreach rect [blocked_rects $block $name] {
      append obs "     RECT [join [lmap value $rect {format %.3f [$block dbuToMicrons $value]}]] ;\n"
    }
  }

  # the writer's own OBS keeps only the layers above
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
    utl::error FLW 961 "no OBS in $lef"
  }
  set kept {}
  set keep 0
  foreach line [split [string range $text {*}$body] "\n"] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}}]
    }
    if {$keep} {
      lappend kept $line
    }
  }
  append obs [join $kept "\n"]
  set text [string replace $text [lindex $whole 0] [lindex $whole 1] "\n$obs\n  END\n"]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
