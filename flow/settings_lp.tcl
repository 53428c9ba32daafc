# release 1.4 power recovery, read after the settings of release 1.0

# floorplan
# The outline, rows and pins are those of the routed 1.1 layout, as for release 1.2, and
# the same area budget holds.
set utilization_start_limit 0.59
set utilization_routed_limit 0.66

# repair
# Hold repair stops at its margin, and the decision ready's port net takes no hold
# delay, which would come straight off the budget of the skid's clock-gate enables.
set hold_repair_to_margin 1
set hold_free_ports {dec_ready}

# clock tree
# Chains are ordered again by clock leaf once the tree stands, so that a scan link joins
# flip-flops on one leaf wherever the chain allows.
set scan_order_by_leaf 1

# The register files need about 50 ps of hold at their inputs, and their gated clocks
# come late through the gate and a buffer. Their gates are moved up the tree until the
# macro pins lead the flip-flops' mean arrival at SS by this much (ps).
set macro_clock_lead 20
