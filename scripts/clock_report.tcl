set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# one level at one corner: partition, views (the top with the partition's
# Liberty view) or flat (the top with the partition's netlist)
set level [flat_setting CLOCK_LEVEL partition]
set mode [flat_setting FLAT_MODE func]
set corner [flat_setting FLAT_CORNER slow]
set partition [flat_setting FLAT_PARTITION $flat_root/build/signoff/link_partition]
set top ""
set views ""
switch $level {
    partition {
        set sdc [flat_setting FLAT_SDC $flat_root/constraints/link_partition.sdc]
        set clocks {core_clk}
    }
    views -
    flat {
        set top [flat_setting FLAT_TOP $flat_root/build/signoff/sesheke_laf]
        set sdc [flat_setting FLAT_SDC $flat_root/constraints/sesheke_laf.sdc]
        set clocks [flat_setting CLOCK_NAMES {core_clk hclk}]
        if {$level eq "views"} {
            set views [flat_setting FLAT_VIEWS $flat_root/build/link_partition/views]
        }
    }
    default {
        flat_stop "no level $level (partition, views or flat)"
    }
}
puts "clock report: level $level, mode $mode, corner $corner, top '$top', partition $partition, views '$views', constraints $sdc"
cd $flat_root

flat_read_level $corner $top $partition $views
flat_read_parasitics
flat_read_constraints $sdc $mode
flat_check_annotation

# spread limits about the registers' mean, in ns
set register_limit 0.3
set macro_limit 0.5
set macro_cells {RM_IHPSG13_2P_256x32_c2_bm_bist link_partition}

# Arrival at a clock pin, midway between the early and the late arrival of
# its rising edge, as the port budgets count it.
proc clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

proc clock_is_macro {instance} {
    return [expr {[get_property $instance ref_name] in $::macro_cells}]
}

set macro_instances [dict create]
foreach cell $macro_cells {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
        dict set macro_instances [get_full_name $instance] 1
    }
}

# register and macro clock pins by instance name
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set clock_of [dict create]
set clock_pin_of [dict create]
foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        flat_fault "no clock $name in $sdc"
        continue
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_cells -of_objects $pin]
        set instance_name [get_full_name $instance]
        dict set clock_of $instance_name $name
        dict lappend clock_pin_of $instance_name $pin
    }
}

# insertion delay over the registers, macros apart
set means [dict create]
foreach name $clocks {
    set arrivals {}
    set unreached {}
    dict for {instance_name clock} $clock_of {
        if {$clock ne $name || [clock_is_macro [get_cells $instance_name]]} {
            continue
        }
        foreach pin [dict get $clock_pin_of $instance_name] {
            set arrival [clock_arrival $pin]
            if {$arrival eq ""} {
                lappend unreached [get_full_name $pin]
            } else {
                lappend arrivals $arrival
            }
        }
    }
    if {[llength $unreached]} {
        flat_fault "[llength $unreached] clock pins of $name have no arrival, from [join [lrange $unreached 0 4] {, }]"
    }
    if {![llength $arrivals]} {
        if {[llength [get_clocks -quiet $name]]} {
            flat_fault "$name reaches no register"
        }
        continue
    }
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $name $mean
    flat_figure clock [format "%s %d %.4f %.4f %.4f %.4f" $name [llength $arrivals] $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# Port registers: a data pin reached from an input port, or an output that
# reaches an output port, through combinational logic. Ports held by case
# analysis drive no enabled arc and drop out.
set port_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
    # ports among the start points have no instance
    if {[catch {get_cells -of_objects $pin} instance] || ![llength $instance]} {
        continue
    }
    if {[dict exists $clock_of [get_full_name $instance]]} {
        dict set port_registers [get_full_name $instance] 1
    }
}

# A register takes the macro limit when a macro drives its data pins or
# loads its outputs through combinational logic, since the macro's clock
# branch is set apart from the register tree.
proc clock_touches_macro {instance} {
    set inputs {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[dict exists $::data_pins [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    set near {}
    if {[llength $inputs]} {
        set near [concat $near [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled]]
    }
    if {[llength $outputs]} {
        set near [concat $near [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled]]
    }
    foreach pin $near {
        set pin_name [get_full_name $pin]
        if {[dict exists $::macro_instances [string range $pin_name 0 [string last / $pin_name]-1]]} {
            return 1
        }
    }
    return 0
}

foreach name $clocks {
    if {![dict exists $means $name]} {
        continue
    }
    set mean [dict get $means $name]
    set offsets {}
    set over {}
    set worst_offset 0.0
    set worst_pin ""
    set worst_limit $register_limit
    set macros 0
    dict for {instance_name present} $port_registers {
        if {[dict get $clock_of $instance_name] ne $name} {
            continue
        }
        set instance [get_cells $instance_name]
        # a partition's view hides its registers, so only flat timing sees them
        if {[get_property $instance ref_name] eq "link_partition"} {
            continue
        }
        set limit $register_limit
        if {[clock_is_macro $instance] || [clock_touches_macro $instance]} {
            set limit $macro_limit
            incr macros
        }
        foreach pin [dict get $clock_pin_of $instance_name] {
            set arrival [clock_arrival $pin]
            if {$arrival eq ""} {
                continue
            }
            set offset [expr {$arrival - $mean}]
            lappend offsets $arrival
            if {abs($offset) > $limit} {
                lappend over [get_full_name $pin]
            }
            if {$worst_pin eq "" || abs($offset) - $limit > abs($worst_offset) - $worst_limit} {
                set worst_offset $offset
                set worst_pin [get_full_name $pin]
                set worst_limit $limit
            }
        }
    }
    if {![llength $offsets]} {
        flat_fault "no port register on $name"
        continue
    }
    set port_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set low [expr {[tcl::mathfunc::min {*}$offsets] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$offsets] - $mean}]
    flat_figure ports [format "%s %d %d %.4f %+.4f %+.4f %s %+.4f %.1f %d" $name [llength $offsets] $macros \
        $port_mean $low $high $worst_pin $worst_offset $worst_limit [llength $over]]
    if {[llength $over]} {
        flat_fault "[llength $over] port registers of $name lie beyond their limit from the mean [format %.3f $mean] ns, worst $worst_pin at [format %+.3f $worst_offset] ns (limit $worst_limit)"
    }
}

# SRAM clock pins against the registers' mean, and the partitions' clock
# pins where they are timing views
foreach instance [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist" *] {
    set instance_name [get_full_name $instance]
    if {![dict exists $clock_of $instance_name]} {
        flat_fault "$instance_name is not clocked"
        continue
    }
    set name [dict get $clock_of $instance_name]
    foreach pin [dict get $clock_pin_of $instance_name] {
        set arrival [clock_arrival $pin]
        if {$arrival eq "" || ![dict exists $means $name]} {
            flat_fault "[get_full_name $pin] has no clock arrival"
            continue
        }
        flat_figure sram [format "%s %.4f %.4f" [get_full_name $pin] $arrival [expr {[dict get $means $name] - $arrival}]]
    }
}
if {$views ne ""} {
    foreach name $flat_instances {
        set pin [get_pins $name/core_clk]
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            flat_fault "$name/core_clk has no clock arrival"
            continue
        }
        flat_figure view_clock [format "%s %.4f" $name/core_clk $arrival]
    }
}

flat_finish
