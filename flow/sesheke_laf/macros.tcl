lassign [core_box] core_x0 core_y0 core_x1 core_y1
set partitions [insts_of_master link_partition]
set width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set height [microns [[[lindex $partitions 0] getMaster] getHeight]]

# partitions in link order, above the south rows
# Their north edge, where most of their pins are, lies on the global
# router's gcell grid (7.2 um from the die's origin). Where a gcell spans the
# edge, the pins' obstruction band leaves it no vertical track outside the
# pin windows, and 53 such gcells overflowed by one (run 13).
set channel $::env(PARTITION_CHANNEL)
set south_rows $::env(SOUTH_ROWS)
set gcell 7.2
set row_width [expr {4 * $width + 3 * $channel}]
set x [snap_down [expr {($core_x0 + $core_x1 - $row_width) / 2}] 0.48 $core_x0]
set y [expr {ceil(($core_y0 + $south_rows + $height) / $gcell - 1e-9) * $gcell - $height}]

foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $width + $channel}]
}

# channels and side margins beside the row take no cells
lassign [box_of_inst [lindex $partitions 0]] row_x0 row_y0 - row_y1
set gap_start $core_x0
foreach partition $partitions {
  lassign [box_of_inst $partition] x0 - x1 -
  add_placement_blockage $gap_start $row_y0 $x0 $row_y1
  set gap_start $x1
}
add_placement_blockage $gap_start $row_y0 $core_x1 $row_y1

# samples straight below the partition pin that takes them
set samples [bus_ports phy_sample]
set per_partition [expr {[llength $samples] / [llength $partitions]}]
set index 0
foreach sample $samples {
  set partition [lindex $partitions [expr {$index / $per_partition}]]
  set target [$partition findITerm "sample_in\[[expr {$index % $per_partition}]\]"]
  set x [microns [expr {([[$target getBBox] xMin] + [[$target getBBox] xMax]) / 2}]]
  place_pin -pin_name $sample -layer Metal2 -location [list [snap_down $x 0.48] 0.5] -pin_size {0.2 1.0}
  incr index
}

# the map leaves north in link order, west of the keep-out
set map_pins [ports_of {map_strobe cal_trigger}]
set map_bits [bus_ports map_bits]
set map_status [bus_ports map_status]
for {set link 0} {$link < [llength $map_status] / 2} {incr link} {
  lappend map_pins {*}[lrange $map_bits [expr {6 * $link}] [expr {6 * $link + 5}]]
  lappend map_pins {*}[lrange $map_status [expr {2 * $link}] [expr {2 * $link + 1}]]
}
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set keepout_x0 [snap_down [expr {$die_x1 - ($die_x1 - $die_x0) / 5.0}] 0.005]
place_pins_along north $map_pins $core_x0 [expr {$keepout_x0 - 20.0}] {Metal2 Metal4}

# clocks, resets, AHB, strobes and scan on the west edge beside the strip
set west_pins [ports_of {scan_in scan_out scan_en test_mode core_clk core_rst_n bx_strobe cal_start
  hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp}]
place_pins_along west $west_pins [expr {$row_y1 + 3.78}] $core_y1 {Metal3 Metal5}
