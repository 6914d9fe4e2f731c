# The stock synthesis, with one change: ABC maps with Yosys' own script for
# a Liberty library instead of the stock area script. The stock script maps
# the partition's wide selects into trees of two-input cells (a 12-to-1
# select of 32 bits takes 884 cells, against 227), which made it 39% larger
# in cells for the same RTL (run 47). The stock log still names the area
# script, so the command that runs is printed after it.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index >= 0 && [file tail [lindex $args [expr {$index + 1}]]] eq "abc_area.script"} {
    set args [lreplace $args $index [expr {$index + 1}]]
  }
  puts "abc as run: abc $args"
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
