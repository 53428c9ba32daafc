Stall and broadcast slack on the routed layout
==============================================

The stall copies (``stall_run_q_*``, each a registered copy of ``dec_ready``) and the
broadcast registers (``bcast_coef_*``, ``bcast_lambda_q``, ``bcast_step_*`` and
``bcast_plane_*``) drive the widest fan-out of the block, so their paths are reported
on their own. The own check ``stall-slack`` takes every path that starts at a group's
registers, at SS and at FF, in the ``func`` constraints.

It was run from the working tree on top of commit 3b87117 with the variables of the
routed checks::

    make -f scripts/checks.mk stall-slack STITCHED_NETLIST=build/final/final.v \
        TIMING_DEF=build/final/final.def TREE_DEF=build/final/final.def \
        SPEF_SS=build/views/cattail_ifd_ss.spef SPEF_FF=build/views/cattail_ifd_ff.spef

The layout is the routed one signed off at commit 3ba3109 (``build/final/final.def``,
SHA-256 ``f39eaefd...``), with propagated clocks and the flow's extracted parasitics
(``cattail_ifd_ss.spef`` ``45295b9e...``, ``cattail_ifd_ff.spef`` ``97980820...``), in one
OpenROAD session of three threads for each corner. The run took 1 min 40 s and passed::

    PASS stall-slack SS (propagated clocks, extracted parasitics): every group met, every reached endpoint constrained, 0 exceptions in the constraints, none on these paths
    PASS stall-slack FF (propagated clocks, extracted parasitics): every group met, every reached endpoint constrained, 0 exceptions in the constraints, none on these paths
    PASS stall-slack: stall and broadcast groups met at SS and FF, every reached endpoint constrained, no exception on their paths

Outputs are in ``build/checks/stall_slack``: ``table.txt``, the worst paths in
``worst.txt``, every reached endpoint with its setup and hold slack from the group in
``SS_endpoints.txt`` and ``FF_endpoints.txt``, and the constraints as the timer holds
them in ``SS.sdc`` and ``FF.sdc``.

Method
------

The endpoints of a group are found twice. A walk of the netlist follows each register
output through the combinational arcs until it meets a pin with no arc out of it or an
output port. The timer then lists the worst path from the group to every endpoint, with
unconstrained paths included. Both found the same endpoints in every group at both
corners. The check fails when an endpoint has no constrained setup or hold path from the
group, when the walk finds an endpoint that the timer does not reach from the group,
when the worst slack is negative, or when an exception names a register, pin, net, cell,
port or clock of these paths.

The chain link from each group register to the next ``SI`` is a shift path. It is left
out of the functional figures by choosing the endpoints, so the session carries no
exception at all. The worst hold of these links is still listed below.

Figures at a register-file pin (``ren_in``, ``wen_in``) are estimates, because the
register files have a typical timing view only, taken at both corners with a 10% derate.

Worst paths
-----------

.. list-table:: ``stall`` (11 registers)
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Setup endpoint
     - Hold (ps)
     - Hold endpoint
   * - SS
     - 201.1
     - ``u_ref_store.space_q$_DFF_P_/D``
     - 101.3
     - ``u_src_store.rows_used_q[0]$_DFF_P_/D``
   * - FF
     - 381.8
     - ``src_ready`` (port)
     - 27.2 (estimate)
     - ``u_src_store.u_src_mem0.u_macro/ren_in``

At the register-file enables alone the stall has 389.8 ps of setup at SS
(``u_plane_mem1.u_macro/wen_in``) and 608.9 ps at FF (``u_plane_mem0.u_macro/wen_in``),
and 124.3 ps and 27.2 ps of hold at ``u_src_store.u_src_mem0.u_macro/ren_in``, all
estimates. Away from the register files its worst hold at FF is 43.0 ps
(``u_sched.coef_v_load_q$_DFF_P_/D``).

