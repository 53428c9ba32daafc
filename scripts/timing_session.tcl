set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(TIMING_CORNER)
set def_file $::env(TIMING_DEF)
set sdc_file $::env(TIMING_SDC)
set spef_file [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]

# The constraints propagate the clocks once the tree is built.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"}]

foreach file [list $def_file $sdc_file {*}$spef_file] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
if {$corner ni {SS FF}} {
    error "corner must be SS or FF, not '$corner'"
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# The register files have a typical view only, which stands in at both corners.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# layout, constraints and parasitics
read_def $def_file
read_sdc $sdc_file
source $platform/setRC.tcl
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}
set clocking [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set periods {}
foreach clock [all_clocks] {
    lappend periods "[get_full_name $clock] [format %g [get_property $clock period]] ps"
}
puts "session: [file tail $def_file] at $corner, $clocking, $parasitics, [file tail $sdc_file] ([join $periods {, }])"
