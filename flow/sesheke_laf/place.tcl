source $::env(LAF_ROOT)/flow/lib/scan.tcl

# three chains on core_clk and one on hclk, so no chain changes clock
set index 16
foreach stripe [stripes [flops_of_clock core_clk] 3] {
  stitch_chain scan_in\[$index\] scan_out\[$index\] [loop_order $stripe 7.56]
  incr index
}
stitch_chain scan_in\[19\] scan_out\[19\] [loop_order [flops_of_clock hclk] 7.56]

global_connect
