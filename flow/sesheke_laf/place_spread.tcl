# Global placement spreads what the strip's band can't hold at the target
# density into the free south rows, up to 1,450 um from the rest of its
# logic, and the routes over the partitions then inflate the cells still
# more. A partial blockage leaves those rows to the sample port buffers
# while cells are spread. The legalizer reads a partial blockage as a hard
# one, so place.tcl removes it again before legalization.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set row_floor [lindex [box_of_inst [lindex [insts_of_master link_partition] 0]] 1]
set south_rows [add_placement_blockage $core_x0 $core_y0 $core_x1 $row_floor]
$south_rows setMaxDensity 20
