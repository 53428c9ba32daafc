add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7, and M8 and M9 for power alone
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 at a quarter and M8 at half the pitch of M9 give each source register file an M7
# pair within 2.7 um and shorter M8 spans to M9. With both at the M9 pitch the source
# macros dropped 3.0% on VDD even with the wider macro straps below.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays at the default pitch break the cut spacing above M6, so these take a
# wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids: M5 over the register files' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64} -orient {R0 MY MX R180} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The source register file draws as much as the large ones from under half the area.
# Wider straps at half the pitch give four V5 cuts, not two, at each M6 crossing, and
# half as many again V4 cuts onto its pins.
define_pdn_grid -name source_macros -voltage_domains CORE -macro \
    -cells {fakeregfile_32x46} -orient {R0 MY MX R180} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid source_macros -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid source_macros -layers {M4 M5}
add_pdn_connect -grid source_macros -layers {M5 M6}

pdngen

# M8 and M9 have no resistance in the kit's technology files, so the grid check takes
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every supply pin on a net, and each net joined to its pins
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
