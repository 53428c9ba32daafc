set block [ord::get_db_block]

# clock port behind a flip-flop, through clock gates and clock buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [[$iterm getInst] getName]"
}

# flip-flops by clock domain
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "flip-flop [$inst getName] is clocked from $port"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clk flip-flops are cut into vertical strips of equal count, one chain each. A
# chain runs up the west half of its strip and down the east half, so that both ends
# lie near the south edge with the scan ports.
proc strips {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chains {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
        lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
    }
    return $chains
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# nearest-neighbour walk from a point
proc walk {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $flops $best] inst x y
        lappend order $inst
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# The axi_clk domain is too small for a chain of its own, so the last chain takes it
# whole and is filled up to the mean length with the clk flip-flops nearest to it.
set axi_flops [dict get $domains axi_clk]
set clk_flops [dict get $domains clk]
set mean_length [expr {round(double([llength $axi_flops] + [llength $clk_flops]) / $scan_chain_count)}]
set borrowed [expr {$mean_length - [llength $axi_flops]}]
if {$scan_chain_count - $core_chain_count != 1 || $borrowed < 0} {
    error "no mixed chain of $mean_length flip-flops fits [llength $axi_flops] axi_clk flip-flops"
}
set axi_points [concat {*}[lmap flop $axi_flops { lrange $flop 1 2 }]]
set ranked {}
foreach flop $clk_flops {
    lassign $flop inst x y
    set nearest inf
    foreach {other_x other_y} $axi_points {
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $nearest} { set nearest $distance }
    }
    lappend ranked [list $flop $nearest]
}
set ranked [lmap pair [lsort -real -index 1 $ranked] { lindex $pair 0 }]
set mixed_clk_flops [lrange $ranked 0 [expr {$borrowed - 1}]]
set clk_flops [lrange $ranked $borrowed end]

# Where the chain crosses from axi_clk to clk, a latch that is transparent while
# axi_clk is low holds the last axi_clk bit until the falling edge. It is clocked from
# the port net, so that the clock tree makes it a sink of axi_clk.
set scan_in_box [[$block findBTerm "scan_in\[$core_chain_count\]"] getBBox]
set axi_order [walk $axi_flops [$scan_in_box xMin] [$scan_in_box yMin]]
set last_axi [lindex $axi_order end]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_latch]
[$lockup findITerm CLK] connect [[$block findBTerm axi_clk] getNet]
lassign [$last_axi getLocation] last_x last_y
$lockup setLocation $last_x $last_y
$lockup setPlacementStatus PLACED
set clk_order [walk $mixed_clk_flops $last_x $last_y]

set chains [concat [strips $clk_flops $core_chain_count] [list [concat $axi_order $lockup $clk_order]]]

set buffer_master [[ord::get_db] findMaster $scan_buffer]
set report [open $build/global_place/chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        if {$inst eq $lockup} {
            [$inst findITerm D] connect $net
            set net [output_net $inst Q scan_chain${chain}_[$inst getName]]
        } else {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN scan_chain${chain}_[$inst getName]]
        }
    }

    # The RTL ties scan_out low through a port buffer or a tie cell. The chain's end
    # takes that buffer's input, or a new buffer where none is found.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set tie_net [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
    } else {
        if {$driver ne ""} {
            if {[llength [$port_net getITerms]] != 1 || [llength [$port_net getBTerms]] != 1} {
                error "scan_out\[$chain\] shares its driver"
            }
            odb::dbInst_destroy [$driver getInst]
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
        [$buffer findITerm Y] connect $port_net
        set tie_net NULL
    }
    [$buffer findITerm A] connect $net
    set last [[lindex $flops end] getLocation]
    $buffer setLocation [lindex $last 0] [lindex $last 1]
    $buffer setPlacementStatus PLACED

    # drop a tie cell that no longer drives anything
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    if {$chain < $core_chain_count} {
        puts $report "$chain clk [llength $flops]"
    } else {
        puts $report "$chain axi_clk+clk [llength $axi_order]+[llength $clk_order] through [$lockup getName]"
    }
}
close $report
puts "scan chains: [lmap flops $chains { llength [lsearch -all -inline -not -exact $flops $lockup] }]"
