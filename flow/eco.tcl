source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set eco_dir $build/eco/final
file mkdir $eco_dir
read_db $build/final/final.odb
set ::clock_tree_built 1
read_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
extract_wires -for_timing
report_scenes $eco_dir/timing_start.txt

# endpoints of release 1.0 under the hold margin, which the repair after routing raises
foreach scene {fast_func fast_shift slow_func slow_shift} {
    set under_margin {}
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
        dict set under_margin [get_full_name [get_property $path endpoint]] 1
    }
    puts "eco: $scene [dict size $under_margin] endpoints under the hold margin of $hold_margin ps at the start"
}

remove_fillers
global_route -start_incremental

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# the net on a cell's pin, made if the pin has none
proc pin_net {name pin} {
    set iterm [pin_of [find_cell $name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_${pin}_eco"]
        $iterm connect $net
    }
    return $net
}

proc named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

set added {}
set touched {}

# port buffers
foreach entry $eco_port_buffers {
    lassign $entry port name master net_name
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [pin_of $inst A] connect [[$block findBTerm $port] getNet]
    [pin_of $inst Y] connect [named_net $net_name]
    lappend added $inst
}

foreach entry $eco_cells {
    lassign $entry name master
    lappend added [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}

# New flip-flops take the clock leaf and scan enable of their neighbor and enter the
# chain just ahead of it.
foreach entry $eco_flops {
    lassign $entry name master neighbor
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set next [find_cell $neighbor]
    [pin_of $inst CLK] connect [[pin_of $next CLK] getNet]
    [pin_of $inst SE] connect [[pin_of $next SE] getNet]
    set chain_in [[pin_of $next SI] getNet]
    [pin_of $inst SI] connect $chain_in
    [pin_of $next SI] disconnect
    [pin_of $next SI] connect [pin_net $name QN]
    lappend touched $chain_in
    lappend added $inst
}

set old_nets {}
foreach entry $eco_disconnect {
    lassign $entry name pin
    set iterm [pin_of [find_cell $name] $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        lappend old_nets $net
        $iterm disconnect
    }
}

foreach entry $eco_connections {
    lassign $entry name pin kind source source_pin
    if {$kind eq "new"} {
        set net [named_net $source]
    } else {
        set net [pin_net $source $source_pin]
    }
    set iterm [pin_of [find_cell $name] $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco: $name/$pin is already connected"
    }
    $iterm connect $net
}

# dead gates, from the old drivers of the disconnected pins back through their cones
proc signal_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || [signal_loads $net]} continue
    set inst ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq "" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    if {[regexp {^(DFF|SDF|DLL|ICG|TAPCELL)} [[$inst getMaster] getName]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]]} {
            set busy 1
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        lappend touched $input
        lappend queue $input
    }
}

set handle [open $eco_dir/removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
puts "eco: [llength $added] cells added, [llength $removed] removed"

# New cells start at the mean of the cells they connect to directly: the driver of each
# input and the loads of the output. The other loads of a shared input net would pull a
# cell toward the middle of a wide net. Every start cell is held in place while the new
# ones are legalized.
proc placed_location {inst} {
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    return [$inst getLocation]
}

proc direct_neighbors {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
                set place [placed_location $peer]
                if {[llength $place]} {
                    lappend places $place
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend places [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $places
}

foreach inst $added {
    $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set places [direct_neighbors $inst]
        if {![llength $places]} continue
        set xs {}
        set ys {}
        foreach place $places {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
        $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no placed neighbor"
    }
}

proc hold_start_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED
check_placement -verbose

# the touched nets are routed again
proc reroute {nets} {
    foreach net [lsort -unique $nets] {
        if {[catch {$net getName}]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -verbose 1
}

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
foreach net $old_nets {
    if {![catch {$net getName}]} {
        lappend touched $net
    }
}
global_connect
reroute $touched

# setup and hold repair on the routed wires; start cells keep their size and place
extract_wires -for_timing
report_scenes $eco_dir/timing_routed.txt
proc hold_start_sizes {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
}

hold_start_sizes 1
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The incremental route puts estimates from its guides on every net, so the wires are
# extracted again after it starts, and the repair sees the routed ones.
global_route -start_incremental
extract_wires -for_timing
report_scenes $eco_dir/timing_repair.txt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set repaired {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend repaired $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
puts "eco: repair added or resized [llength $repaired] cells"
hold_start_sizes 0
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED
check_placement -verbose
global_connect
reroute $touched

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_wires -for_timing
report_scenes $eco_dir/timing.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $eco_dir/timing.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $eco_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_dir/timing.txt
puts [report_cells]
