set role $::env(VIEW_CHECK_ROLE)
set corner $::env(TIMING_CORNER)
set out_dir $::env(VIEW_CHECK_DIR)
set handoff_sdc $::env(VIEW_SDC)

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

if {$role eq "block"} {
    source [file dirname [info script]]/timing_session.tcl

    # The budgets count from the register that the constraints picked when they were
    # read. The written constraints name it, so it is taken from there.
    write_sdc -no_timestamp $out_dir/block_$corner.sdc
    set handle [open $out_dir/block_$corner.sdc]
    set text [read $handle]
    close $handle
    set references [dict create]
    foreach line [split $text \n] {
        set pattern {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]}
        if {[regexp $pattern $line -> kind clock name]} {
            dict set references $clock $name 1
        }
    }
    set handle [open $out_dir/reference_$corner.txt w]
    foreach clock {clk axi_clk} {
        set pins [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {}}]
        if {[llength $pins] != 1} {
            error "the budgets of $clock count from [llength $pins] registers, not one"
        }
        set pin [get_pins [lindex $pins 0]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $handle [format "%s\t%.2f\t%.2f\t%.2f\t%s" $clock $early $late \
            [mean_clock_arrival $clock] [get_full_name $pin]]
    }
    close $handle
    puts [exec cat $out_dir/reference_$corner.txt]

    write_port_slacks $out_dir/block_$corner.txt
} elseif {$role eq "model"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set name [string tolower $corner]

    # the model and the library of the driving cell
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
    read_liberty $::env(VIEW_DIR)/cattail_ifd_$name.lib
    read_verilog $out_dir/chip_top.v
    link_design chip_top

    # The budgets count from the clock at the block's reference register, which the
    # model's clock arcs already contain. With the clock ideal at the block's pin, a
    # neighbour balanced to the block's insertion delay launches and captures that much
    # later, so every input budget moves later and every output budget earlier by the
    # block's own arrival, late for -max and early for -min.
    set handle [open $out_dir/reference_$corner.txt]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] clock early late
        set arrival($clock,min) $early
        set arrival($clock,max) $late
    }
    close $handle

    # the block's hand-off constraints at the top: reference pins and the lines that
    # name the block's own design or cells stay out
    set handle [open $handoff_sdc]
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
    puts "model session at $corner: $shifted port delays shifted, [llength $skipped] lines left out"
    foreach line $skipped { puts "  left out: $line" }

    write_port_slacks $out_dir/model_$corner.txt
} else {
    error "unknown role $role"
}
puts "done: $role at $corner"
