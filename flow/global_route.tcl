source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}
file mkdir $build/global_route

global_route -congestion_report_file $build/global_route/congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_scenes $build/global_route/before_repair.txt

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental

# The incremental route can leave an edge or two over capacity, so the guides for the
# detailed route come from a full route of the repaired placement.
global_route -congestion_report_file $build/global_route/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route [report_cells]

save_stage global_route
