source [file dirname [info script]]/common.tcl

load_stage global_place
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints

estimate_parasitics -placement
file mkdir $build/place
set report $build/place/timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
set fp [open $report a]
puts $fp [report_cells]
close $fp
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -3 $report]

save_stage place
