# A register file needs about 50 ps of hold at its inputs at every corner, and its gated
# clock comes through the gate and a clock buffer, at or after the flip-flops that launch
# its data, so hold delay piles up at its write data and mask. Each register-file clock
# gate is moved up the built tree, one buffer at a time, until its macro pins lead the
# mean arrival of the flip-flops at SS by macro_clock_lead, but never by twice that.
# Setup into the register files has hundreds of picoseconds to spare, and their read
# data leaves earlier.
set block [ord::get_db_block]

proc rising_arrival {pin scene} {
    set head "([lindex [get_full_name [get_property $pin clocks]] 0] ^) r "
    sta::with_output_to_variable text { report_arrival -scene $scene $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# register-file clock pins that a gate reaches through clock buffers
proc gated_macro_pins {gate} {
    set found {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc latest_arrival {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { rising_arrival $pin slow_func }]
}

set flop_times {}
dict for {name time} [clock_sinks clk slow_func] {
    if {![string match *_macro/* $name]} {
        lappend flop_times $time
    }
}
set target [expr {[mean $flop_times] - $macro_clock_lead}]
set moves 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set pins [gated_macro_pins $gate]
    if {![llength $pins]} continue
    set before [latest_arrival $pins]
    set arrival $before
    set levels 0
    while {$arrival > $target} {
        set lower [[$gate findITerm CLK] getNet]
        set driver [$lower getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $upper
        estimate_parasitics -placement
        set previous $arrival
        set arrival [latest_arrival $pins]

        # A level that overshoots by more than the lead again would widen the skew, so
        # the gate stays one level lower.
        if {$arrival < $target - $macro_clock_lead} {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $lower
            estimate_parasitics -placement
            set arrival $previous
            break
        }
        incr levels
    }
    incr moves $levels
    puts [format "register-file clock %s: %d buffer levels up, macro pins at %.1f ps, were %.1f ps (flip-flops' mean %.1f ps)" \
        [$gate getName] $levels $arrival $before [expr {$target + $macro_clock_lead}]]
}
puts "register-file clock gates moved up the tree by $moves buffer levels in all"
