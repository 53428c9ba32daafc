source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

read_db $build/global_route/global_route.odb
set ::clock_tree_built 1
read_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/final

# The kit has no antenna rules, so this only confirms that none are broken.
check_antennas

detailed_route -output_drc $build/final/drc.rpt -verbose 1
set cells [report_cells]

# With a repair after detailed routing, the routed database goes to that stage unfilled.
if {[info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR) eq "1"} {
    file mkdir $build/route
    write_db $build/route/route.odb
    write_def $build/route/route.def
    write_verilog $build/route/route.v
} else {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Database and DEF go out before extraction, which drops the router's patches.
    write_db $build/final/final.odb
    write_def $build/final/final.def
    write_verilog $build/final/final.v

    extract_wires -for_timing
    report_stage final $cells
}
