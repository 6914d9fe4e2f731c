source $::env(LAF_ROOT)/flow/lib/scan.tcl

# keep-out, blocked on every layer
# Its inner corner moves out onto the 5 nm grid, here and wherever it is
# used. At a die 4707.39 um wide the fifth put it at x = 3765.912 um, and the
# TopMetal2 straps cut at its edge ended off the grid (run 54).
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set keepout [list [snap_down [expr {$die_x1 - ($die_x1 - $die_x0) / 5.0}] 0.005] \
  [snap_down [expr {$die_y1 - ($die_y1 - $die_y0) / 10.0}] 0.005] $die_x1 $die_y1]
add_placement_blockage {*}$keepout
add_routing_blockage {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {*}$keepout

replace_scan_flops scan_en
