source [file dirname [info script]]/common.tcl

read_kit
read_verilog $build/synth/cattail_ifd.v
link_design cattail_ifd
read_constraints func
check_constraints

file mkdir $build/floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# area, with each flip-flop at its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "cells %.1f um2 at scan size, macros %.1f um2" $cell_area $macro_area]

# macros by their place in the data flow
set stacks [dict create reference {} plane {} source {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {ref_mem(\d)} $name -> index]} {
        dict lappend stacks reference [list $index $inst]
    } elseif {[regexp {plane_mem(\d)} $name -> index]} {
        dict lappend stacks plane [list $index $inst]
    } elseif {[regexp {src_mem(\d)} $name -> index]} {
        dict lappend stacks source [list $index $inst]
    } else {
        error "macro $name has no place in the floorplan"
    }
}
foreach {stack count} {reference 3 plane 2 source 2} {
    if {[llength [dict get $stacks $stack]] != $count} {
        error "expected $count macros in the $stack stack"
    }
    dict set stacks $stack [lmap pair [lsort -integer -index 0 [dict get $stacks $stack]] { lindex $pair 1 }]
}

proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc height {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }
proc pitch {inst} { snap_up [height $inst] $::macro_grid }
proc stack_width {stack} { expr {[[[lindex $stack 0] getMaster] getWidth] / double($::dbu)} }
proc stack_height {stack} {
    set height [height [lindex $stack end]]
    foreach inst [lrange $stack 0 end-1] {
        set height [expr {$height + [pitch $inst]}]
    }
    return $height
}

# Macros go west to east with the data: input strip, reference stack, horizontal pass,
# plane stack, lane array, source stack, then the rest of the tail and the east strip.
# The logic columns share what the macros and the input strip leave of the width.
proc place_stack {stack x y} {
    foreach inst $stack {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        set y [expr {$y + [pitch $inst]}]
    }
}

# A stack that is taller than the core less its keep-outs is split into columns that
# stand side by side, a row-end rule apart, so that the channel between them keeps its taps.
proc split_stack {stack limit} {
    set columns {}
    set column {}
    foreach inst $stack {
        if {[llength $column] > 0 && [stack_height [concat $column [list $inst]]] > $limit} {
            lappend columns $column
            set column {}
        }
        lappend column $inst
    }
    lappend columns $column
    return $columns
}

proc floorplan {core_width core_height} {
    global core_margin
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $::platform/openRoad/make_tracks.tcl
    place_macros $core_width $core_height
}

# x of each stack column by the west-to-east rule, for a core of the given size
proc stack_columns {core_width core_height} {
    global core_margin stacks input_strip macro_grid horizontal_pass_share lane_array_share
    global macro_halo row_end_rule
    set limit [expr {$core_height - 2 * $macro_halo}]
    set reference [split_stack [dict get $stacks reference] $limit]
    set plane [dict get $stacks plane]
    set source [dict get $stacks source]
    set channel [snap_up $row_end_rule 0.054]
    set reference_width [expr {([llength $reference] - 1) * $channel}]
    foreach column $reference {
        set reference_width [expr {$reference_width + [stack_width $column]}]
    }
    set logic_width [expr {$core_width - $input_strip - $reference_width - [stack_width $plane] - [stack_width $source]}]
    set x_reference [snap [expr {$core_margin + $input_strip}] 0.054]
    set horizontal_pass [expr {max($channel, $horizontal_pass_share * $logic_width)}]
    set lane_array [expr {max($channel, $lane_array_share * $logic_width)}]
    set x_plane [snap_up [expr {$x_reference + $reference_width + $horizontal_pass}] 0.054]
    set x_source [snap_up [expr {$x_plane + [stack_width $plane] + $lane_array}] 0.054]
    set columns {}
    set x $x_reference
    foreach column $reference {
        lappend columns $column $x
        set x [snap_up [expr {$x + [stack_width $column] + $channel}] 0.054]
    }
    lappend columns $plane $x_plane $source $x_source
    return $columns
}

proc place_macros {core_width core_height} {
    global core_margin stacks macro_grid placed_stacks
    foreach inst [concat {*}[dict values $stacks]] {
        $inst setPlacementStatus UNPLACED
    }
    set placed_stacks [stack_columns $core_width $core_height]
    foreach {stack x} $placed_stacks {
        set y [snap [expr {$core_margin + ($core_height - [stack_height $stack]) / 2}] $macro_grid]
        place_stack $stack $x $y
    }
}

# The floorplan of an earlier routed layout without its cells and wires: die, rows,
# tracks and signal pins. Supply pins come from the grid.
proc outline_copy {source target} {
    set input [open $source]
    set text [read $input]
    close $input
    set kept {}
    set pins {}
    set section ""
    set pin ""
    foreach line [split $text \n] {
        if {$section eq ""} {
            if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|VIAS|NONDEFAULTRULES|BLOCKAGES|PINS) } $line -> section]} continue
            if {$line ne "END DESIGN"} {
                lappend kept $line
            }
        } elseif {$line eq "END $section"} {
            set section ""
        } elseif {$section eq "PINS"} {
            append pin $line\n
            if {[string index [string trimright $line] end] eq ";"} {
                if {![regexp {\+ USE (POWER|GROUND)} $pin]} {
                    lappend pins [string trimright $pin \n]
                }
                set pin ""
            }
        }
    }
    if {![llength $pins]} {
        error "no signal pins in $source"
    }
    lappend kept "PINS [llength $pins] ;" {*}$pins "END PINS" "END DESIGN"
    set output [open $target w]
    puts $output [join $kept \n]
    close $output
}

