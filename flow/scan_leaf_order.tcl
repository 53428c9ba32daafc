# Chains stitched at global placement follow position alone, so consecutive flip-flops
# often hang on different leaves of the built tree, and every such link needs hold
# delay at the fast corner. Each chain keeps its flip-flops, and so its length and its
# strip, but is ordered again leaf by leaf: the leaves in the order in which the chain
# first reached them, the flip-flops of a leaf by a nearest-neighbour walk.
set block [ord::get_db_block]

proc leaf_net {inst} {
    [$inst findITerm CLK] getNet
}

proc scan_input {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        return [$inst findITerm D]
    }
    $inst findITerm SI
}

proc scan_output {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        return [$inst findITerm Q]
    }
    $inst findITerm QN
}

# the element whose scan input a net reaches, through buffers and inverter pairs that
# repair has added
proc next_in_chain {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return $inst
            }
            if {[regexp {^(BUF|INV)} $master] && ![string match scan_out_buffer* [$inst getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# the chain's scan-out buffer, reached from the last element's output
proc chain_end {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach bterm [[$output getNet] getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return $iterm
                }
            }
            lappend pending [$output getNet]
        }
    }
    error "no scan-out buffer after [$net getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_walk {insts x y} {
    set points [lmap inst $insts { concat $inst [centre $inst] }]
    set order {}
    while {[llength $points]} {
        set best 0
        set best_distance inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $points $best] inst x y
        lappend order $inst
        set points [lreplace $points $best $best]
    }
    return $order
}

# Runs of one clock domain are ordered apart, so that the lockup latch keeps its place
# between the axi_clk and clk parts of the mixed chain.
proc order_run {run x y} {
    set leaves [dict create]
    foreach inst $run {
        dict lappend leaves [[leaf_net $inst] getName] $inst
    }
    set order {}
    dict for {leaf insts} $leaves {
        set insts [leaf_walk $insts $x $y]
        lappend order {*}$insts
        lassign [centre [lindex $insts end]] x y
    }
    return $order
}

proc crossings {chain} {
    set count 0
    set previous ""
    foreach inst $chain {
        set leaf [[leaf_net $inst] getName]
        if {$previous ne "" && $leaf ne $previous} { incr count }
        set previous $leaf
    }
    return $count
}

set before 0
set after 0
set removed 0
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set inst [next_in_chain $port_net]
    while {$inst ne ""} {
        lappend members $inst
        set inst [next_in_chain [[scan_output $inst] getNet]]
    }
    set end_pin [chain_end [[scan_output [lindex $members end]] getNet]]
    incr before [crossings $members]

    set runs {}
    set run {}
    foreach inst $members {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend runs $run [list $inst]
            set run {}
        } else {
            lappend run $inst
        }
    }
    lappend runs $run
    set order {}
    set box [[lindex [$port_net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    foreach run $runs {
        if {![llength $run]} continue
        if {[llength $run] == 1 && [string match DLL* [[[lindex $run 0] getMaster] getName]]} {
            lappend order {*}$run
        } else {
            lappend order {*}[order_run $run $x $y]
        }
        lassign [centre [lindex $order end]] x y
    }
    if {[llength $order] != [llength $members]} {
        error "chain $chain: [llength $order] elements ordered of [llength $members]"
    }
    incr after [crossings $order]

    # Scan inputs and the scan-out buffer are taken off their nets and joined in the new
    # order, straight to each output pin. Buffers and inverters that only served the old
    # links go.
    # The first element takes the net that fed the old first one, the port buffer's.
    set net [[scan_input [lindex $members 0]] getNet]
    set old_nets {}
    foreach inst $order {
        set pin [scan_input $inst]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
    }
    lappend old_nets [[$end_pin getNet] getName]
    $end_pin disconnect
    foreach inst $order {
        [scan_input $inst] connect $net
        set net [[scan_output $inst] getNet]
    }
    $end_pin connect $net
    set pending [lsort -unique $old_nets]
    while {[llength $pending]} {
        set old [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$old eq "NULL" || [llength [$old getBTerms]] || [llength [$old getITerms]] != 1} continue
        set driver [lindex [$old getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        incr removed
        lappend pending [$input getName]
    }
}
puts "scan chains ordered by clock leaf: $before links between leaves before, $after after, $removed scan buffers removed"
