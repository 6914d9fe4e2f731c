source $::env(LAF_ROOT)/flow/lib/laf.tcl

# the top's strip in four stacked quarters, as cells or as the global
# router's congestion
read_db $::env(PICTURE_DB)

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set strip_y0 [expr {[lindex [box_of_inst [lindex [insts_of_master link_partition] 0]] 3] - 40.0}]
set quarter [expr {($die_x1 - $die_x0) / 4.0}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
if {$::env(PICTURE_VIEW) eq "congestion"} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}

set parts {}
for {set index 0} {$index < 4} {incr index} {
  set x0 [expr {$die_x0 + $index * $quarter}]
  set part [file rootname $::env(PICTURE_PNG)]_$index.ppm
  save_image -area [list $x0 $strip_y0 [expr {$x0 + $quarter}] $die_y1] -width 1600 $part
  lappend parts $part
}
exec python3 $::env(LAF_ROOT)/flow/lib/stack_ppm.py $::env(PICTURE_PNG) {*}$parts
file delete {*}$parts
