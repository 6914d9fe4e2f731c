cut_rows -halo_width_x 0.0 -halo_width_y 3.78

# The clearance under the keep-out is a routing channel. Rows there would get
# rails that no TopMetal1 strap can reach between the partition's straps and
# the keep-out, so they end at the keep-out's west edge.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set keepout_x0 [expr {$die_x1 - ($die_x1 - $die_x0) / 5.0}]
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
