set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {$value / double($::dbu)} }

# group recipe
# The flip-flops and the tie cell take the lower row, the gates the upper one.
set lower_row {sdff SDFHx1 sdff SDFHx1 tie TIELOx1}
set upper_row {nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1
    aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 buf BUFx2}
proc row_width {recipe} {
    set width 0
    foreach {kind cell} $recipe {
        incr width [[$::db findMaster ${cell}_ASAP7_75t_L] getWidth]
    }
    return $width
}
set group_width [expr {max([row_width $lower_row], [row_width $upper_row])}]

# rows by their lower edge
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]

# fixed obstacles: macros with their halo, taps
set halo [um $macro_halo]
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

proc row_covers {y x0 x1} {
    if {![dict exists $::rows $y]} { return 0 }
    foreach span [dict get $::rows $y] {
        lassign $span start end
        if {$start <= $x0 && $x1 <= $end} { return 1 }
    }
    return 0
}

# The nearest legal place for a block of two rows near a point: whole rows, on the site
# grid, clear of macros, halos, taps and groups already placed. The search takes the
# nearest row first and walks outwards along it.
proc group_place {x y width} {
    set base_row [expr {int(floor(($y - $::row_origin) / double($::row_height)))}]
    set base_site [expr {int(round(($x - [$::core xMin]) / double($::site_width)))}]
    foreach row_step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10 14 -14 20 -20} {
        set y0 [expr {$::row_origin + ($base_row + $row_step) * $::row_height}]
        set y1 [expr {$y0 + 2 * $::row_height}]
        for {set step 0} {$step <= 300} {incr step} {
            foreach direction {1 -1} {
                set x0 [expr {[$::core xMin] + ($base_site + $direction * $step) * $::site_width}]
                set x1 [expr {$x0 + $width}]
                if {![row_covers $y0 $x0 $x1] || ![row_covers [expr {$y0 + $::row_height}] $x0 $x1]} continue
                if {[overlaps $x0 $y0 $x1 $y1]} continue
                return [list $x0 $y0]
            }
        }
    }
    error "no place for a spare group near ([microns $x], [microns $y]) um"
}

proc place_row {group recipe x y clock} {
    set orient [lindex [lindex [dict get $::rows $y] 0] 2]
    set index [dict create]
    set placed {}
    foreach {kind cell} $recipe {
        set count [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
        dict set index $kind [expr {$count + 1}]
        set master [$::db findMaster ${cell}_ASAP7_75t_L]
        set inst [odb::dbInst_create $::block $master ${group}_${kind}_$count]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend placed [list $kind $inst]
        incr x [$master getWidth]
    }
    return $placed
}

# unit regions: the box of a unit's named cells with 5% cut from each side
proc quantile {values share} {
    set values [lsort -integer $values]
    return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
}
proc unit_region {patterns} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {![llength $xs]} { error "no cell matches the unit patterns $patterns" }
    return [list [quantile $xs 0.05] [quantile $ys 0.05] [quantile $xs 0.95] [quantile $ys 0.95] \
        [quantile $xs 0.5] [quantile $ys 0.5]]
}

# grid points over the core, away from the macros
set pitch [um $spare_pitch]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[overlaps [expr {$x - $pitch / 4}] [expr {$y - $pitch / 4}] [expr {$x + $pitch / 4}] [expr {$y + $pitch / 4}]]} continue
        lappend points [list $x $y]
    }
}

# A unit whose region holds fewer grid points than the settings ask gets a group at its
# median cell.
set regions [dict create]
foreach {unit patterns} $spare_units {
    dict set regions $unit [unit_region $patterns]
}
dict for {unit region} $regions {
    lassign $region x0 y0 x1 y1 middle_x middle_y
    set inside 0
    foreach point $points {
        lassign $point x y
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { incr inside }
    }
    if {$inside < $spare_unit_groups} {
        puts "spare cells: unit $unit holds $inside grid points, a group goes to its median cell"
        lappend points [list $middle_x $middle_y]
    }
}

# Groups inside the AXI register block clock their flip-flops from axi_clk.
lassign [dict get $regions $spare_axi_unit] axi_x0 axi_y0 axi_x1 axi_y1

