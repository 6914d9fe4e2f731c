source $::env(LAF_ROOT)/flow/lib/scan.tcl

# Global placement holds the keep-out, the channels and the south rows to
# its target density only, so under pressure it leaves cells there, up to
# 1,000 um from the strip and out of the legalizer's reach (DPL-0036). They
# go back to the strip's nearest edge before the chains are stitched, since
# the south rows are for the sample ports' buffers alone.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set keepout_x0 [snap_down [expr {$die_x1 - ($die_x1 - $die_x0) / 5.0}] 0.005]
set keepout_y0 [snap_down [expr {$die_y1 - ($die_y1 - $die_y0) / 10.0}] 0.005]
set band_y0 [lindex [box_of_inst [lindex [insts_of_master link_partition] 0]] 3]
set band_y1 $band_y0
foreach row [[laf_block] getRows] {
  set band_y1 [expr {max($band_y1, [lindex [rect_microns [$row getBBox]] 3])}]
}
set moved 0
foreach inst [[laf_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [box_of_inst $inst] x0 y0 x1 y1
  set sample 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -glob [lmap bterm [$net getBTerms] {$bterm getName}] {phy_sample*}] >= 0} {
      set sample 1
    }
  }
  set x $x0
  set y $y0
  if {$x1 > $keepout_x0 && $y1 > $keepout_y0} {
    set x [expr {$keepout_x0 - ($x1 - $x0)}]
    set y [expr {min($y0, $band_y1 - ($y1 - $y0))}]
  } elseif {$y0 < $band_y0 && !$sample} {
    set x [expr {min(max($x0, $core_x0), $keepout_x0 - ($x1 - $x0))}]
    set y $band_y0
  }
  if {$x != $x0 || $y != $y0} {
    $inst setLocation [dbu $x] [dbu $y]
    incr moved
  }
}
puts "$moved cells moved from the keep-out and from below the strip to the strip"

# three chains on core_clk and one on hclk, so no chain changes clock
set index 16
foreach stripe [stripes [flops_of_clock core_clk] 3] {
  stitch_chain scan_in\[$index\] scan_out\[$index\] [loop_order $stripe 7.56]
  incr index
}
stitch_chain scan_in\[19\] scan_out\[19\] [loop_order [flops_of_clock hclk] 7.56]

global_connect

# the south rows' blockage of place_spread.tcl
foreach blockage [[laf_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
