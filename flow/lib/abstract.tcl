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
# blocked over the whole outline and only the pins stay open.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $::env(VIEW_DIR)/link_partition.lef
}