.. list-table:: ``bcast_coef`` (390 registers)
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Setup endpoint
     - Hold (ps)
     - Hold endpoint
   * - SS
     - 30.1
     - ``u_vpass.g_type[1].g_lane[1].g_tap[3].g_product.product_q[22]$_DFF_P_/D``
     - 30.9
     - ``u_vpass.bcast_coef_vlane_q[30]$_DFF_P_/D``
   * - FF
     - 397.4
     - ``u_vpass.g_type[0].g_lane[0].g_tap[5].g_product.product_q[18]$_DFF_P_/D``
     - 8.4
     - ``u_vpass.bcast_coef_vlane_q[30]$_DFF_P_/D``

.. list-table:: ``bcast_lambda`` (12 registers)
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Setup endpoint
     - Hold (ps)
     - Hold endpoint
   * - SS
     - 86.5
     - ``u_cost.q1_high_q[17]$_DFF_P_/D``
     - 122.3
     - ``u_cost.q1_high_q[1]$_DFF_P_/D``
   * - FF
     - 447.8
     - ``u_cost.q1_high_q[16]$_DFF_P_/D``
     - 53.3
     - ``u_cost.q1_high_q[1]$_DFF_P_/D``

.. list-table:: ``bcast_step`` (51 registers, ``bcast_step_q`` and ``bcast_step_bin_q``)
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Setup endpoint
     - Hold (ps)
     - Hold endpoint
   * - SS
     - 88.2
     - ``u_rate.bcast_step_bin_q[37]$_DFF_P_/D``
     - 47.8
     - ``u_rate.bcast_step_bin_q[12]$_DFF_P_/D``
   * - FF
     - 448.5
     - ``u_rate.bcast_step_bin_q[37]$_DFF_P_/D``
     - 21.0
     - ``u_rate.bcast_step_bin_q[12]$_DFF_P_/D``

.. list-table:: ``bcast_plane`` (128 registers)
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Setup endpoint
     - Hold (ps)
     - Hold endpoint
   * - SS
     - 42.7
     - ``u_vpass.g_type[1].g_lane[0].g_tap[1].g_product.product_q[15]$_DFF_P_/D``
     - 48.7
     - ``u_vpass.g_type[2].g_lane[0].g_tap[1].g_product.product_q[2]$_DFF_P_/D``
   * - FF
     - 412.3
     - ``u_vpass.g_type[2].g_lane[1].g_tap[6].g_product.product_q[18]$_DFF_P_/D``
     - 17.6
     - ``u_vpass.g_type[2].g_lane[1].g_tap[0].g_product.product_q[0]$_DFF_P_/D``

Every figure equals the one recorded for the routed layout before this change, so
leaving the chain links out by endpoint instead of by a false path changed no result.

Endpoints reached
-----------------

The counts are the same at SS and FF.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flop D
     - Register-file enables
     - Other register-file pins
     - Clock-gate ENA
     - Ports
     - Scan inputs (SI)
     - Other
     - Total
   * - ``stall``
     - 109
     - 14 (estimate)
     - 0
     - 74
     - 3
     - 11
     - 0
     - 211
   * - ``bcast_coef``
     - 1,016
     - 0
     - 0
     - 0
     - 0
     - 390
     - 0
     - 1,406
   * - ``bcast_lambda``
     - 32
     - 0
     - 0
     - 0
     - 0
     - 12
     - 0
     - 44
   * - ``bcast_step``
     - 71
     - 0
     - 0
     - 0
     - 0
     - 51
     - 0
     - 122
   * - ``bcast_plane``
     - 880
     - 0
     - 0
     - 0
     - 0
     - 128
     - 0
     - 1,008

The stall reaches ``ren_in`` and ``wen_in`` of all seven register files and the ports
``desc_ready``, ``ref_ready`` and ``src_ready``. No broadcast reaches a register-file
pin.

No endpoint of these nets is unconstrained. Every one of the 2,791 endpoints has a
constrained setup path and a constrained hold path from its group at SS and at FF.

