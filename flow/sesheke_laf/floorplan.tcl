source $::env(LAF_ROOT)/flow/lib/scan.tcl

# keep-out, blocked on every layer
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set keepout [list [expr {$die_x1 - ($die_x1 - $die_x0) / 5.0}] [expr {$die_y1 - ($die_y1 - $die_y0) / 10.0}] $die_x1 $die_y1]
add_placement_blockage {*}$keepout
add_routing_blockage {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {*}$keepout

replace_scan_flops scan_en
