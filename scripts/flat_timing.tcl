set flat_root [file normalize [file join [file dirname [info script]] ..]]
set flat_faults {}
set flat_figures {}

# corners: standard-cell and SRAM Liberty names, then the parasitics file
array set flat_corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}

proc flat_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# the scripts change to the project's root, so the result path is fixed first
set flat_result [flat_setting FLAT_RESULT]
if {$flat_result ne ""} {
    set flat_result [file normalize $flat_result]
}

proc flat_fault {text} {
    puts "fault: $text"
    lappend ::flat_faults $text
}

proc flat_figure {name value} {
    puts "$name $value"
    lappend ::flat_figures $name $value
}

# the result file is written on every exit, so that the caller can tell a fault from a crash
proc flat_finish {{failed 0}} {
    set result $::flat_result
    if {$result ne ""} {
        set out [open $result w]
        foreach {name value} $::flat_figures {
            puts $out "$name $value"
        }
        foreach text $::flat_faults {
            puts $out "fault $text"
        }
        puts $out "end"
        close $out
    }
    if {$failed || [llength $::flat_faults]} {
        exit 1
    }
    exit 0
}

proc flat_stop {text} {
    flat_fault $text
    flat_finish 1
}

proc flat_need {paths} {
    set missing {}
    foreach path $paths {
        if {![file readable $path]} {
            lappend missing $path
        }
    }
    if {[llength $missing]} {
        flat_stop "missing [join $missing {, }]"
    }
}

# Reads one level at one corner. With a top, the partition instances take the
# partition's netlist and SPEF (flat) or its Liberty view (views); without
# one, the partition is read alone.
proc flat_read_level {corner top partition {views ""}} {
    if {![info exists ::flat_corners($corner)]} {
        flat_stop "no corner $corner (slow, typ or fast)"
    }
    lassign $::flat_corners($corner) cell_corner sram_corner spef_corner
    foreach name {FLOW_HOME PDK_ROOT} {
        if {![info exists ::env($name)]} {
            flat_stop "$name is not set"
        }
    }

    set libraries [list \
        $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib]
    set netlists {}
    set ::flat_top_spef ""
    set ::flat_partition_spef ""
    if {$top ne ""} {
        lappend netlists $top/layout/final.v
        set ::flat_top_spef $top/parasitics/$spef_corner.spef
        set design sesheke_laf
    } else {
        set design link_partition
    }
    if {$views ne ""} {
        lappend libraries $views/link_partition_$corner.lib
    } else {
        lappend netlists $partition/layout/final.v
        set ::flat_partition_spef $partition/parasitics/$spef_corner.spef
    }
    flat_need [concat $libraries $netlists $::flat_top_spef $::flat_partition_spef]

    foreach library $libraries {
        read_liberty $library
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }

    # link_design only warns about a missing module or cell and then leaves no network
    if {[catch {link_design -no_black_boxes $design} message] || [catch {get_cells *}]} {
        flat_stop "$design does not link: an unknown cell or module (see the warnings in the log)"
    }

    set ::flat_instances {}
    if {$top ne ""} {
        foreach instance [get_cells -quiet -filter "ref_name == link_partition" *] {
            lappend ::flat_instances [get_full_name $instance]
        }
        if {![llength $::flat_instances]} {
            flat_stop "the top holds no instance of link_partition"
        }
        if {$views eq ""} {
            foreach name $::flat_instances {
                if {![llength [get_cells -quiet $name/*]]} {
                    flat_stop "$name is an empty module, not the partition's netlist"
                }
            }
        }
    }
    flat_figure instances [llength $::flat_instances]
    flat_figure cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
    return $design
}

proc flat_read_parasitics {} {
    if {$::flat_top_spef ne ""} {
        read_spef $::flat_top_spef
    }
    if {$::flat_partition_spef eq ""} {
        return
    }
    if {![llength $::flat_instances]} {
        read_spef $::flat_partition_spef
    }
    foreach name $::flat_instances {
        read_spef -path $name $::flat_partition_spef
    }
}

proc flat_read_constraints {sdc mode} {
    flat_need [list $sdc]
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        flat_stop "$sdc: $message"
    }

    # set_load in the SDC comes after the first read_spef, and the loads are
    # timed wrongly until the parasitics are read again
    flat_read_parasitics
}

# Every driver of a net with loads must be annotated. The report also lists
# drivers of unloaded nets (dummy clock loads, unused SRAM outputs), which
# are left out here.
proc flat_check_annotation {} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set section ""
    set none {}
    set partial {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section none
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq ""} {
                flat_stop "unparsed annotation report line: $line"
            }
            lappend $section $name
        } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
            continue
        } elseif {[string trim $line] ne ""} {
            flat_stop "unparsed annotation report line: $line"
        }
    }

    set loaded {}
    foreach name $none {
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            flat_fault "unannotated driver $name is neither a pin nor a port"
            continue
        }
        # an unconnected output gives the swig string NULL, which crashes net_load_pins
        if {[llength $net] && $net ne "NULL" && [llength [sta::net_load_pins $net]]} {
            lappend loaded $name
        }
    }
    flat_figure unannotated [llength $loaded]
    flat_figure partially_annotated [llength $partial]
    if {[llength $loaded]} {
        flat_fault "[llength $loaded] loaded nets have no parasitics, from [join [lrange $loaded 0 4] {, }]"
    }
    if {[llength $partial]} {
        flat_fault "[llength $partial] nets have partial parasitics, from [join [lrange $partial 0 4] {, }]"
    }
}

if {[info exists flat_load_only]} {
    return
}

# one mode at one corner
set mode [flat_setting FLAT_MODE func]
set corner [flat_setting FLAT_CORNER slow]
set top [flat_setting FLAT_TOP]
set partition [flat_setting FLAT_PARTITION $flat_root/build/signoff/link_partition]
if {$top ne ""} {
    set sdc [flat_setting FLAT_SDC $flat_root/constraints/sesheke_laf.sdc]
} else {
    set sdc [flat_setting FLAT_SDC $flat_root/constraints/link_partition.sdc]
}
puts "flat timing: mode $mode, corner $corner, top '$top', partition $partition, constraints $sdc"
cd $flat_root

flat_read_level $corner $top $partition
flat_read_parasitics
flat_read_constraints $sdc $mode
flat_check_annotation

# slack
set negative {}
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e10} {
        flat_fault "no $check check was timed"
        continue
    }
    set worst [sta::time_sta_ui $worst]
    flat_figure ${check}_wns [format %.4f $worst]
    flat_figure ${check}_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    flat_figure ${check}_failing [sta::endpoint_violation_count $side]
    if {$worst < 0} {
        lappend negative "negative $check slack [format %.4f $worst] ns at [sta::endpoint_violation_count $side] endpoints"
    }
}
flat_figure endpoints [sta::endpoint_count]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {capacitance slew} -digits 3

foreach text $negative {
    flat_fault $text
}
flat_finish
