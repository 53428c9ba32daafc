Worst paths of the routed layout
================================

The routed layout closes at 889 ps in ``func`` with 37.0 ps of setup slack at SS and
5.9 ps of hold slack at FF. The paths below come from the whole sign-off of this
layout, ``make signoff THREADS=8`` at commit 3ba3109, whose reports are in
``build/signoff/timing/{func,shift}/{SS,FF}/{setup,hold}.rpt``. Each report lists the
five worst paths of each path group (``clk`` and ``axi_clk``). The release sign-off at
commit c5c183f wrote the same reports byte for byte. The two groups were merged
and sorted by slack. Slacks are printed to 0.1 ps, and where two paths show the same
figure they are given in report order.

Setup in ``func`` at SS
-----------------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Logic crossed
   * - 37.0
     - ``u_vpass.g_type[1].g_lane[0].g_tap[5].g_product.product_q[0]``
     - ``u_vpass.g_type[1].g_lane[0].g_six.chain_q[1][22]/D``
     - ``u_vpass``, tap-5 product (stage v4) to the six-tap sum chain (stage v5), the
       23-bit add of ``chain_q[1]``
   * - 37.6
     - ``u_hpass.g_tap[3].product_q[1][0]``
     - ``u_hpass.s5_pair_q[1][1][16]/D``
     - ``u_hpass``, tap product (stage s4) to the tap-pair sum of taps 2 and 3 (stage s5)
   * - 37.6
     - ``u_vpass.g_type[0].g_lane[1].g_tap[5].g_product.product_q[0]``
     - ``u_vpass.g_type[0].g_lane[1].g_six.chain_q[1][22]/D``
     - ``u_vpass``, tap-5 product to the six-tap sum chain, as the first path in lane 1
       of type 0
   * - 37.6
     - ``u_vpass.bcast_coef_vlane_q[65]``
     - ``u_vpass.g_type[1].g_lane[1].g_tap[3].g_product.product_q[22]/D``
     - ``u_vpass``, coefficient broadcast beside the lanes to the tap-3 multiply (stage
       v4)
   * - 38.2
     - ``u_vpass.g_type[1].g_lane[0].g_tap[5].g_product.product_q[0]``
     - ``u_vpass.g_type[1].g_lane[0].g_six.chain_q[1][21]/D``
     - as the first path, bit 21

Register names carry the suffix ``$_DFF_P_`` in the netlist. The worst ``axi_clk`` path
has 317.9 ps (``s_axi_araddr[3]`` to ``u_axi_regs.s_axi_rdata[27]``).

Hold at FF
----------

The ``func`` and ``shift`` reports at FF list the same ten paths with the same slacks,
because both modes share the tree and the chains and differ only in the case analysis
on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Slack ``func`` / ``shift`` (ps)
     - Startpoint
     - Endpoint
     - Logic crossed
   * - 5.9 / 5.9
     - ``u_coef.bcast_coef_h_q[35]``
     - ``u_hpass.bcast_coef_hlane_q[132]/SI``
     - scan link from the horizontal coefficient source register to its copy in
       ``u_hpass``
   * - 6.2 / 6.2
     - ``u_resid.resid_filter[0]``
     - ``u_rate.p1_block_q[1]/SI``
     - scan link from ``u_resid`` to the first rate stage
   * - 6.2 / 6.2
     - ``u_resid.g_row[1].g_group[0].kept_q[50]``
     - ``u_resid.g_row[5].g_group[0].kept_q[50]/SI``
     - scan link between two kept column pairs of the residual stage
   * - 6.3 / 6.3
     - ``u_axi_regs.s_axi_rdata[29]`` (``axi_clk``)
     - ``u_axi_regs.g_rate[2].g_entry[3].entry_q[2]/SI``
     - scan link in chain 15, AXI read data to a rate table entry
   * - 6.3 / 6.3
     - ``u_hpass.bcast_coef_hlane_q[138]``
     - ``u_coef.bcast_coef_h_q[34]/SI``
     - scan link from the ``u_hpass`` coefficient copy back to ``u_coef``

A sixth path ties at 6.3 ps (``u_resid.g_row[2].g_group[0].kept_q[14]`` to
``u_resid.g_row[4].g_group[0].kept_q[0]/SI``). Every one of these paths is a bare wire
from ``QN`` to the next ``SI`` with no cell between. The capture clock reaches the next
flip-flop about 20 ps after the launch clock (121.8 ps and 143.6 ps on the first path),
and 10 ps of uncertainty and 4.9 ps of hold time, less 12.4 ps of pessimism removal,
leave 5.9 ps. In ``func`` the links carry no data, since ``scan_en`` is 0, but they are timed
in both modes.

Register-file pins
------------------

