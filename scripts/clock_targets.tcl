source [file dirname [info script]]/timing_session.tcl

set max_insertion 350.0
set max_skew 80.0
set block [ord::get_db_block]

if {!$::clock_tree_built} {
    puts "FAIL clock-targets $corner: the layout is read with ideal clocks, so there is no tree to measure"
    exit 1
}

# buffers and inverters between a clock port and its clock gates and registers
proc tree_cells {port} {
    set count 0
    set pending [list [[$::block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
                if {![string match ICG* $master]} {
                    incr count
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $count
}

# clock pins of registers and register files
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
                set name [$inst getName]/[[$iterm getMTerm] getName]
                dict set sinks $name [get_pins $name]
            }
        }
    }
}

set failures {}
set earliest ""
set latest ""
foreach clock {clk axi_clk} {
    set buffers [tree_cells $clock]
    set pins {}
    set first ""
    set last ""
    foreach pin [dict values $sinks] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$first eq "" || $arrival < $first} { set first $arrival }
        if {$last eq "" || $arrival > $last} { set last $arrival; set last_pin [get_full_name $pin] }
        lappend pins $pin
    }
    if {![llength $pins]} {
        lappend failures "$clock reaches no clock pin"
        continue
    }
    if {$buffers == 0} {
        lappend failures "$clock has no tree"
    }
    puts [format "%-8s %-3s pins %5d  buffers %4d  insertion %6.1f to %6.1f ps  latest %s" \
        $clock $corner [llength $pins] $buffers $first $last $last_pin]
    if {$last > $max_insertion} {
        lappend failures [format "%s insertion delay %.1f ps over %.0f" $clock $last $max_insertion]
    }
    if {$earliest eq "" || $first < $earliest} { set earliest $first }
    if {$latest eq "" || $last > $latest} { set latest $last }
}

# register-file clock pins, each with its driver
foreach name [lsort [dict keys $sinks]] {
    set pin [dict get $sinks $name]
    if {![string match *_macro/* $name]} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set driver_cell [expr {$driver eq "" ? "none" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts [format "macro %-3s %-40s arrival %6.1f ps  slew %5.1f ps  driver %s" $corner $name \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] $driver_cell]
}

if {$earliest ne ""} {
    set skew [expr {$latest - $earliest}]
    puts [format "skew over both clocks at %s: %.1f ps" $corner $skew]
    if {$skew > $max_skew} {
        lappend failures [format "skew %.1f ps over %.0f" $skew $max_skew]
    }
}

if {[llength $failures]} {
    puts "FAIL clock-targets $corner: [join $failures {, }]"
    exit 1
}
puts [format "PASS clock-targets %s: insertion at most %.1f ps, skew %.1f ps" $corner $latest $skew]
