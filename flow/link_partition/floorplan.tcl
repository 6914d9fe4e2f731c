source $::env(LAF_ROOT)/flow/lib/scan.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# samples on the south edge, link 0 at the west end
place_pins_along south [bus_ports sample_in] $core_x0 $core_x1 {Metal2}

# the rest in the band at the west end of the north edge
set band_width $::env(PIN_BAND_WIDTH)
set band_pins [ports_of {core_clk core_rst_n xing_phase xing_rephase scan_en test_mode
  scan_in scan_out reg_req reg_write reg_addr reg_wdata reg_rdata reg_ack}]
set frame_bits [bus_ports frame_bits]
set frame_status [bus_ports frame_status]
for {set link 0} {$link < [llength $frame_status] / 2} {incr link} {
  lappend band_pins {*}[lrange $frame_bits [expr {6 * $link}] [expr {6 * $link + 5}]]
  lappend band_pins {*}[lrange $frame_status [expr {2 * $link}] [expr {2 * $link + 1}]]
}
place_pins_along north $band_pins $core_x0 [expr {$core_x0 + $band_width}] {Metal2 Metal4}

replace_scan_flops scan_en
