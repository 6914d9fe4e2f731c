# clock arrivals at the slow corner, one session of their own
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PICTURE_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
# one corner in this session, so the RC table takes it from the library
unset -nocomplain ::env(CORNERS)
source $::env(LAYER_PARASITICS_FILE)

estimate_parasitics -placement
save_clocktree_image -width 800 -height 600 -clock core_clk $::env(PICTURE_PNG)
