source [file dirname [info script]]/common.tcl

load_stage floorplan
read_constraints func
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# spare cells and revision cells, where the settings ask for them, ahead of the stitch
# so that the spare flip-flops join the chains
if {[info exists spare_pitch]} {
    source [file dirname [info script]]/spare_cells.tcl
}

source [file dirname [info script]]/scan_stitch.tcl
check_constraints

save_stage global_place
