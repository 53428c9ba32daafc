# both modes at SS and FF; slow_func leads, so clock tree synthesis and the reports take it
proc corner_libraries {corner} {
    global lib_dir
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib
    return $files
}

proc read_modes {} {
    foreach mode {func shift} {
        set_mode $mode
        strict_queries
        read_sdc -mode $mode [mode_constraints $mode]
        report_periods $mode
    }
    set_mode func
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_estimate_layer
}

proc read_scenes {} {
    set slow [corner_libraries SS]
    set fast [corner_libraries FF]
    foreach file [concat $slow $fast] {
        read_liberty $file
    }
    set_dont_use $::dont_use_cells
    read_modes
    foreach mode {func shift} {
        define_scene slow_$mode -mode $mode -liberty $slow
        define_scene fast_$mode -mode $mode -liberty $fast
    }
}

# The technology LEF gives the cuts no resistance, so they take the platform's values
# before extraction.
proc extract_wires {args} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics {*}$args -ext_model_file $::platform/rcx_patterns.rules
}

proc report_scenes {file} {
    set fp [open $file w]
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene ${corner}_$mode
            puts $fp [format "%-10s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    close $fp
    puts [exec cat $file]
}

proc report_stage {stage cells} {
    set file $::build/$stage/timing.txt
    report_scenes $file
    report_clock_sinks $::build/$stage/clocks.txt
    set fp [open $file a]
    puts $fp $cells
    close $fp
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $file
    report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# {pin arrival} of the rising edge at every register and register file clock pin of a
# clock in one scene, midway between early and late, in ps
proc clock_sinks {clock scene} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        sta::with_output_to_variable text { report_arrival -scene $scene $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_gap {scene} {
    expr {[mean [dict values [clock_sinks clk $scene]]] - [mean [dict values [clock_sinks axi_clk $scene]]]}
}

# insertion delay and skew of each clock, register files included, and of both together
proc report_clock_sinks {file} {
    set fp [open $file w]
    foreach scene {slow_func fast_func} {
        set every {}
        foreach clock {clk axi_clk} {
            set times [dict values [clock_sinks $clock $scene]]
            lappend every {*}$times
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $fp [format "%-9s %-7s sinks %5d  insertion %5.1f to %5.1f ps, mean %5.1f, skew %4.1f ps" \
                $scene $clock [llength $times] $low $high [mean $times] [expr {$high - $low}]]
        }
        set skew [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]
        puts $fp [format "%-9s both    skew %4.1f ps" $scene $skew]
    }
    close $fp
    puts [exec cat $file]
}
