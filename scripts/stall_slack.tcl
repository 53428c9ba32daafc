source [file dirname [info script]]/timing_session.tcl

# register groups on the stall and broadcast nets
set groups {
    stall        {stall_run_q*}
    bcast_coef   {*bcast_coef_*}
    bcast_lambda {*bcast_lambda_q*}
    bcast_step   {*bcast_step_*}
    bcast_plane  {*bcast_plane_*}
}

set output [file rootname $::env(SLACK_TABLE)]
set path_limit 1000000

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "BLOCK"} {
            lappend macro_masters [$master getName]
        }
    }
}

# exceptions and case analysis as the timer holds them
write_sdc $output.sdc
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}
set exceptions {}
set case_analysis {}
set stream [open $output.sdc]
set statement ""
while {[gets $stream line] >= 0} {
    if {[string index $line end] eq "\\"} {
        append statement [string range $line 0 end-1] " "
        continue
    }
    append statement $line
    set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    if {$command in $exception_commands} {
        lappend exceptions [string trim $statement]
    } elseif {$command eq "set_case_analysis"} {
        lappend case_analysis [string trim $statement]
    }
    set statement ""
}
close $stream
puts "constraints: [llength $exceptions] exceptions, [llength $case_analysis] case analysis"
foreach statement $case_analysis {
    puts "  $statement"
}

# role, kind and name of every object that an exception names: from, through or to
# after those options, and objects for the rest and for set_disable_timing, whose -from
# and -to name library pins
proc named_objects {statement} {
    set pattern {get_(pins|cells|nets|ports|clocks|lib_cells|lib_pins)\s+(?:-\S+\s+)*(?:\{([^\}]*)\}|([^\s\]\{]+))}
    set marks {}
    if {![string match set_disable_timing* $statement]} {
        foreach range [regexp -all -inline -indices {\s-(?:rise_|fall_)?(?:from|through|to)\s} $statement] {
            lappend marks [lindex $range 0]
        }
    }
    lappend marks [string length $statement]

    set objects {}
    set role objects
    set start 0
    foreach mark $marks {
        foreach {match kind braced bare} [regexp -all -inline $pattern [string range $statement $start [expr {$mark - 1}]]] {
            foreach name [regexp -all -inline {\S+} "$braced $bare"] {
                lappend objects $role $kind $name
            }
        }
        regexp {^\s-(?:rise_|fall_)?(from|through|to)\s} [string range $statement $mark end] match role
        set start $mark
    }
    return $objects
}

# Walk the nets from the group's outputs through combinational arcs. A load pin with
# no arc out of it is an endpoint, and so is a clock pin or an output port. The cells
# passed through are kept apart from the registers and the endpoints' cells.
proc fanout_cone {cells} {
    set cone [dict create start_cells {} start_pins {} pins {} cells {} nets {} endpoints {} endpoint_cells {} ports {}]
    set pending {}
    foreach cell $cells {
        dict set cone start_cells [get_full_name $cell] $cell
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "output"} {
                lappend pending $pin
                dict set cone start_pins [get_full_name $pin] $pin
                dict set cone pins [get_full_name $pin] $pin
            } elseif {[get_property $pin is_register_clock]} {
                dict set cone start_pins [get_full_name $pin] $pin
            }
        }
    }
    set seen_nets [dict create]
    while {[llength $pending]} {
        set driver [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} continue
        set net_name [get_full_name $net]
        if {[dict exists $seen_nets $net_name]} continue
        dict set seen_nets $net_name 1
        dict set cone nets $net_name $net
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                dict set cone endpoints [get_full_name $port] $port
                dict set cone ports [get_full_name $port] $port
            }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $cone pins $name]} continue
            dict set cone pins $name $load
            set cell [get_cells -of_objects $load]
            set outputs {}
            if {![get_property $load is_register_clock]} {
                foreach edge [get_timing_edges -from $load] {
                    lappend outputs [get_property $edge to_pin]
                }
            }
            if {[llength $outputs]} {
                dict set cone cells [get_full_name $cell] $cell
            } else {
                dict set cone endpoints $name $load
                dict set cone endpoint_cells [get_full_name $cell] $cell
            }
            foreach pin $outputs {
                if {![dict exists $cone pins [get_full_name $pin]]} {
                    dict set cone pins [get_full_name $pin] $pin
                    lappend pending $pin
                }
            }
        }
    }
    return $cone
}

