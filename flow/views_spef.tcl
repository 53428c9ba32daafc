source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set views $::env(VIEW_DIR)
set slow $views/cattail_ifd_ss.spef
set fast $views/cattail_ifd_ff.spef
file mkdir $views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def [expr {[info exists ::env(VIEW_DEF)] ? $::env(VIEW_DEF) : "$::env(VIEW_LAYOUT)/final.def"}]
extract_wires
write_spef $slow.raw

# The writer stamps the time of day into the header. The line is emptied so that two
# builds of one layout give the same file.
set input [open $slow.raw]
set output [open $slow w]
fconfigure $input -translation binary
fconfigure $output -translation binary
while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        puts $output {*DATE ""}
        break
    }
    puts $output $line
}
fcopy $input $output
close $input
close $output
file delete $slow.raw

# The kit's extraction rules have a single corner, so the fast file holds the same
# wires, as sign-off's does.
file copy -force $slow $fast
