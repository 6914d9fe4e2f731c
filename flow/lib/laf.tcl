proc laf_block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[laf_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[laf_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

proc rect_microns {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc core_box {} {
  return [rect_microns [[laf_block] getCoreArea]]
}

proc die_box {} {
  return [rect_microns [[laf_block] getDieArea]]
}

proc box_of_inst {inst} {
  return [rect_microns [$inst getBBox]]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[laf_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# bits of a port in index order, or the scalar port itself
proc bus_ports {name} {
  set bits {}
  foreach bterm [[laf_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      return [list $pin]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $pin -> index]} {
      lappend bits [list $index $pin]
    }
  }
  if {$bits eq {}} {
    utl::error FLW 901 "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_of {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus_ports $name]
  }
  return $pins
}

# pins in order along an edge, layers in turn
proc place_pins_along {edge pins from to layers} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set count [llength $pins]
  set layer_count [llength $layers]
  set pitch [expr {($to - $from) / double($count)}]
  set track [expr {$edge in {north south} ? 0.48 : 0.42}]
  set index 0
  foreach pin $pins {
    set along [snap_down [expr {$from + ($index + 0.5) * $pitch}] $track]
    set layer [lindex $layers [expr {$index % $layer_count}]]
    # the location is the pin's centre, half its length inside the outline
    switch $edge {
      north { set location [list $along [expr {$die_y1 - 0.5}]]; set size {0.2 1.0} }
      south { set location [list $along [expr {$die_y0 + 0.5}]]; set size {0.2 1.0} }
      west { set location [list [expr {$die_x0 + 0.5}] $along]; set size {1.0 0.2} }
      east { set location [list [expr {$die_x1 - 0.5}] $along]; set size {1.0 0.2} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc add_placement_blockage {x0 y0 x1 y1} {
  return [odb::dbBlockage_create [laf_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}

proc add_routing_blockage {layers x0 y0 x1 y1} {
  set tech [ord::get_db_tech]
  foreach name $layers {
    odb::dbObstruction_create [laf_block] [$tech findLayer $name] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}
