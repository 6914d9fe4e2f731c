# The SRAM clock pins leave the tree builder's sinks. They get their own
# early branch once the register tree is built (cts_repair.tcl).
set ::sram_clock_pins {}
foreach sram [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist] {
  foreach name {A_CLK B_CLK} {
    set iterm [$sram findITerm $name]
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 920 "[llength $::sram_clock_pins] SRAM clock pins held out of the tree"
