cut_rows -halo_width_x 0.0 -halo_width_y 3.78

# The clearance under the keep-out is a routing channel. Rows there would get
# rails that no TopMetal1 strap can reach between the partition's straps and
# the keep-out, so they end at the keep-out's west edge.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set keepout_x0 [snap_down [expr {$die_x1 - ($die_x1 - $die_x0) / 5.0}] 0.005]
set row_top [lindex [box_of_inst [lindex [insts_of_master link_partition] 0]] 3]
foreach row [[laf_block] getRows] {
  lassign [rect_microns [$row getBBox]] x0 y0 x1 y1
  if {$y0 < $row_top || $x1 <= $keepout_x0} {
    continue
  }
  set site [$row getSite]
  set sites [expr {int(floor(($keepout_x0 - $x0) / [microns [$site getWidth]]))}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create [laf_block] $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# top logic by unit
array set unit_area {}
foreach inst [[laf_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "glue"}]
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set logic_area 0.0
foreach unit [lsort [array names unit_area]] {
  set area $unit_area($unit)
  set logic_area [expr {$logic_area + $area}]
  puts [format "strip unit %-14s %10.1f um2" $unit $area]
}

# strip rows for the top logic at 56%
# The rows left out are routing channels for the map's and the register
# bus's wires, which run along the strip. STRIP_ROWS puts the kept rows in
# one band against the pin bands (band), or evenly over the strip's height
# with the lowest against the pin bands and the highest under the map pins
# (spread). Short rows over the channels count as kept in both.
set strip_utilization 0.56
set form $::env(STRIP_ROWS)
if {$form ni {band spread}} {
  utl::error FLW 970 "STRIP_ROWS is '$form', not band or spread"
}
set levels [dict create]
foreach row [[laf_block] getRows] {
  lassign [rect_microns [$row getBBox]] x0 y0 x1 y1
  if {$y0 >= $row_top} {
    dict lappend levels $y0 $row
  }
}
set kept_area 0.0
set full_levels {}
set level_area 0.0
foreach y0 [lsort -real [dict keys $levels]] {
  set width 0.0
  foreach row [dict get $levels $y0] {
    lassign [rect_microns [$row getBBox]] x0 - x1 y1
    set width [expr {$width + $x1 - $x0}]
  }
  if {$width < ($keepout_x0 - $die_x0) / 2} {
    set kept_area [expr {$kept_area + $width * ($y1 - $y0)}]
  } else {
    lappend full_levels $y0
    set level_area [expr {$width * ($y1 - $y0)}]
  }
}
set count [llength $full_levels]
if {$count < 2 || $level_area <= 0} {
  utl::error FLW 971 "the strip has $count full rows"
}
set needed [expr {int(ceil(($logic_area / $strip_utilization - $kept_area) / $level_area))}]
if {$needed < 2 || $needed > $count} {
  utl::error FLW 972 "the strip needs $needed of its $count full rows"
}
set kept {}
for {set index 0} {$index < $needed} {incr index} {
  if {$form eq "band"} {
    lappend kept $index
  } else {
    lappend kept [expr {round($index * ($count - 1) / double($needed - 1))}]
  }
}
for {set index 0} {$index < $count} {incr index} {
  if {$index in $kept} {
    set kept_area [expr {$kept_area + $level_area}]
  } else {
    foreach row [dict get $levels [lindex $full_levels $index]] {
      odb::dbRow_destroy $row
    }
  }
}
set utilization [expr {$logic_area / $kept_area}]
puts [format "strip rows (%s) %d of %d, %.0f um2 for %.0f um2 of logic (%.1f%%)" \
  $form $needed $count $kept_area $logic_area [expr {100.0 * $utilization}]]

# one row is about 2 points here, so rounding up can miss the target
if {abs($utilization - $strip_utilization) > 0.02} {
  utl::error FLW 973 [format "strip at %.1f%%, not 56%% within 2 points" [expr {100.0 * $utilization}]]
}
