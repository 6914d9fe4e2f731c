# clock pin of the partitions' views
# The tree builder balances the partitions' clock pins against the top's
# registers with the insertion delay of their timing views. A view written
# from a partition without its tree gives the whole clock net as the pin's
# capacitance (10.7 pF from the placed partition), under which the tree
# builder added 542 delay buffers and clocked the top's registers 17 ns late.
# Such a view stops the stage here. A routed partition's pin loads its root
# wire and two root buffers (0.186 pF in run 12).
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {![string match *link_partition* [file tail $lib]]} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first {pin("core_clk")} $text]
    set pin [string range $text $start [expr {$start + 1500}]]
    if {$start < 0 || ![regexp {capacitance\s*:\s*([0-9.]+)} $pin -> load]
        || ![regexp {max_clock_tree_path[^v]*values\("([0-9.]+)"} $pin -> insertion]} {
      utl::error FLW 930 "no core_clk capacitance or insertion delay in [file tail $lib]"
    }
    if {$load > 1.0} {
      utl::error FLW 931 "core_clk of [file tail $lib] loads [format %.3f $load] pF, a partition without its tree"
    }
    utl::info FLW 932 "$corner view: core_clk [format %.1f [expr {$load * 1000}]] fF, insertion delay $insertion ns"
  }
}
