# Pins of a new outline in the order of an earlier abstract along each edge. Each group
# keeps its place within its region: the west and east edges, and on the south edge the
# core clock, core reset and scan west of the source stack and the AXI4-Lite port with
# its clock and reset east of it. A pin's position is mapped from the region of the
# earlier outline onto the same region of this one, so that the groups spread over the
# new edges as they did over the old.

# pins of the earlier abstract
set handle [open [file join $::env(PROJECT_DIR) $pin_order_lef]]
set text [read $handle]
close $handle
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> old_die_width old_die_height]} {
    error "no SIZE in $pin_order_lef"
}
set old_pins [dict create]
foreach {- name body} [regexp -all -inline {\n\s*PIN (\S+)\n(.*?)\n\s*END \1} $text] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $body -> layer x0 y0 x1 y1]} {
        error "pin $name of $pin_order_lef has no shape"
    }
    dict set old_pins $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
puts "pin order from $pin_order_lef: [dict size $old_pins] signal pins on a $old_die_width x $old_die_height um die"

# On the south edge of the earlier outline the AXI4-Lite pins begin at its source stack,
# so their west end splits the two groups there.
set old_x_source [tcl::mathfunc::min {*}[lmap name $axi_pins {
    if {![dict exists $old_pins $name]} { error "port $name has no pin in $pin_order_lef" }
    lindex [dict get $old_pins $name] 0
}]]
set die_height [expr {$core_height + 2 * $core_margin}]

# group layer index old_low old_high new_low new_high
set corner 2.0
set groups [list \
    [list $west_pins $pin_layer_horizontal 1 $corner [expr {$old_die_height - $corner}] $corner [expr {$die_height - $corner}]] \
    [list $east_pins $pin_layer_horizontal 1 $corner [expr {$old_die_height - $corner}] $corner [expr {$die_height - $corner}]] \
    [list $south_pins $pin_layer_vertical 0 $corner $old_x_source $corner $x_source] \
    [list $axi_pins $pin_layer_vertical 0 $old_x_source [expr {$old_die_width - $corner}] $x_source [expr {$die_width - $corner}]]]

# Positions sit on the layer's tracks, two tracks apart at least, as the pin placer
# spaces them.
proc track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }

foreach group $groups {
    lassign $group names layer index old_low old_high new_low new_high
    set routing [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $routing]
    if {$index == 1} {
        set offset [expr {[lindex [$grid getGridPatternY 0] 0] / double($dbu)}]
        set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
    } else {
        set offset [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
        set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
    }
    set gap [expr {2 * $pitch}]

    set ordered {}
    foreach name $names {
        if {![dict exists $old_pins $name]} {
            error "port $name has no pin in $pin_order_lef"
        }
        lappend ordered [list $name [lindex [dict get $old_pins $name] $index]]
    }
    set ordered [lsort -real -index 1 $ordered]

    set scale [expr {($new_high - $new_low) / ($old_high - $old_low)}]
    set positions {}
    set last -1e9
    foreach pair $ordered {
        set position [track [expr {$new_low + ([lindex $pair 1] - $old_low) * $scale}] $offset $pitch]
        set position [expr {max($position, $last + $gap)}]
        lappend positions $position
        set last $position
    }
    # pushed past the region's end: step back from it
    set next [track $new_high $offset $pitch]
    for {set i [expr {[llength $positions] - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $positions $i] <= $next} break
        lset positions $i $next
        set next [expr {$next - $gap}]
    }
    if {[lindex $positions 0] < $new_low - $pitch} {
        error "[llength $ordered] pins do not fit between $new_low and $new_high um on $layer"
    }

    foreach pair $ordered position $positions {
        set name [lindex $pair 0]
        if {$index == 1} {
            set x [expr {$name in $west_pins ? 0.0 : $die_width}]
            place_pin -pin_name $name -layer $layer -location [list $x $position] -pin_size {0.084 0.024} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $position 0.0] -pin_size {0.024 0.084} -force_to_die_boundary
        }
    }
    puts [format "%d pins on %s from %.3f to %.3f um" [llength $ordered] $layer [lindex $positions 0] [lindex $positions end]]
}