None of these paths carries an exception. The constraints as the timer holds them
contain no ``set_false_path``, ``set_multicycle_path``, ``set_max_delay``,
``set_min_delay``, ``set_disable_timing`` or ``set_clock_groups``, and the check adds
none. The only case analysis holds ``scan_en`` at 0.

Scan links
----------

.. list-table:: Worst hold of the chain links from each group (ps), left out above
   :header-rows: 1

   * - Corner
     - ``stall``
     - ``bcast_coef``
     - ``bcast_lambda``
     - ``bcast_step``
     - ``bcast_plane``
   * - SS
     - 36.8
     - 24.3
     - 49.0
     - 35.4
     - 31.3
   * - FF
     - 15.5
     - 6.4
     - 19.1
     - 9.6
     - 9.5

The 6.4 ps link ends at ``u_coef.bcast_coef_h_q[34]$_DFF_P_/SI``. Sign-off, with its own
extraction, puts the block's worst hold (5.9 ps in both modes) on the neighbouring link
from ``u_coef.bcast_coef_h_q[35]`` to ``u_hpass.bcast_coef_hlane_q[132]``, which this
session times at 6.4 ps. The flow's parasitics also give 30.1 ps of setup on the path
from ``u_vpass.bcast_coef_vlane_q[65]``, where sign-off reports 37.6 ps.

Failure on bad inputs
---------------------

Each bad input was made under ``/var/cache/cattail-ifd/timing_work/bad`` and run with
``BUILD`` pointing there, so that ``build/checks`` kept the passing run.

*Period.* A copy of ``func.sdc`` with ``clk`` at 700 ps (``FUNC_SDC=.../period_700.sdc``)::

    FAIL stall-slack SS (propagated clocks, extracted parasitics): bcast_coef setup slack -158.9 ps, bcast_lambda setup slack -102.5 ps, bcast_step setup slack -100.8 ps, bcast_plane setup slack -146.3 ps

*Exceptions.* A copy of ``func.sdc`` with a false path from ``stall_run_q_ref`` to
``u_ref_store.u_ref_mem0.u_macro/ren_in``, a multicycle path from ``bcast_lambda_q``, a
``set_max_delay`` from ``bcast_plane_lane_q`` and ``set_disable_timing`` on one inverter
behind ``u_rate.bcast_step_q[1]``::

    stall: 11 registers, fan-out cone of 1042 pins, 211 endpoints by structure, 210 reached by the timer, 2 not constrained, 1 exceptions on these paths
    bcast_step: 51 registers, fan-out cone of 3598 pins, 122 endpoints by structure, 121 reached by the timer, 2 not constrained, 1 exceptions on these paths
    FAIL stall-slack SS (propagated clocks, extracted parasitics): stall paths carry an exception (set_false_path, -from cells stall_run_q_ref$_DFF_P_), stall reaches 2 endpoint checks with no constrained path, bcast_lambda paths carry an exception (set_multicycle_path, -from cells u_cost.bcast_lambda_q[0]$_DFF_P_), bcast_lambda hold slack -766.7 ps, bcast_step paths carry an exception (set_disable_timing, cells _34610_), bcast_step reaches 2 endpoint checks with no constrained path, bcast_plane paths carry an exception (set_max_delay, -from cells u_vpass.bcast_plane_lane_q[0][0]$_DFF_P_), bcast_plane setup slack -546.3 ps

*No register.* A copy of the routed DEF with ``bcast_lambda_q`` renamed::

    FAIL stall-slack SS (propagated clocks, extracted parasitics): bcast_lambda matches no register

*Missing parasitics.* ``SPEF_SS`` naming a file that does not exist::

    FAIL stall-slack: missing input build/views/missing_ss.spef

Not checked
-----------

The check reads the ``func`` constraints only. In ``shift`` the stall and broadcast
paths are timed by sign-off alone. A clock named in an exception counts as touching
these paths whenever it launches or captures one of them, which can flag an exception
that does not change them. Case analysis is not matched by name. Its effect would show
as an endpoint that the walk finds and the timer does not reach.
