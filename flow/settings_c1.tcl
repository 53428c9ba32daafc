# release 1.3 derivative at one column per pass, read after the settings of release 1.0

# floorplan
# The core is the one that the rule of release 1.0 gave for the derivative's first
# netlist (release 1.3, 54.03% at placement start), kept so that a later netlist of the
# derivative keeps its die and pins. The pins keep the order of release 1.1 along each
# edge.
set core_size {122.256 93.690}
set pin_order_lef views/cattail_ifd.lef

# The lanes are halved at C = 1 while the residual, Hadamard, rate and cost stages keep
# their logic, so the lane array gives up width to the tail. At 0.31 of the logic width
# the tail east of the source stack is as wide as in release 1.0 (about 28 um).
set lane_array_share 0.31

# repair
# Hold repair stops at its margin, and the decision ready's port net takes no hold
# delay, which would come straight off the budget of the skid's clock-gate enables.
set hold_repair_to_margin 1
set hold_free_ports {dec_ready}
