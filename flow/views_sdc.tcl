source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set cell $::env(VIEW_CELL)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
foreach file [corner_libraries SS] {
    read_liberty $file
}
read_def $::env(VIEW_LAYOUT)/final.def

# The constraints are written with the reference pins that the routed tree gives them at
# SS. On the same wires the router's timer puts the mean clock arrival a few hundredths
# of a ps away from sign-off's and picks another register, so this session is OpenROAD's.
read_spef $views/cattail_ifd_ss.spef
set ::clock_tree_built 1
strict_queries
read_sdc [mode_constraints $mode]
set file $views/${cell}_$mode.sdc
write_sdc -no_timestamp $file

# The writer lists the register files' derates in an order that changes from run to
# run. They are sorted in place so that two builds give the same file.
set handle [open $file]
set lines [split [read $handle] \n]
close $handle

# The layout keeps the name of the RTL, so the design is renamed where the hand-off
# name differs.
set design [[ord::get_db_block] getName]
if {$cell ne $design} {
    lset lines [lsearch -exact $lines "current_design $design"] "current_design $cell"
}

set positions [lsearch -all -glob $lines {set_timing_derate *get_lib_cells*}]
set derates [lsort [lmap position $positions {lindex $lines $position}]]
foreach position $positions line $derates {
    lset lines $position $line
}
set handle [open $file w]
puts -nonewline $handle [join $lines \n]
close $handle
