source $::env(LAF_ROOT)/flow/lib/scan.tcl

# four chains, each looping through its own stripe from the north band
set index 0
foreach stripe [stripes [scan_flops] 4] {
  stitch_chain scan_in\[$index\] scan_out\[$index\] [loop_order $stripe 7.56]
  incr index
}

# cells added by placement need their supply pins joined too
global_connect