proc count_taps {} {
    global db block dbu tap_cell
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} { lappend taps $inst }
    }
    set tap_master [$db findMaster $tap_cell]
    set area [expr {[llength $taps] * [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
    return [list $taps $area]
}

# The die, core, rows, tracks and pins are either those of the layout that this one
# replaces, so that the block drops into the same place, or a core size that a level's
# settings keep from an earlier netlist, or sized for the target utilization with the
# taps counted. There the first pass counts the taps that such a core takes, the second
# sizes it with them.
set outline_def [expr {[info exists ::env(OUTLINE_DEF)] ? $::env(OUTLINE_DEF) : ""}]
if {$outline_def ne ""} {
    outline_copy $outline_def $build/floorplan/outline.def
    read_def -floorplan_initialize $build/floorplan/outline.def
    set core [$block getCoreArea]
    set core_width [expr {[$core dx] / double($dbu)}]
    set core_height [expr {[$core dy] / double($dbu)}]
    place_macros $core_width $core_height
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    lassign [count_taps] taps tap_area
} elseif {[info exists core_size]} {
    lassign $core_size core_width core_height
    floorplan $core_width $core_height
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    lassign [count_taps] taps tap_area
} else {
    set tap_area 0.0
    foreach pass {1 2} {
        set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
        set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] 0.27]
        set core_width [snap [expr {$core_area / $core_height}] 0.054]
        floorplan $core_width $core_height
        tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
            -halo_width_x $macro_halo -halo_width_y $macro_halo
        lassign [count_taps] taps tap_area
        if {$pass == 1} {
            foreach inst $taps { odb::dbInst_destroy $inst }
        }
    }
}
set start_utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, %d taps, utilization %.2f%% at placement start" \
    $core_width $core_height [llength $taps] [expr {100 * $start_utilization}]]

# legal macros: inside the core, on the grid, not turned by 90 degrees, no overlap,
# and flush with or 14 um from the core edge and the next macro where rows end
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        error "macro $name is turned by 90 degrees"
    }
    if {[$box yMin] % [um $macro_grid] != 0 || [$box xMin] % [um 0.054] != 0} {
        error "macro $name is off the placement grid"
    }
    set west [expr {[$box xMin] - [$core xMin]}]
    set east [expr {[$core xMax] - [$box xMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        set overlap_x [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
        set overlap_y [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            error "macros $name and [$other getName] overlap"
        }
        if {$overlap_y > 0 && [$next xMax] <= [$box xMin]} {
            set west [expr {min($west, [$box xMin] - [$next xMax])}]
        }
        if {$overlap_y > 0 && [$next xMin] >= [$box xMax]} {
            set east [expr {min($east, [$next xMin] - [$box xMax])}]
        }
    }
    foreach {side gap} [list west $west east $east] {
        if {$gap != 0 && $gap < [um $row_end_rule]} {
            error [format "macro %s stands %.2f um from its %s neighbour" $name [expr {$gap / double($dbu)}] $side]
        }
    }
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# keep-out around each stack
foreach {stack x} $placed_stacks {
    set x0 [[lindex $stack 0] getBBox]
    set x1 [[lindex $stack end] getBBox]
    odb::dbBlockage_create $block \
        [expr {min([$x0 xMin], [$x1 xMin]) - [um $macro_halo]}] [expr {[$x0 yMin] - [um $macro_halo]}] \
        [expr {max([$x0 xMax], [$x1 xMax]) + [um $macro_halo]}] [expr {[$x1 yMax] + [um $macro_halo]}]
}

# pins
# Stream inputs enter on the west edge and the decision leaves on the east. The AXI
# port lies on the south edge under the tail, where its slave sits. Clocks, resets and
# scan take the rest of the south edge, the scan ports kept in chain order.
set west_pins {}
set east_pins {}
set axi_pins {}
set south_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -regexp -- $name {
        {^(desc|ref|src)_} { lappend west_pins $name }
        {^dec_} { lappend east_pins $name }
        {^(s_axi_|axi_)} { lappend axi_pins $name }
        default { lappend south_pins $name }
    }
}
set scan_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x_source [expr {[[[lindex [dict get $stacks source] 0] getBBox] xMin] / double($dbu)}]
set die_width [expr {$core_width + 2 * $core_margin}]
# An earlier layout gives the pins where it gives the outline. A new outline either takes
# the pin order of an earlier abstract along each edge, or lets the pin placer choose.
if {$outline_def eq "" && [info exists pin_order_lef]} {
    source [file dirname [info script]]/pin_order.tcl
} elseif {$outline_def eq ""} {
    set_io_pin_constraint -pin_names $west_pins -region left:*
    set_io_pin_constraint -pin_names $east_pins -region right:*
    set_io_pin_constraint -pin_names $axi_pins -region bottom:[format %.3f $x_source]-[format %.3f [expr {$die_width - 2}]]
    set_io_pin_constraint -pin_names $south_pins -region bottom:2-[format %.3f $x_source]
    set_io_pin_constraint -pin_names $scan_pins -group -order
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
}

# scan flip-flops
source [file dirname [info script]]/scan_swap.tcl

# power
source [file dirname [info script]]/power.tcl

set fp [open $build/floorplan/size.txt w]
puts $fp [format "core_width_um %.3f\ncore_height_um %.3f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ntap_area_um2 %.1f\nutilization_pct %.2f" \
    $core_width $core_height $cell_area $macro_area $tap_area [expr {100 * $start_utilization}]]
close $fp
save_stage floorplan
