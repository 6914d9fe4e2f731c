proc port_net {name} {
  set bterm [[laf_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [laf_block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  return [insts_of_master sg13g2_sdfrbpq*]
}

# IHP's scan_replace crashes once the power grid exists, so this runs at
# floorplan. The scan data inputs stay open until stitching.
proc replace_scan_flops {scan_enable} {
  set plain [llength [insts_of_master sg13g2_dfrbpq*]]
  scan_replace
  set left [llength [insts_of_master sg13g2_dfrbpq*]]
  if {$left > 0} {
    utl::error FLW 911 "$left flops have no scan twin"
  }
  set enable [port_net $scan_enable]
  foreach flop [scan_flops] {
    [$flop findITerm SCE] connect $enable
  }
  utl::info FLW 912 "replaced $plain flops by scan flops"
}

# the port whose clock reaches a pin, through buffers, inverters and gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {_(buf|inv|clkbuf|clkinv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc is_first_sync_stage {flop} {
  return [regexp {(^|[./])stage1[^./]*$} [$flop getName]]
}

proc flop_location {flop} {
  set box [$flop getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# stripes of equal count, west to east
proc stripes {flops count} {
  set placed [lmap flop $flops {list [lindex [flop_location $flop] 0] $flop}]
  set placed [lsort -real -index 0 $placed]
  set total [llength $placed]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend result [lmap item [lrange $placed $first $last] {lindex $item 1}]
  }
  return $result
}

# down the west half, back up the east half
proc loop_order {flops band} {
  set halves [stripes $flops 2]
  set order {}
  foreach half $halves direction {down up} {
    set banded {}
    foreach flop $half {
      lassign [flop_location $flop] x y
      set row [expr {int(floor($y / $band))}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend banded [list $row $key $flop]
    }
    set banded [lsort -real -index 1 $banded]
    if {$direction eq "down"} {
      set banded [lsort -integer -index 0 -decreasing $banded]
    } else {
      set banded [lsort -integer -index 0 -increasing $banded]
    }
    lappend order {*}[lmap item $banded {lindex $item 2}]
  }
  return $order
}

proc disconnect_port {name} {
  set bterm [[laf_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  # drop the tie cell that held a scan output low
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc place_beside_port {inst port} {
  set pin [[[laf_block] findBTerm $port] getBBox]
  lassign [core_box] x0 y0 x1 y1
  set x [expr {min(max([microns [$pin xMin]], $x0), $x1 - 10.0)}]
  set y [expr {min(max([microns [$pin yMin]], $y0), $y1 - 10.0)}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Port buffering runs before the chains exist, so each chain's ports get
# their buffers here, beside the pins.
proc buffer_input {port} {
  set block [laf_block]
  set name input_[string map {\[ _ \] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect [port_net $port]
  # a net named as its driver makes the SPEF's name map ambiguous
  set net [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm X] connect $net
  place_beside_port $buffer $port
  return $net
}

proc buffer_output {port net} {
  set block [laf_block]
  if {[$block findNet $port] ne "NULL"} {
    utl::error FLW 915 "net $port is still in use"
  }
  set name output_[string map {\[ _ \] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $net
  set wire [odb::dbNet_create $block $port]
  [$block findBTerm $port] connect $wire
  [$buffer findITerm X] connect $wire
  place_beside_port $buffer $port
}

# A first synchroniser stage may not end a chain, since its capture is
# unreliable, so it trades places with the flop before it.
proc stitch_chain {scan_in scan_out flops} {
  set count [llength $flops]
  if {$count < 2} {
    utl::error FLW 913 "chain $scan_in has $count flops"
  }
  set last [lindex $flops end]
  if {[is_first_sync_stage $last]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  set source [buffer_input $scan_in]
  foreach flop $flops {
    [$flop findITerm SCD] connect $source
    set source [[$flop findITerm Q] getNet]
  }
  disconnect_port $scan_out
  buffer_output $scan_out $source
  utl::info FLW 914 "chain $scan_in to $scan_out: $count flops, clock [clock_root [[lindex $flops 0] findITerm CLK]]"
}

proc flops_of_clock {port} {
  set found {}
  foreach flop [scan_flops] {
    if {[clock_root [$flop findITerm CLK]] eq $port} {
      lappend found $flop
    }
  }
  return $found
}
