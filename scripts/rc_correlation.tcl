read_db $::env(CORRELATION_DB)
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]

# routed length of each net by layer, from the centre lines of its paths
set out [open $::env(CORRELATION_WIRES).new w]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set vias 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      # these start from a point of the wire that the decoder does not give back
      error "rc_correlation: net [$net getName] has a branch (wire op $op) that this script does not follow"
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $run
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
    }
  }
  rename $decoder ""

  set total 0
  set fields {}
  dict for {layer run} $lengths {
    set total [expr {$total + $run}]
    lappend fields $layer=[format %.3f [expr {double($run) / $per_micron}]]
  }
  puts $out [join [list [$net getName] [$net getSigType] [format %.3f [expr {double($total) / $per_micron}]] $vias \
    [join $fields ,]] "\t"]
  incr routed
}
close $out

if {$routed == 0} {
  error "rc_correlation: no routed signal net in $::env(CORRELATION_DB)"
}
file rename -force $::env(CORRELATION_WIRES).new $::env(CORRELATION_WIRES)
puts "rc_correlation: $routed routed nets written to $::env(CORRELATION_WIRES)"
