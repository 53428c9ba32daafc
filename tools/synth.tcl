# gatesyn script: gatesyn tools/synth.tcl OUT_DIR FILE_LIST COLUMNS THREADS SDC
lassign $argv out_dir file_list columns threads sdc
file mkdir $out_dir

set_thread_count $threads

# libraries at SS, LVT first so that its units and flip-flops lead
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        read_liberty [lindex [lsort $found] 0]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# cells
# Flip-flops map to DFFHQN only, because the flow swaps each for its SDFH twin and
# DFFHQx4 has none. Flip-flops are LVT. The smallest xp cells are left out as in the
# platform, since they crowd the lower metal.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}

# registers keep their names for the stall and broadcast reports and for the
# equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set root [pwd]
set list_dir [file dirname [file normalize $file_list]]
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes $folder
        continue
    }
    # behavioural models of the macros and the clock gate are for simulation only
    if {[string match models/* $line]} continue
    if {![file exists $line] && [file exists $list_dir/$line]} {
        set line $list_dir/$line
    }
    lappend sources $line
}
close $handle
foreach folder $includes {
    read_rtl -include $folder
}

# The testbench and sign-off elaborate the top with its default COLUMNS, so a netlist
# built with another value would be checked against a different design. Stop on that.
set defaults {}
foreach file $sources {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp {module\s+cattail_ifd\s*#\s*\(\s*parameter\s+(?:int\s+)?COLUMNS\s*=\s*(\d+)} $text -> default]} {
        lappend defaults $default
    }
}
if {[llength $defaults] != 1} {
    error "synthesis: no single COLUMNS default found for cattail_ifd ([llength $defaults] found)"
}
if {[lindex $defaults 0] != $columns} {
    error "synthesis: COLUMNS=$columns differs from the RTL default COLUMNS=[lindex $defaults 0]"
}
puts "COLUMNS $columns, equal to the RTL default"
read_rtl -top cattail_ifd -parameter COLUMNS=$columns {*}$sources

puts "constraints: $sdc"
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/cattail_ifd.v
