# release 1.3 derivative at one column per pass, read after the settings of release 1.0

# floorplan
# The outline is sized from the derivative's own netlist by the rule of release 1.0, and
# the pins keep the order of release 1.1 along each edge.
set pin_order_lef views/cattail_ifd.lef

# repair
# Hold repair stops at its margin, and the decision ready's port net takes no hold
# delay, which would come straight off the budget of the skid's clock-gate enables.
set hold_repair_to_margin 1
set hold_free_ports {dec_ready}