# groups
set spare_list [open $build/global_place/spares.txt w]
puts $spare_list "# group clock x_min y_min x_max y_max kind instance master (um), written by the global-placement stage"
set clock_nets [dict create clk [[$block findBTerm clk] getNet] axi_clk [[$block findBTerm axi_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set group_count 0
set group_centres {}
set kinds [dict create]

proc add_group {x y} {
    global block group_width row_height lower_row upper_row obstacles spare_list
    global clock_nets scan_enable group_count group_centres kinds
    global axi_x0 axi_y0 axi_x1 axi_y1
    lassign [group_place [expr {$x - $group_width / 2}] [expr {$y - $row_height}] $group_width] x0 y0
    set group [format spare_g%02d $group_count]
    incr group_count
    set clock clk
    if {$axi_x0 <= $x && $x <= $axi_x1 && $axi_y0 <= $y && $y <= $axi_y1} { set clock axi_clk }

    set cells [concat [place_row $group $lower_row $x0 $y0 $clock] \
        [place_row $group $upper_row $x0 [expr {$y0 + $row_height}] $clock]]
    set x1 [expr {$x0 + $group_width}]
    set y1 [expr {$y0 + 2 * $row_height}]
    lappend obstacles [list $x0 $y0 $x1 $y1]
    lappend group_centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

    # Every input of the group hangs on its tie cell. The flip-flops take clock and scan
    # enable at the ports, so that the tree builder puts them on an ungated leaf.
    set tie_net [odb::dbNet_create $block ${group}_tie]
    foreach pair $cells {
        lassign $pair kind inst
        dict incr kinds $kind
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$kind eq "tie"} {
                $iterm connect $tie_net
            } elseif {$kind eq "sdff"} {
                switch -- $pin {
                    D { $iterm connect $tie_net }
                    SE { $iterm connect $scan_enable }
                    CLK { $iterm connect [dict get $clock_nets $clock] }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        if {$kind ne "sdff"} {
            $inst setDoNotTouch 1
        }
        puts $spare_list [format "%s %s %.3f %.3f %.3f %.3f %s %s %s" $group $clock \
            [microns $x0] [microns $y0] [microns $x1] [microns $y1] $kind \
            [$inst getName] [[$inst getMaster] getName]]
    }
    $tie_net setDoNotTouch 1
}

foreach point $points {
    add_group {*}$point
}
set grid_groups $group_count

# Channels between macros can hold no grid point. Sites sampled about every micron
# along the rows are measured from the nearest group, and a group goes to the farthest
# until every sample lies within the reach.
set step [expr {4 * $row_height}]
set samples {}
foreach {y spans} $rows {
    if {($y - $row_origin) % $step != 0} continue
    foreach span $spans {
        lassign $span start end
        for {set x $start} {$x <= $end} {incr x $step} {
            lappend samples $x [expr {$y + $row_height / 2}]
        }
    }
}
proc nearest_group {x y} {
    set best inf
    foreach centre $::group_centres {
        lassign $centre group_x group_y
        set distance [expr {hypot($x - $group_x, $y - $group_y)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}
set distances {}
foreach {x y} $samples {
    lappend distances [nearest_group $x $y]
}
set reach [um $spare_reach]
while 1 {
    set farthest -1
    set index 0
    set worst 0
    foreach distance $distances {
        if {$distance > $farthest} {
            set farthest $distance
            set worst $index
        }
        incr index
    }
    if {$farthest <= $reach} break
    if {$group_count - $grid_groups >= $spare_fill_limit} {
        error "spare cells: a site lies [microns $farthest] um from the nearest group after $spare_fill_limit added groups"
    }
    set x [lindex $samples [expr {2 * $worst}]]
    set y [lindex $samples [expr {2 * $worst + 1}]]
    add_group $x $y
    lassign [lindex $group_centres end] group_x group_y
    set distances [lmap {x y} $samples distance $distances {
        expr {min($distance, hypot($x - $group_x, $y - $group_y))}
    }]
}
close $spare_list
puts [format "spare cells: %d groups (%d on the grid), %s, farthest sampled site %.1f um from a group" \
    $group_count $grid_groups [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] {, }] \
    [microns $farthest]]

# Revision cells. Each bit's pair of tie cells stands side by side, and the eight pairs
# sit in a block at the mean place of the cells that read them.
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {g_revision\\?\[(\d+)\\?\]\.u_cell\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set pairs $bit $side $inst
    }
}
if {[dict size $pairs] != 8} {
    error "found [dict size $pairs] revision cell pairs, not 8"
}
set sum_x 0
set sum_y 0
set loads 0
dict for {bit pair} $pairs {
    foreach {side pin} {high H low L} {
        set inst [dict get $pair $side]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        $net setDoNotTouch 1
    }
}
if {$loads == 0} { error "the revision cells drive nothing" }
set pair_width [expr {2 * [[$db findMaster TIEHIx1_ASAP7_75t_L] getWidth] + $site_width}]
lassign [group_place [expr {$sum_x / $loads - 2 * $pair_width}] [expr {$sum_y / $loads}] [expr {4 * $pair_width}]] x0 y0
set revision_list [open $build/global_place/revision.txt w]
puts $revision_list "# bit high_instance low_instance, written by the global-placement stage"
dict for {bit pair} [lsort -stride 2 -integer -index 0 $pairs] {
    set x [expr {$x0 + ($bit % 4) * $pair_width}]
    set y [expr {$y0 + ($bit / 4) * $row_height}]
    set orient [lindex [lindex [dict get $rows $y] 0] 2]
    foreach side {high low} {
        set inst [dict get $pair $side]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
    }
    puts $revision_list "$bit [[dict get $pair high] getName] [[dict get $pair low] getName]"
}
close $revision_list
lappend obstacles [list $x0 $y0 [expr {$x0 + 4 * $pair_width}] [expr {$y0 + 2 * $row_height}]]
puts [format "revision cells: 8 pairs at (%.2f, %.2f) um" [microns $x0] [microns $y0]]

global_connect
