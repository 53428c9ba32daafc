set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
source [file dirname [info script]]/settings.tcl

proc read_kit {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeregfile_32x46.lef
    read_libraries
}

# timing views at SS
proc read_libraries {} {
    global lib_dir
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
        }
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $lib_dir/fakeregfile_32x46.lib
    set_dont_use $::dont_use_cells
}

# Every object query in the constraints must find something. The timer only warns
# about a pattern that matches nothing, so each pattern is tried alone and an empty
# answer stops the run.
proc strict_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
        if {[info commands ::loose_$command] ne ""} continue
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set options {}
            set patterns {}
            set quiet 0
            set of_objects 0
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                switch -- $word {
                    -filter - -hsc {
                        lappend options $word [lindex $args [incr index]]
                    }
                    -of_objects {
                        set of_objects 1
                        lappend options $word [lindex $args [incr index]]
                    }
                    -quiet {
                        set quiet 1
                    }
                    default {
                        if {[string index $word 0] eq "-"} {
                            lappend options $word
                        } else {
                            lappend patterns {*}$word
                        }
                    }
                }
            }
            if {!$quiet && !$of_objects} {
                foreach pattern $patterns {
                    if {![llength [::loose_COMMAND -quiet {*}$options $pattern]]} {
                        error "COMMAND: '$pattern' matches nothing"
                    }
                }
            }
            return [::loose_COMMAND {*}$args]
        }]
    }
}

# the constraints of a mode, as the build chooses them for the level it makes
proc mode_constraints {mode} {
    set name SDC_[string toupper $mode]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file join $::env(PROJECT_DIR) $::env($name)]
    }
    return $::env(PROJECT_DIR)/constraints/$mode.sdc
}

proc report_periods {mode} {
    set periods {}
    foreach clock [all_clocks] {
        lappend periods "[get_full_name $clock] [format %g [get_property $clock period]] ps"
    }
    puts "constraints: $mode from [file tail [mode_constraints $mode]], [join $periods {, }]"
}

proc read_constraints {mode} {
    strict_queries
    read_sdc [mode_constraints $mode]
    report_periods $mode
    source $::platform/setRC.tcl
}

# unconstrained endpoints, unclocked registers, loops and the like stop the run
proc check_constraints {} {
    set report [sta::with_output_to_variable text { check_setup -verbose }]
    set text [string trim $text]
    if {$text ne ""} {
        puts $text
        error "check_setup found gaps in the constraints"
    }
}

# Hold repair. Where the settings ask, it stops once every endpoint meets the margin,
# and the nets of hold_free_ports take no delay.
proc repair_hold {} {
    set options {}
    if {$::hold_repair_to_margin} {
        if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
            error "the hold repair to the margin needs the router's hooks (LAYOUT_HOOKS)"
        }
        source $::env(LAYOUT_HOOKS)
        lappend options {*}[hold_repair_limit]
    }
    set held {}
    foreach port $::hold_free_ports {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_timing -hold -hold_margin $::hold_margin {*}$options
    foreach net $held {
        $net setDoNotTouch 0
    }
}

proc load_stage {name} {
    read_db $::build/$name/$name.odb
    read_libraries
}

# standard cells by threshold voltage, taps left out
proc report_cells {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    format "cells %d (LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%)" $total \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]
}

proc save_stage {name} {
    global build
    file mkdir $build/$name
    write_db $build/$name/$name.odb
    write_def $build/$name/$name.def
    write_verilog $build/$name/$name.v
}