The register files have a typical timing view only, which stands in at SS and FF with a
10% cell derate, so every figure here is an estimate. They were taken in a session of
the flow's extracted parasitics on the routed layout, from the working tree on top of
commit 3b87117::

    make -f scripts/checks.mk macro-pins STITCHED_NETLIST=build/final/final.v \
        TIMING_DEF=build/final/final.def TREE_DEF=build/final/final.def \
        SPEF_SS=build/views/cattail_ifd_ss.spef SPEF_FF=build/views/cattail_ifd_ff.spef
    make -f scripts/checks.mk macro-pins ... FUNC_SDC=constraints/shift.sdc

Outputs are in ``build/checks/macro_pins/{func,shift}``, with every input pin in
``SS_pins.txt`` and ``FF_pins.txt``. Tied-off inputs (unused data and mask bits) carry no
path and are counted apart.

.. list-table:: Worst slack over the input pins in ``func`` (ps, estimates)
   :header-rows: 1

   * - Instance
     - Tied off
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_ref_store.u_ref_mem0.u_macro``
     - 64 of 144
     - 380.0 (``ren_in``)
     - 96.3 (``wdata_in[42]``)
     - 600.1 (``ren_in``)
     - 19.5 (``wdata_in[45]``)
   * - ``u_ref_store.u_ref_mem1.u_macro``
     - 64 of 144
     - 423.5 (``ren_in``)
     - 94.4 (``wdata_in[1]``)
     - 621.0 (``ren_in``)
     - 17.5 (``wdata_in[1]``)
   * - ``u_ref_store.u_ref_mem2.u_macro``
     - 106 of 144
     - 388.6 (``ren_in``)
     - 91.2 (``wdata_in[21]``)
     - 608.5 (``ren_in``)
     - 15.1 (``wdata_in[21]``)
   * - ``u_plane_mem0.u_macro``
     - 0 of 144
     - 298.4 (``wen_in``)
     - 107.3 (``wmask_in[44]``)
     - 551.0 (``wen_in``)
     - 22.0 (``wmask_in[44]``)
   * - ``u_plane_mem1.u_macro``
     - 0 of 144
     - 284.8 (``wen_in``)
     - 112.4 (``wmask_in[44]``)
     - 552.3 (``wen_in``)
     - 25.1 (``wdata_in[1]``)
   * - ``u_src_store.u_src_mem0.u_macro``
     - 46 of 104
     - 412.9 (``ren_in``)
     - 121.8 (``wdata_in[5]``)
     - 622.0 (``ren_in``)
     - 25.7 (``wdata_in[5]``)
   * - ``u_src_store.u_src_mem1.u_macro``
     - 58 of 104
     - 410.1 (``ren_in``)
     - 90.6 (``raddr_in[3]``)
     - 619.4 (``ren_in``)
     - 14.9 (``raddr_in[3]``)

The worst setup of the reference and plane macros starts at the core reset register
``rst_q``, and that of the source macros at ``u_vpass.v4_row_q[1]``. The worst hold paths
start at the port registers (``ref_port_data_q``, ``src_port_data_q``) and at
``u_hpass.plane_write_mask_q[44]``. In ``shift`` the hold figures are the same and the
setup slack is 2,906.5 ps to 3,460.7 ps, from ``scan_en`` into the enables. The
smallest figure, 14.9 ps of hold at ``u_src_store.u_src_mem1.u_macro/raddr_in[3]``, is
above the block's worst hold of 5.9 ps.

The check was seen to fail on bad inputs: a copy of the routed DEF with
``u_plane_mem`` renamed gave ``FAIL macro-pins func SS ...: plane macros:
u_plane_mem*.u_macro matches no instance``, a missing SPEF gave ``FAIL macro-pins:
missing input build/views/missing_ss.spef``, and no SPEF at all gave ``FAIL macro-pins:
SPEF_SS and SPEF_FF must name extracted parasitics``. Its first run, before tied-off pins
were told apart, failed on the 338 tied inputs of the reference and source macros as
unconstrained.

Worst figure of each check
--------------------------

