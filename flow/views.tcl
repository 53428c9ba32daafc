source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]
set views $build/views
file mkdir $views

read_db $build/final/final.odb
set ::clock_tree_built 1
foreach file [corner_libraries $corner] {
    read_liberty $file
}

extract_wires
write_spef $views/cattail_ifd_$name.spef
read_spef $views/cattail_ifd_$name.spef

# The model counts the input driver into every arc, so it is made from a copy of the
# constraints without set_driving_cell. The wires are read again after the SDC's loads.
set handle [open $::env(PROJECT_DIR)/constraints/func.sdc]
set text [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $text {} text
set handle [open $views/func_model_$name.sdc w]
puts $handle $text
close $handle
strict_queries
read_sdc $views/func_model_$name.sdc
read_spef $views/cattail_ifd_$name.spef

write_timing_model -library_name cattail_ifd_$name $views/cattail_ifd_$name.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/cattail_ifd.lef
    write_verilog $views/cattail_ifd.v
}
