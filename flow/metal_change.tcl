source [file dirname [info script]]/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set start_def [setting METAL_CHANGE_START $build/final/final.def]
set stage_dir [setting METAL_CHANGE_DIR $build/metal_change]
set work_dir $stage_dir/work
file mkdir $work_dir

read_kit

# The routing session writes the routed nets; the spliced DEF then becomes the stage's
# database and netlist in a session of its own.
if {[setting METAL_CHANGE_STEP route] eq "route"} {
    read_def $start_def
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers share} $route_adjustment {
        set_global_routing_layer_adjustment $layers $share
    }

    foreach inst [$block getInsts] {
        $inst setPlacementStatus FIRM
    }

    proc pin_of {name pin} {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "metal change: no cell $name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal change: $name has no pin $pin"
        }
        return $iterm
    }

    # moves: from cell, from pin, to cell, to pin
    # METAL_CHANGE_MOVES gives them directly. Otherwise each revision bit named goes to
    # the tie cell of its new value, with the pairs from the global-placement stage.
    set moves [setting METAL_CHANGE_MOVES {}]
    if {![llength $moves]} {
        set revision_list [setting REVISION_LIST $build/global_place/revision.txt]
        set revision_bits [setting REVISION_BITS {0 1}]
        set revision_value [setting REVISION_VALUE 0x02]
        set pairs [dict create]
        set handle [open $revision_list]
        foreach line [split [read $handle] \n] {
            if {[string match #* $line] || [string trim $line] eq ""} continue
            lassign $line bit high low
            dict set pairs $bit [list $high $low]
        }
        close $handle
        foreach bit $revision_bits {
            if {![dict exists $pairs $bit]} {
                error "metal change: bit $bit is not in $revision_list"
            }
            lassign [dict get $pairs $bit] high low
            if {($revision_value >> $bit) & 1} {
                lappend moves $low L $high H
            } else {
                lappend moves $high H $low L
            }
        }
    }
    if {[llength $moves] == 0 || [llength $moves] % 4} {
        error "metal change: moves must come in fours (from cell, from pin, to cell, to pin): $moves"
    }

    proc pin_count {net} {
        return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }

    # Every source pin is freed before any target pin is taken, so that two nets can swap.
    set moved {}
    set sources {}
    foreach {from from_pin to to_pin} $moves {
        set source [pin_of $from $from_pin]
        set net [$source getNet]
        if {$net eq "NULL" || [pin_count $net] < 2} {
            error "metal change: $from/$from_pin drives nothing, so it has no net to move (a bit that already has its value, say)"
        }
        $source disconnect
        lappend moved $net
        lappend sources $source
    }

    # A free tie output stands on a net of its own with no other pin. Such a net goes to
    # the pin that its target has freed, so that the net list keeps its names and count.
    set handle [open $work_dir/moves.txt w]
    puts $handle "# net from_cell from_pin to_cell to_pin kind"
    set parked {}
    foreach {from from_pin to to_pin} $moves net $moved source $sources {
        set target [pin_of $to $to_pin]
        set taken [$target getNet]
        if {$taken ne "NULL"} {
            if {[pin_count $taken] != 1 || [$taken getWire] ne "NULL"} {
                error "metal change: $to/$to_pin is taken by [$taken getName], which is not a free output's own net"
            }
            $target disconnect
            $source connect $taken
            lappend parked $taken
            puts $handle "[$taken getName] $to $to_pin $from $from_pin parked"
        }
        $target connect $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $handle "[$net getName] $from $from_pin $to $to_pin routed"
        puts "metal change: [$net getName] from $from/$from_pin to $to/$to_pin"
    }
    close $handle

    # Bits left alone must already hold the new value, so that the whole field reads it.
    if {[info exists pairs]} {
        dict for {bit pair} $pairs {
            lassign $pair high low
            lassign [expr {($revision_value >> $bit) & 1 ? [list $high H $low L] : [list $low L $high H]}] \
                on on_pin off off_pin
            set on_net [[pin_of $on $on_pin] getNet]
            set off_net [[pin_of $off $off_pin] getNet]
            if {$on_net eq "NULL" || [pin_count $on_net] < 2 || ($off_net ne "NULL" && [pin_count $off_net] > 1)} {
                error "metal change: revision bit $bit does not read [expr {($revision_value >> $bit) & 1}] after the change"
            }
        }
        puts [format "metal change: revision 0x%02X" $revision_value]
    }

    # Every other net is held as special wires with the shapes of its routing, which both
    # routers take as obstacles. Left as ordinary wires, they are moved by the detailed
    # router, clock trunks included.
    set moved_names [lmap net [concat $moved $parked] { $net getName }]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $moved_names} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set origin [$via getBBox]
                    odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                        [expr {[$box yMin] - [$origin yMin]}] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "metal change: $held nets held, [llength $moved] routed"

    global_route -verbose
    detailed_route -output_drc $work_dir/drc.rpt -verbose 1
    if {[file size $work_dir/drc.rpt] > 0} {
        error "metal change: the detailed router left violations, see $work_dir/drc.rpt"
    }
    foreach net $moved {
        if {[$net getWire] eq "NULL"} {
            error "metal change: [$net getName] has no wires after routing"
        }
    }
    write_def $work_dir/routed.def
} else {
    read_def $work_dir/final.def
    write_db $stage_dir/final.odb
    write_verilog $stage_dir/final.v
}
