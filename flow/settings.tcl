# cells
# Flip-flops stay LVT scan flip-flops and the smallest xp cells stay out, as in
# synthesis. The clock gates stay as the RTL instantiates them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL SDFL* DFF* DHL* DLL* ICG*}

# floorplan
set utilization 0.54
set aspect_ratio 1.3
set core_margin 1.08
set input_strip 16.2
set horizontal_pass_share 0.2
set lane_array_share 0.4
set macro_halo 2.16
set row_end_rule 14.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# Macros sit on the 2.16 um grid, where the row grid (0.27 um) meets the M4 tracks
# (0.048 um) of their pins. Stacked macros therefore stand 0.96 um apart, which is too
# little for a row.
set macro_grid 2.16

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# placement
set place_density 0.62

# scan
set scan_chain_count 16
set core_chain_count 15
set lockup_latch DLLx1_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L

# ports, clock tree and repair
set port_buffer BUFx2_ASAP7_75t_L

# Clock wires are estimated on M5, the middle of the clock layers, and not with the
# platform's mean clock wire, which is nearly three times as resistive.
set clock_estimate_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50
set clock_cluster_size 24
set clock_cluster_diameter 40
set axi_delay_limit 10
set setup_margin 10
set hold_margin 5
set hold_repair_to_margin 0
set hold_free_ports {}

# routing
# Every net that crosses a macro stack from west to east does so on M6, whose straps
# already take about an eighth of its tracks, so M6 and M7 keep back less than the lower layers.
set route_adjustment {M2-M5 0.25 M6-M7 0.1}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# a grade's own settings, read after these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source [file join $::env(PROJECT_DIR) $::env(FLOW_SETTINGS)]
}
