set role $::env(VIEW_CHECK_ROLE)
set corner $::env(TIMING_CORNER)
set out_dir $::env(VIEW_CHECK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(VIEW_MODE)
set cell $::env(VIEW_CELL)
set session ${mode}_$corner

# worst setup and hold slack of every signal port but the clocks, and the cell at the
# other end of the worst path where the layout is read
proc write_port_slacks {file} {
    set handle [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk axi_clk VDD VSS}} continue
        set direction [get_property $port direction]
        set row [list $name $direction]
        set far_cells {}
        foreach delay {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            }
            set worst ""
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set far [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
                }
            }
            if {$worst eq ""} {
                lappend row -
            } else {
                lappend row [format %.2f $worst]
                set far_instance [get_cells -quiet -of_objects $far]
                if {[llength $far_instance]} {
                    lappend far_cells [get_property $far_instance ref_name]
                }
            }
        }
        lappend row [expr {[llength $far_cells] ? [join [lsort -unique $far_cells] ,] : "-"}]
        puts $handle [join $row "\t"]
    }
    close $handle
}

# the routed layout with the kit's cells, at the corner of the session
proc read_layout {} {
    global platform lib_dir corner
    set def_file $::env(TIMING_DEF)
    if {![file readable $def_file]} {
        error "missing input $def_file"
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeregfile_32x46.lef
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $lib_dir/fakeregfile_32x46.lib
    read_def $def_file
}

if {$role eq "block"} {
    set sdc_file $::env(TIMING_SDC)
    set spef_file $::env(TIMING_SPEF)
    foreach file [list $sdc_file $spef_file] {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }
    read_layout

    # The budgets count from the register nearest the mean clock arrival when the
    # constraints are read. Sign-off reads them on the extracted wires, so the SPEF goes
    # first, and again after the constraints, whose port loads are not timed until then.
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_spef $spef_file
    set periods {}
    foreach clock [all_clocks] {
        lappend periods "[get_full_name $clock] [format %g [get_property $clock period]] ps"
    }
    puts "session: [file tail $::env(TIMING_DEF)] at $corner, $mode constraints [file tail $sdc_file] ([join $periods {, }]) read on [file tail $spef_file]"

    # The written constraints name the reference register of each clock.
    write_sdc -no_timestamp $out_dir/block_$session.sdc
    set handle [open $out_dir/block_$session.sdc]
    set text [read $handle]
    close $handle
    set references [dict create]
    foreach line [split $text \n] {
        set pattern {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]}
        if {[regexp $pattern $line -> kind clock name]} {
            dict set references $clock $name 1
        }
    }

    # A register other than the one the final wires give would mean the constraints saw
    # other arrivals than sign-off does.
    set handle [open $out_dir/reference_$session.txt w]
    foreach clock {clk axi_clk} {
        set pins [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {}}]
        if {[llength $pins] != 1} {
            error "the budgets of $clock count from [llength $pins] registers, not one"
        }
        set pin [get_pins [lindex $pins 0]]
        set nearest [dict get [at_mean_arrival $clock] -reference_pin]
        if {[get_full_name $pin] ne [get_full_name $nearest]} {
            error "the budgets of $clock count from [get_full_name $pin], but the mean arrival on these wires is nearest [get_full_name $nearest]"
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $handle [format "%s\t%.2f\t%.2f\t%.2f\t%s" $clock $early $late \
            [mean_clock_arrival $clock] [get_full_name $pin]]
    }
    close $handle
    puts [exec cat $out_dir/reference_$session.txt]

    write_port_slacks $out_dir/block_$session.txt
} elseif {$role eq "model"} {
    set name [string tolower $corner]

    # the model and the library of the driving cell
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
    read_liberty $::env(VIEW_DIR)/${cell}_${mode}_$name.lib
    read_verilog $out_dir/chip_top.v
    link_design chip_top

    # The budgets count from the clock at the block's reference register, which the
    # model's clock arcs already contain. With the clock ideal at the block's pin, a
    # neighbour balanced to the block's insertion delay launches and captures that much
    # later, so every input budget moves later and every output budget earlier by the
    # block's own arrival, late for -max and early for -min.
    set handle [open $out_dir/reference_$session.txt]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] clock early late
        set arrival($clock,min) $early
        set arrival($clock,max) $late
    }
    close $handle

    # the block's hand-off constraints at the top: reference pins and the lines that
    # name the block's own design or cells stay out
    set handle [open $::env(VIEW_DIR)/${cell}_$mode.sdc]
    set text [read $handle]
    close $handle
    set shifted 0
    set skipped {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[regexp {^set_(input|output)_delay } $line]} {
            set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$}
            if {![regexp $pattern $line -> kind value clock delay ports]} {
                error "unparsed port delay: $line"
            }
            set shift [expr {$kind eq "input" ? $arrival($clock,$delay) : -$arrival($clock,$delay)}]
            set_${kind}_delay [expr {$value + $shift}] -clock $clock -$delay -add_delay [subst $ports]
            incr shifted
        } elseif {[regexp {^current_design |get_lib_cells \{fakeregfile} $line]} {
            lappend skipped $line
        } else {
            eval $line
        }
    }
    puts "model session of $mode at $corner: $shifted port delays shifted, [llength $skipped] lines left out"
    foreach line $skipped { puts "  left out: $line" }

    write_port_slacks $out_dir/model_$session.txt
} else {
    error "unknown role $role"
}
puts "done: $role at $corner"