# A clock gate that clocks a register file pin, through clock buffers or directly, is
# kept apart from the pipeline's gates. Its enable is an SRAM enable, which stays low in
# core reset.
proc clocks_register_file {cell} {
    set pending [get_pins -of_objects $cell -filter "direction == output"]
    for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
        set next {}
        foreach pin $pending {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                set master [get_property $load_cell ref_name]
                if {$master in $::macro_masters} {
                    return 1
                }
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
                }
            }
        }
        set pending $next
    }
    return 0
}

# class of an endpoint, from its pin and its cell
proc endpoint_class {name object ports} {
    if {[dict exists $ports $name] || [get_property $object is_port]} {
        return port
    }
    set cell [get_cells -of_objects $object]
    set pin_name [get_property $object lib_pin_name]
    set master [get_property $cell ref_name]
    if {$master in $::macro_masters} {
        return [expr {$pin_name in {ren_in wen_in} ? "rf_enable" : "rf_other"}]
    }
    if {[string match ICG* $master] && $pin_name eq "ENA"} {
        return [expr {[clocks_register_file $cell] ? "rf_gate" : "icg_enable"}]
    }
    if {[dict exists $::registers [get_full_name $cell]]} {
        switch $pin_name {
            D { return register }
            SI { return scan_in }
        }
    }
    return other
}

