source [file dirname [info script]]/timing_session.tcl

# register files, by the names the specification gives them
set macros {
    reference {u_ref_store.u_ref_mem*.u_macro}
    plane     {u_plane_mem*.u_macro}
    source    {u_src_store.u_src_mem*.u_macro}
}

set output [file rootname $::env(MACRO_TABLE)]
set mode [expr {[info exists ::env(MACRO_MODE)] ? $::env(MACRO_MODE) : [file rootname [file tail $sdc_file]]}]
set block [ord::get_db_block]

# worst path to each input pin, constrained or not
proc paths_by_pin {pins delay} {
    set ends [dict create]
    foreach path [find_timing_paths -to $pins -path_delay $delay -unconstrained \
                      -group_path_count [expr {10 * [llength $pins]}] -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {[$path is_unconstrained]} {
            dict set ends $name [list unconstrained -]
        } else {
            dict set ends $name [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        }
    }
    return $ends
}

# Unused data and mask bits are tied off, so they carry no path. A tie cell is a driver
# with no input.
proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]} {
            return 1
        }
    }
    return 0
}

set table [open $::env(MACRO_TABLE) w]
set pin_list [open ${output}_pins.txt w]
set failures {}
set reported 0
dict for {kind pattern} $macros {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        lappend failures "$kind macros: $pattern matches no instance"
        continue
    }
    set by_name [dict create]
    foreach cell $cells {
        dict set by_name [get_full_name $cell] $cell
    }
    foreach name [lsort [dict keys $by_name]] {
        set cell [dict get $by_name $name]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getType] ne "BLOCK"} {
            lappend failures "$name is not a macro"
            continue
        }
        set master [[$inst getMaster] getName]
        set pins {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {rclk wclk}} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            lappend failures "$name has no data input pin"
            continue
        }
        set setup_ends [paths_by_pin $pins max]
        set hold_ends [paths_by_pin $pins min]

        set worst [dict create]
        set unconstrained 0
        set tied_pins 0
        foreach object $pins {
            set pin [get_full_name $object]
            if {[tied $object]} {
                incr tied_pins
                puts $pin_list [format "%-5s %-3s %9s %9s %-42s tied off" $mode $corner - - $pin]
                continue
            }
            set figures {}
            foreach {check ends} [list setup $setup_ends hold $hold_ends] {
                if {![dict exists $ends $pin] || [lindex [dict get $ends $pin] 0] eq "unconstrained"} {
                    incr unconstrained
                    lappend figures - -
                    continue
                }
                lassign [dict get $ends $pin] slack startpoint
                lappend figures [format %.1f $slack] $startpoint
                if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
                    dict set worst $check [list $slack $pin $startpoint]
                }
            }
            lassign $figures setup setup_start hold hold_start
            puts $pin_list [format "%-5s %-3s %9s %9s %-42s %s / %s" $mode $corner $setup $hold $pin $setup_start $hold_start]
        }
        if {$unconstrained} {
            lappend failures "$name has $unconstrained input checks with no constrained path"
        }
        foreach check {setup hold} {
            if {![dict exists $worst $check]} {
                lappend failures "$name has no constrained $check path"
                continue
            }
            lassign [dict get $worst $check] slack pin startpoint
            puts [format "%-5s %-3s %-32s %-5s %8.1f ps at %s from %s" $mode $corner $name $check $slack [lindex [split $pin /] end] $startpoint]
        }
        if {[dict exists $worst setup] && [dict exists $worst hold]} {
            lassign [dict get $worst setup] setup setup_pin
            lassign [dict get $worst hold] hold hold_pin
            puts $table [format "%-5s %-3s %-32s %-18s %5d %5d %9.1f %-14s %9.1f %-14s" $mode $corner $name $master \
                [llength $pins] $tied_pins $setup [lindex [split $setup_pin /] end] $hold [lindex [split $hold_pin /] end]]
            incr reported
        }
    }
}
close $table
close $pin_list

if {[llength $failures]} {
    puts "FAIL macro-pins $mode $corner ($clocking, $parasitics): [join $failures {, }]"
    exit 1
}
puts "REPORT macro-pins $mode $corner ($clocking, $parasitics): $reported register files reported, estimates from typical views"