Sign-off figures are read from ``build/signoff/report.json`` (check, then item), the own
checks from ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
     - Bar
     - Read from
   * - setup
     - +37.0 ps, ``func`` SS
     - at least 0
     - ``slack``, ``setup/func/SS``
   * - hold
     - +5.9 ps, ``func`` and ``shift`` FF
     - at least 0
     - ``slack``, ``hold/func/FF`` and ``hold/shift/FF``
   * - pulse width
     - +385.9 ps, ``func`` SS, ``u_vpass.bcast_plane_lane_q[1][8]/CLK``
     - at least 0
     - ``slack``, ``pulse_width/func/SS``
   * - slew
     - 198 ps at ``_34780_/Y``, SS
     - 320 ps
     - ``electrical``, ``slew/func/SS``
   * - capacitance
     - 8.27 fF at ``_44460_/Y``, FF
     - 23.04 fF
     - ``electrical``, ``capacitance/func/FF``
   * - fanout
     - not judged
     - none, neither Liberty nor the SDC sets one
     - ``electrical``, note
   * - port budgets
     - output setup +183.6 ps (``dec_valid``, SS), output hold +39.4 ps
       (``dec_data[22]``, FF), port register skew 8.9 ps (``clk``, ``func`` SS) and
       12.0 ps (``clk``, ``shift`` SS)
     - at least 0, at least 0, 44.45 ps, 250 ps
     - ``slack``, ``output_setup/func/SS`` and ``output_hold/func/FF``; ``clocks``,
       ``port_skew/func/SS/clk`` and ``port_skew/shift/SS/clk``; the input and output
       delays of both modes pass ``sdc``
   * - clock targets
     - latest clock pin 258.1 ps at SS, skew over both clocks 24.6 ps at SS; clock
       slew 30.6 ps at TT
     - 350 ps, 80 ps, 60 ps
     - own check ``clock-targets``, ``build/checks/clock_targets/SS.log``; ``clocks``,
       ``slew/func/TT``
   * - static drop
     - 1.75% (12.3 mV) on VSS at ``u_src_store.u_src_mem1.u_macro``
     - 3%
     - ``ir``, ``drop/VSS``
   * - routing
     - 0 violations, 0 of 42,769 nets open, 0 shorts, no net above M7
     - 0
     - ``routing``, ``rules``, ``opens``, ``shorts``, ``top_layer``
   * - DRC
     - 0 violations
     - 0
     - ``drc``, ``deck``
   * - LVS
     - 0 shorts, 0 of 42,771 nets open, 0 of 527 ports without a label
     - 0
     - ``lvs``, ``shorts``, ``opens``, ``ports``
   * - stall and broadcasts
     - +30.1 ps setup (``bcast_coef``, SS), +8.4 ps hold (``bcast_coef``, FF)
     - at least 0
     - own check ``stall-slack``, ``build/checks/stall_slack/table.txt``

The clock target figures are read from the logs of the own check in
``build/checks/clock_targets``, the figures recorded for the own checks of the sign-off
at 3ba3109. The ``stall-slack`` figures are from the run recorded in the stall and
broadcast slack record, on the same layout. The DRC deck ran on 36 of the die's 154
windows, and 34,627 markers in 13 rules that stock blocks break too were not judged. LVS
traces the GDS metal to the cells' pins and extracts no device, because the kit has no
LVS deck.

What limits the clock
---------------------

The worst setup path is a ripple-carry add. After 58.5 ps of clock to output, 720.2 ps go
through 28 cells (13 full adders on their carry output, 7 majority gates, inverters, one
OR2 and the final XOR2), 25 of them SLVT already, each with a fan-out of 1 or 2, under
2.3 fF of load and no wire delay worth naming. The capture flip-flop sits behind
``u_gate_v5`` and its clock arrives 38.6 ps before the launch clock behind ``u_gate_v4``,
8.1 ps of which returns as pessimism removal. To shrink the period, the adds of the six-
and eight-tap chains would be built as parallel-prefix adders in synthesis, because a
faster threshold voltage has little left to give here, and useful skew on the
``u_gate_v5`` branch would be the smaller first step.

Flow and sign-off hold
----------------------

.. list-table:: Worst hold slack at FF (ps)
   :header-rows: 1

   * - Mode
     - Flow (``build/final/timing.txt``)
     - Sign-off (``report.json``)
     - Difference
   * - ``func``
     - 4.3 (``fast_func``)
     - 5.9 (``hold_slack_func_FF_ns``)
     - 1.6
   * - ``shift``
     - 4.3 (``fast_shift``)
     - 5.9 (``hold_slack_shift_FF_ns``)
     - 1.6

The flow's hold margin is 5 ps (``hold_margin`` in ``flow/settings.tcl``), so the two
agree within it. They name different endpoints. The flow's worst is the ``dec_ready``
input into ``stall_run_q_ref$_DFF_P_/D``, which a session of the flow's parasitics at FF
reproduces at 4.3 ps, and which sign-off times at 6.8 ps with its own extraction
(``build/signoff/timing/func/FF/sta.tsv``). Sign-off's worst is the scan link above,
which the flow's parasitics put at 6.4 ps. Note that 4.3 ps is below the flow's own
margin. Hold is repaired after global routing, and the flow does not repair it again
after the detailed route.

Not checked
-----------

The worst paths are those that sign-off wrote, five per path group, so a path beyond the
fifth of its group is not in the lists above. The register-file figures rest on a
typical view. The own checks read the flow's SPEF, whose figures differ from those of
sign-off's own extraction by a few picoseconds either way: 7.2 ps less setup at SS
(29.8 ps against 37.0 ps), 0.5 ps more hold on the worst scan link and 2.5 ps less hold
at ``stall_run_q_ref$_DFF_P_/D``.
