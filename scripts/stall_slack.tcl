source [file dirname [info script]]/timing_session.tcl

# register groups on the stall and broadcast nets
set groups {
    stall        {stall_run_q*}
    bcast_coef   {*bcast_coef_*}
    bcast_lambda {*bcast_lambda_q*}
    bcast_step   {*bcast_step_*}
    bcast_plane  {*bcast_plane_*}
}

# A group register's QN also feeds the next SI of its chain. That link is a shift-mode
# path, which sign-off times in shift, so it is left out here.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
    set_false_path -to $scan_inputs
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}

# worst slack of the paths that start at a group's registers, and its endpoint
proc worst_slack {cells delay} {
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -from $cells -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $worst $endpoint]
}

set table [open $::env(SLACK_TABLE) w]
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
        puts $table [format "%-13s %-3s %9s %9s %9s" $group $corner 0 - -]
        continue
    }
    lassign [worst_slack $cells max] setup setup_end
    lassign [worst_slack $cells min] hold hold_end
    puts "$group: [llength $cells] registers, worst setup at $setup_end, worst hold at $hold_end"
    foreach {check slack} [list setup $setup hold $hold] {
        if {$slack eq ""} {
            lappend failures "$group has no constrained $check path"
        } elseif {$slack < 0} {
            lappend failures [format "%s %s slack %.1f ps" $group $check $slack]
        }
    }
    set shown [lmap slack [list $setup $hold] { expr {$slack eq "" ? "-" : [format %.1f $slack]} }]
    puts $table [format "%-13s %-3s %9d %9s %9s" $group $corner [llength $cells] {*}$shown]
}
close $table

if {[llength $failures]} {
    puts "FAIL stall-slack $corner ($clocking, $parasitics): [join $failures {, }]"
    exit 1
}
puts "PASS stall-slack $corner ($clocking, $parasitics): every group met"
