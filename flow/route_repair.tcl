source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

read_db $build/route/route.odb
set ::clock_tree_built 1
read_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
set block [ord::get_db_block]
set stage_dir $build/final
file mkdir $stage_dir

# The wires are those that sign-off extracts from the routed DEF. The kit's rules have one
# corner, so the same file serves SS and FF.
proc read_routed_wires {} {
    read_spef $::build/route/parasitics/cattail_ifd_ss.spef
}

# endpoints under the hold margin and the worst setup endpoints, in every scene
proc margin_report {file} {
    set handle [open $file w]
    foreach scene {slow_func slow_shift fast_func fast_shift} {
        set under {}
        foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $::hold_margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            lappend under [format "%7.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        puts $handle "$scene: [llength $under] endpoints under the hold margin of $::hold_margin ps"
        foreach line $under {
            puts $handle "  hold $line"
        }
    }
    foreach path [lrange [find_timing_paths -scenes slow_func -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
        puts $handle [format "  setup %7.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $handle
    puts [exec grep {^[a-z]} $file]
}

read_routed_wires
report_scenes $stage_dir/timing_routed.txt
margin_report $stage_dir/margin_before.txt

# Repair may buffer any net and size any cell. Cells of the routed database keep their
# place, so that only the nets of changed cells are routed again.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
read_routed_wires
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

set changed {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    lappend changed $name
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
set handle [open $stage_dir/changed.txt w]
puts $handle [join [lsort $changed] \n]
close $handle
puts "route repair: [llength $changed] cells added or resized"

proc hold_routed_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::masters [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

hold_routed_cells LOCKED
detailed_placement
hold_routed_cells PLACED
check_placement -verbose

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set cells [report_cells]

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

extract_wires -for_timing
report_stage final $cells
margin_report $stage_dir/margin_after.txt
