foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
set level $::env(COMPARE_LEVEL)

# The model is read under a wrapper with the level's ports, taken from its
# netlist; the level's own layout is read with its extraction.
if {[info exists ::env(COMPARE_MODEL)]} {
  read_liberty $::env(COMPARE_MODEL)
  set ports {}
  set handle [open $::env(COMPARE_NETLIST)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports "$direction $range$name"
    } elseif {[regexp {^\s*(wire|assign|sg13g2_)} $line]} {
      break
    }
  }
  close $handle
  set wrapper [file join [file dirname $::env(COMPARE_OUT)] model_top.v]
  set handle [open $wrapper w]
  set names [lmap port $ports {lindex $port end}]
  puts $handle "module model_top ([join $names {, }]);"
  foreach port $ports {
    puts $handle "  $port;"
  }
  puts $handle "  $level u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design model_top
} else {
  read_db $::env(COMPARE_DB)
  read_spef $::env(COMPARE_SPEF)
}

# the same plain constraints on both, with or without the derates of the level's SDC
# clocks of the functional mode
set periods {}
set handle [open $::env(COMPARE_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set periods $clock $period
  }
}
close $handle
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
if {$::env(COMPARE_DERATE)} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
set_load 0.02 [all_outputs]
set handle [open $::env(COMPARE_OUT) w]
foreach {port clock} $::env(COMPARE_PORTS) {
  set pin [get_ports $port]
  if {[get_property $pin direction] eq "input"} {
    set_input_delay 0 -clock $clock $pin
    foreach {side check} {max setup min hold} {
      set path [find_timing_paths -from $pin -to [get_clocks $clock] -path_delay $side]
      if {$path eq ""} {
        puts $handle "$port $check none"
        continue
      }
      # the port's setup or hold requirement against the clock at its pin
      set slack [get_property $path slack]
      set value [expr {$side eq "max" ? [dict get $periods $clock] - $slack : -$slack}]
      puts $handle [format "%s %s %.3f %s" $port $check $value [get_full_name [get_property $path endpoint]]]
    }
  } else {
    set_output_delay 0 -clock $clock $pin
    foreach {side check} {max clock_to_output_max min clock_to_output_min} {
      set path [find_timing_paths -from [get_clocks $clock] -to $pin -path_delay $side]
      if {$path eq ""} {
        puts $handle "$port $check none"
        continue
      }
      # the arrival at the port, from the output delay of 0
      set slack [get_property $path slack]
      set value [expr {$side eq "max" ? [dict get $periods $clock] - $slack : $slack}]
      puts $handle [format "%s %s %.3f %s" $port $check $value \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $handle
