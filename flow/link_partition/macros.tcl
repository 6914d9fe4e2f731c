lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist] upper lower
set width [microns [[$upper getMaster] getWidth]]
set height [microns [[$upper getMaster] getHeight]]

# pair at the north-east corner, face to face
set x [snap_down [expr {$core_x1 - $width}] 0.48 $core_x0]
set upper_y [snap_down [expr {$core_y1 - $height}] 3.78 $core_y0]
set channel 52.92
set lower_y [expr {$upper_y - $channel - $height}]

place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact

# Every wire into the pair enters at the channel's west end, where the
# first trial route overflowed, so cells there are held to 40%.
set mouth [list [expr {$x - 40.0}] [expr {$lower_y + $height}] [expr {$x + 40.0}] $upper_y]
create_blockage -region $mouth -max_density 40
