source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

# Both modes are written out with the reference pins that the routed tree gives them at SS.
read_db $build/final/final.odb
set ::clock_tree_built 1
foreach file [corner_libraries SS] {
    read_liberty $file
}
extract_wires -for_timing
file mkdir $build/views
foreach mode {func shift} {
    set_mode $mode
    strict_queries
    read_sdc -mode $mode $::env(PROJECT_DIR)/constraints/$mode.sdc
    write_sdc -mode $mode -no_timestamp $build/views/cattail_ifd_$mode.sdc
}
