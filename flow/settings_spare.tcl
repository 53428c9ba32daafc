# release 1.5 base for metal-only changes, read after the settings of release 1.0

# the flow of release 1.4
source [file join [file dirname [info script]] settings_lp.tcl]

# spare cells
# Groups stand on a square grid over the standard-cell area, where no site lies more than
# half a diagonal (9.2 um) from a grid point. The points that fall clear of the macros
# give 46 groups.
set spare_pitch 13.0
set spare_units {
    cost {u_cost.*}
    skid {u_out_skid.* stall_run_q_*}
    scheduler {u_sched.*}
    axi {u_axi_regs.*}
}

set spare_unit_groups 2

# groups in this unit's region clock their flip-flops from axi_clk
set spare_axi_unit axi

# The channels between macros hold no grid point. Where a site lies farther than this
# (um) from every group, a group is added there, at most this many in all.
set spare_reach 13.0
set spare_fill_limit 20
