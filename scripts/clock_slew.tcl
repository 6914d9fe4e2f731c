set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# one level in one mode at one corner: the partition alone, the top with the
# partition's Liberty views, or the top with the partition's netlist (flat)
set level [flat_setting CLOCK_LEVEL link_partition]
set mode [flat_setting FLAT_MODE func]
set corner [flat_setting FLAT_CORNER slow]
set partition [flat_setting FLAT_PARTITION $flat_root/build/signoff/link_partition]
set top ""
set views ""
switch $level {
    link_partition {
        set sdc [flat_setting FLAT_SDC $flat_root/constraints/link_partition.sdc]
    }
    sesheke_laf -
    flat {
        set top [flat_setting FLAT_TOP $flat_root/build/signoff/sesheke_laf]
        set sdc [flat_setting FLAT_SDC $flat_root/constraints/sesheke_laf.sdc]
        if {$level eq "sesheke_laf"} {
            set views [flat_setting FLAT_VIEWS $flat_root/build/link_partition/views]
        }
    }
    default {
        flat_stop "no level $level (link_partition, sesheke_laf or flat)"
    }
}
set worst_count [flat_setting CLOCK_WORST 20]
puts "clock slew: level $level, mode $mode, corner $corner, top '$top', partition $partition, views '$views', constraints $sdc"
cd $flat_root

flat_read_level $corner $top $partition $views
flat_read_parasitics
flat_read_constraints $sdc $mode
flat_check_annotation

# Clock-path limits as loaded, read back from write_sdc, because OpenSTA has
# no command that returns the limit of a clock.
if {$flat_result ne ""} {
    set written [file rootname $flat_result].sdc
} else {
    close [file tempfile written]
}
write_sdc -digits 6 $written
set channel [open $written]
set written_lines [split [read $channel] "\n"]
close $channel

set limits [dict create]
foreach line $written_lines {
    if {![string match "set_max_transition *" $line]} {
        continue
    }
    if {![regexp {\[get_clocks } $line]} {
        if {[string match "*-clock_path*" $line]} {
            flat_fault "unparsed limit line: $line"
        }
        continue
    }
    if {![regexp {^set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) ([0-9.eE+-]+) \[get_clocks \{([^\}]+)\}\]$} \
              $line -> flags value names] || ![string is double -strict $value]} {
        flat_fault "unparsed limit line: $line"
        continue
    }
    if {[string match "*-data_path*" $flags] && ![string match "*-clock_path*" $flags]} {
        continue
    }
    set edges {rise fall}
    if {[string match "*-rise*" $flags] && ![string match "*-fall*" $flags]} {
        set edges rise
    } elseif {[string match "*-fall*" $flags] && ![string match "*-rise*" $flags]} {
        set edges fall
    }
    foreach name $names {
        foreach edge $edges {
            dict set limits $name $edge $value
        }
    }
}

set clock_names {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_names $name
    if {![get_property $clock is_propagated]} {
        flat_fault "$name is an ideal clock, so its slews are not those of the tree"
    }
    foreach edge {rise fall} {
        if {![dict exists $limits $name $edge]} {
            flat_fault "$sdc sets no clock-path max transition ($edge) on $name"
        }
    }
}
if {![llength $clock_names]} {
    flat_stop "$sdc defines no clock in mode $mode"
}

# every leaf pin and port on a clock network
set network_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_hierarchical == 0" *]] {
    if {[sta::is_clock $pin]} {
        lappend network_pins $pin
    }
}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
        lappend network_pins $pin
    }
}

# Each pin is held to the tightest limit of the clocks it carries. A pin
# without a clock is counted apart, because no limit applies to it.
set macro_cells {RM_IHPSG13_2P_256x32_c2_bm_bist link_partition}
set checked [dict create]
set summary [dict create]
set rows {}
set macro_rows {}
set clockless {}
set unread {}
foreach name $clock_names {
    dict set summary $name [list 0 0.0 - 0]
}
foreach pin $network_pins {
    set pin_name [get_full_name $pin]
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $names]} {
        lappend clockless $pin_name
        continue
    }
    dict set checked $pin_name 1
    set worst_slack ""
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew]} {
            lappend unread "$pin_name $edge"
            continue
        }
        foreach name $names {
            if {![dict exists $limits $name $edge]} {
                continue
            }
            set limit [dict get $limits $name $edge]
            set slack [expr {$limit - $slew}]
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
                set worst [list $name $edge $slew $limit]
            }
        }
    }
    if {$worst_slack eq ""} {
        continue
    }
    lassign $worst name edge slew limit
    if {[$pin is_top_level_port]} {
        set kind port
    } else {
        set kind [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    }
    lappend rows [list $worst_slack $pin_name $kind $name $edge $slew $limit]
    if {[lindex [split $kind /] 0] in $macro_cells} {
        lappend macro_rows [list $worst_slack $pin_name $kind $name $edge $slew $limit]
    }
    lassign [dict get $summary $name] count high high_pin over
    incr count
    if {$slew > $high} {
        set high $slew
        set high_pin $pin_name
    }
    if {$worst_slack < 0} {
        incr over
    }
    dict set summary $name [list $count $high $high_pin $over]
}

# register and macro clock pins must all have been read
set missed {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $checked [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}

dict for {name figures} $summary {
    lassign $figures count high high_pin over
    set limit [expr {[dict exists $limits $name rise] ? [dict get $limits $name rise] : "-"}]
    flat_figure clock [format "%s %d %.4f %s %s %d" $name $count $high $high_pin $limit $over]
    if {!$count} {
        flat_fault "no clock network pin of $name was found"
    }
}
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$worst_count - 1}]] {
    lassign $row slack pin_name kind name edge slew limit
    flat_figure pin [format "%s %s %s %s %.4f %.4f %+.4f" $pin_name $kind $name $edge $slew $limit $slack]
}
foreach row [lsort -index 1 $macro_rows] {
    lassign $row slack pin_name kind name edge slew limit
    flat_figure macro [format "%s %s %s %s %.4f %.4f %+.4f" $pin_name $kind $name $edge $slew $limit $slack]
}
flat_figure clockless [llength $clockless]
flat_figure missed [llength $missed]

if {![llength $rows]} {
    flat_fault "no clock network pin was found"
}
if {[llength $unread]} {
    flat_fault "[llength $unread] clock pin slews could not be read, from [join [lrange $unread 0 4] {, }]"
}
if {[llength $clockless]} {
    flat_fault "[llength $clockless] clock network pins carry no clock, from [join [lrange $clockless 0 4] {, }]"
}
if {[llength $missed]} {
    flat_fault "[llength $missed] register or macro clock pins lie on no clock network, from [join [lrange $missed 0 4] {, }]"
}
dict for {name figures} $summary {
    lassign $figures count high high_pin over
    if {$over} {
        flat_fault "$over clock pins of $name are over their clock-path max transition, worst $high_pin at [format %.4f $high] ns"
    }
}

flat_finish
