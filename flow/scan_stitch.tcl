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

# Each domain is cut into vertical strips of equal count, one chain each. A chain runs
# up the west half of its strip and down the east half, so that both ends lie near the
# south edge with the scan ports.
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

proc output_net {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set chains [concat [strips [dict get $domains clk] $core_chain_count] \
    [strips [dict get $domains axi_clk] [expr {$scan_chain_count - $core_chain_count}]]]

set buffer_master [[ord::get_db] findMaster $scan_buffer]
set report [open $build/global_place/chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst scan_chain${chain}_[$inst getName]]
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

    set domain [expr {$chain < $core_chain_count ? "clk" : "axi_clk"}]
    puts $report "$chain $domain [llength $flops]"
}
close $report
puts "scan chains: [lmap flops $chains { llength $flops }]"
