# release 1.2 speed grade, read after the settings of release 1.0

# floorplan
# The outline, rows and pins are those of the routed 1.1 layout, so the core is fixed and
# the grade is held to an area budget in place of a target utilization.
set utilization_start_limit 0.59
set utilization_routed_limit 0.66

# repair
# Hold repair stops at its margin, and the decision ready's port net takes no hold
# delay, which would come straight off the budget of the skid's clock-gate enables.
set hold_repair_to_margin 1
set hold_free_ports {dec_ready}