# worst path to each endpoint from the group, constrained or not, and the clocks met
proc paths_by_endpoint {cells delay clocks_name} {
    upvar $clocks_name clocks
    set ends [dict create]
    foreach path [find_timing_paths -from $cells -path_delay $delay -unconstrained \
                      -group_path_count $::path_limit -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        set name [get_full_name $endpoint]
        if {[$path is_unconstrained]} {
            dict set ends $name [list unconstrained $endpoint]
            continue
        }
        foreach {role property} {from startpoint_clock to endpoint_clock} {
            set clock [get_property $path $property]
            if {$clock ne ""} {
                dict set clocks $role [get_name $clock] 1
            }
        }
        set slack [get_property $path slack]
        if {![dict exists $ends $name] || ([lindex [dict get $ends $name] 0] ne "unconstrained"
                && $slack < [lindex [dict get $ends $name] 0])} {
            dict set ends $name [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
        }
    }
    return $ends
}

set classes {register rf_enable rf_other icg_enable rf_gate port scan_in other}
set rf_gates [dict create]
set table [open $::env(SLACK_TABLE) w]
set worst_table [open ${output}_worst.txt w]
set endpoint_list [open ${output}_endpoints.txt w]
set failures {}
dict for {group patterns} $groups {
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[dict exists $registers [get_full_name $cell]]} {
                lappend cells $cell
            }
        }
    }
    if {![llength $cells]} {
        lappend failures "$group matches no register"
        puts $table [format "%-13s %-6s %9d%s" $group $corner 0 [string repeat [format " %10s" -] 16]]
        continue
    }

    set cone [fanout_cone $cells]
    set clocks [dict create from {} to {}]
    set setup_ends [paths_by_endpoint $cells max clocks]
    set hold_ends [paths_by_endpoint $cells min clocks]

    # every endpoint must have a constrained setup and hold check from the group
    set reached [dict get $cone endpoints]
    foreach ends [list $setup_ends $hold_ends] {
        dict for {name figures} $ends {
            dict set reached $name [lindex $figures 1]
        }
    }
    set counts [dict create]
    foreach class $classes {
        dict set counts $class 0
    }
    set unconstrained {}
    set worst [dict create]
    foreach name [lsort [dict keys $reached]] {
        set class [endpoint_class $name [dict get $reached $name] [dict get $cone ports]]
        dict incr counts $class
        set figures {}
        foreach {check ends} [list setup $setup_ends hold $hold_ends] {
            if {![dict exists $ends $name]} {
                lappend unconstrained "$name ($check not timed from the group)"
                lappend figures -
                continue
            }
            if {[lindex [dict get $ends $name] 0] eq "unconstrained"} {
                lappend unconstrained "$name ($check unconstrained)"
                lappend figures -
                continue
            }
            lassign [dict get $ends $name] slack endpoint startpoint
            lappend figures [format %.1f $slack]
            # The chain link from a group register to the next SI is a shift path, so
            # the scan inputs are kept apart from the functional figures.
            set key [expr {$class eq "scan_in" ? "scan_$check" : $check}]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $name $startpoint]
            }
            if {$class eq "rf_gate"} {
                set previous [expr {[dict exists $rf_gates $name $check] ? [lindex [dict get $rf_gates $name $check] 0] : ""}]
                if {$previous eq "" || $slack < $previous} {
                    dict set rf_gates $name $check [list $slack $group]
                }
            }
            if {$class in {rf_enable rf_other}} {
                if {![dict exists $worst rf_$check] || $slack < [lindex [dict get $worst rf_$check] 0]} {
                    dict set worst rf_$check [list $slack $name $startpoint]
                }
            }
        }
        puts $endpoint_list [format "%-13s %-3s %-10s %9s %9s %s" $group $corner $class {*}$figures $name]
    }

    # exceptions that name a register, pin, net, cell, port or clock of these paths
    set lib_cells [dict create]
    foreach key {start_cells cells endpoint_cells} {
        foreach cell [dict values [dict get $cone $key]] {
            dict set lib_cells [get_property $cell ref_name] 1
        }
    }
    set touching 0
    foreach statement $exceptions {
        set hit ""
        foreach {role kind name} [named_objects $statement] {
            switch "$role $kind" {
                "from cells" { set found [dict exists $cone start_cells $name] }
                "from pins" { set found [dict exists $cone start_pins $name] }
                "from clocks" { set found [dict exists $clocks from $name] }
                "through pins" { set found [dict exists $cone pins $name] }
                "through nets" { set found [dict exists $cone nets $name] }
                "through cells" { set found [dict exists $cone cells $name] }
                "to pins" { set found [dict exists $reached $name] }
                "to cells" { set found [dict exists $cone endpoint_cells $name] }
                "to ports" { set found [dict exists $reached $name] }
                "to clocks" { set found [dict exists $clocks to $name] }
                "objects cells" {
                    set found [expr {[dict exists $cone start_cells $name] || [dict exists $cone cells $name]
                                     || [dict exists $cone endpoint_cells $name]}]
                }
                "objects pins" { set found [expr {[dict exists $cone pins $name] || [dict exists $reached $name]}] }
                "objects nets" { set found [dict exists $cone nets $name] }
                "objects ports" { set found [dict exists $reached $name] }
                "objects clocks" { set found [expr {[dict exists $clocks from $name] || [dict exists $clocks to $name]}] }
                "objects lib_cells" - "objects lib_pins" { set found [dict exists $lib_cells [lindex [split $name /] 1]] }
                default { set found 0 }
            }
            if {$found} {
                set hit [expr {$role eq "objects" ? "$kind $name" : "-$role $kind $name"}]
                break
            }
        }
        if {$hit ne ""} {
            incr touching
            puts "$group: exception on these paths, $hit: [string range $statement 0 200]"
            lappend failures "$group paths carry an exception ([lindex [regexp -inline {\S+} $statement] 0], $hit)"
        }
    }

    set structural [dict size [dict get $cone endpoints]]
    set timed [llength [lsort -unique [concat [dict keys $setup_ends] [dict keys $hold_ends]]]]
    puts "$group: [llength $cells] registers, fan-out cone of [dict size [dict get $cone pins]] pins, $structural endpoints by structure, $timed reached by the timer, [llength $unconstrained] not constrained, $touching exceptions on these paths"
    foreach entry [lrange $unconstrained 0 19] {
        puts "  unconstrained: $entry"
    }
    if {[llength $unconstrained]} {
        lappend failures "$group reaches [llength $unconstrained] endpoint checks with no constrained path"
    }

    foreach key {setup hold rf_setup rf_hold scan_setup scan_hold} {
        if {[dict exists $worst $key]} {
            lassign [dict get $worst $key] slack endpoint startpoint
            puts $worst_table [format "%-13s %-3s %-10s %9.1f %s from %s" $group $corner $key $slack $endpoint $startpoint]
            puts [format "  worst %-10s %9.1f ps at %s from %s" $key $slack $endpoint $startpoint]
        }
    }
    foreach check {setup hold} {
        if {![dict exists $worst $check]} {
            lappend failures "$group has no constrained $check path to a functional endpoint"
        } elseif {[lindex [dict get $worst $check] 0] < 0} {
            lappend failures [format "%s %s slack %.1f ps" $group $check [lindex [dict get $worst $check] 0]]
        }
    }

    set shown {}
    foreach key {setup hold rf_setup rf_hold scan_hold} {
        lappend shown [expr {[dict exists $worst $key] ? [format %.1f [lindex [dict get $worst $key] 0]] : "-"}]
    }
    puts $table [format "%-13s %-6s %9d[string repeat { %10s} 5][string repeat { %10d} 11]" \
        $group $corner [llength $cells] {*}$shown {*}[dict values $counts] [dict size $reached] \
        [llength $unconstrained] $touching]
}
close $table
close $worst_table
close $endpoint_list

