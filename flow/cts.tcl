source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

read_db $build/place/place.odb
read_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build/cts

# Every switching port meets a buffer and nothing else. scan_en is constant in func,
# where buffer_ports passes it by, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell $port_buffer \
    -buffer_name scan_en_port_buffer -net_name scan_en_port
detailed_placement

# The register files stay on the tree as sinks. The tree builder balances them with the
# registers, which keeps them within the skew of the rest.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_buffer $clock_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement

# scan chains by clock leaf, where the settings ask for it
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
    source [file dirname [info script]]/scan_leaf_order.tcl
}

# The AXI tree has 330 sinks against about 8,000 on the core tree and comes out about
# 120 ps earlier. Both clocks time as one, so the AXI root is delayed by a chain of
# clock buffers until the mean arrivals at SS agree within half a buffer.
set port [$block findBTerm axi_clk]
lassign [$port getFirstPinLocation] found x y
set count 0
set step 0.0
set gap [clock_gap slow_func]
while {$gap > $step / 2 && $count < $axi_delay_limit} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_buffer \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 2}]] \
        -buffer_name axi_clk_delay$count -net_name axi_clk_delay_net$count
    incr count
    estimate_parasitics -placement
    set last $gap
    set gap [clock_gap slow_func]
    set step [expr {$last - $gap}]
}
puts [format "axi_clk delayed by %d buffers, clk mean arrival %.1f ps after axi_clk's" $count $gap]

# Port budgets count from the mean arrival of the built tree, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# register-file clocks ahead of the flip-flops, where the settings ask for it
if {[info exists macro_clock_lead]} {
    source [file dirname [info script]]/macro_clock_lead.tcl
}
report_scenes $build/cts/before_repair.txt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts [report_cells]

save_stage cts