# register-file clock-gate enables reached by a group, each with its worst setup and hold
set gate_table [open ${output}_rf_gates.txt w]
foreach name [lsort [dict keys $rf_gates]] {
    set figures {}
    foreach check {setup hold} {
        lappend figures {*}[expr {[dict exists $rf_gates $name $check] ? [dict get $rf_gates $name $check] : {- -}}]
    }
    lassign $figures setup setup_group hold hold_group
    puts $gate_table [format "%-3s %-45s setup %9s (%s)  hold %9s (%s)" $corner $name \
        [expr {$setup eq "-" ? "-" : [format %.1f $setup]}] $setup_group [expr {$hold eq "-" ? "-" : [format %.1f $hold]}] $hold_group]
}
close $gate_table
puts "register-file clock-gate enables reached: [dict size $rf_gates]"

# A port named in HOLD_FREE_PORTS drives its port buffer alone, and no hold buffer stands
# on its setup paths, which the stall rule leaves no cycle to spare. Only the data input
# of a stall copy may take hold delay on a branch of its own.
set hold_free_ports [expr {[info exists ::env(HOLD_FREE_PORTS)] ? $::env(HOLD_FREE_PORTS) : ""}]
foreach name $hold_free_ports {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend failures "no port $name"
        continue
    }
    set cells {}
    set lib_cells {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [[$iterm getInst] getName]
            lappend lib_cells [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[llength $cells] != 1 || ![string match BUF* [lindex $lib_cells 0]] || [regexp {^hold\d+$} [lindex $cells 0]]} {
        lappend failures "$name drives [join $cells { }] ([join $lib_cells { }]), not a port buffer alone"
    }
    set held {}
    set branches {}
    set ends 0
    foreach path [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        incr ends
        set endpoint [get_full_name [get_property $path endpoint]]
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            if {![regexp {^(hold\d+)/} $pin -> cell]} continue
            if {[string match {stall_run_q*/D} $endpoint]} {
                dict set branches $cell $endpoint
            } else {
                dict set held $cell $endpoint
            }
        }
    }
    puts "hold-free port $name: drives [join $cells { }] ([join $lib_cells { }]), $ends setup endpoints, [dict size $branches] hold buffers on stall copy branches, [dict size $held] elsewhere"
    dict for {cell endpoint} $held {
        lappend failures "hold buffer $cell on the path from $name to $endpoint"
    }

    # worst setup and hold from the port by endpoint kind, the skid's clock-gate enables apart
    foreach delay {max min} {
        set worst [dict create]
        foreach path [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[string match {u_out_skid*/ENA} $endpoint]} {
                set kind "skid clock-gate enables"
            } elseif {[string match {*/ENA} $endpoint]} {
                set kind "other clock-gate enables"
            } elseif {[string match {stall_run_q*/D} $endpoint]} {
                set kind "stall copies"
            } else {
                set kind "other endpoints"
            }
            set slack [get_property $path slack]
            if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slack $endpoint]
            }
        }
        set label [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach kind [lsort [dict keys $worst]] {
            lassign [dict get $worst $kind] slack endpoint
            puts [format "hold-free port %s %s to %s: %+.1f ps at %s" $name $label $kind $slack $endpoint]
        }
    }
}

if {[llength $failures]} {
    puts "FAIL stall-slack $corner ($clocking, $parasitics): [join $failures {, }]"
    exit 1
}
puts "PASS stall-slack $corner ($clocking, $parasitics): every group met, every reached endpoint constrained, [llength $exceptions] exceptions in the constraints, none on these paths"
