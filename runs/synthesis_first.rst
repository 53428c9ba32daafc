First synthesis of the full RTL
===============================

The complete RTL was synthesized at commit 47ff6c4 (RTL of 76c5996) at the SS corner,
with the functional constraints and the settings of the synthesis script: LVT, RVT and
SLVT cells, registers kept under their names and polarity, and flip-flops mapped to
DFFHQN only. ``COLUMNS`` was then set to 1 for the same sources by ``make synth
COLUMNS=1``, without a change to the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - C = 2
     - C = 1
   * - cells (macros and clock gates included)
     - 40,581
     - 29,373
   * - registers
     - 8,798
     - 7,593
   * - area, um2 (Liberty, macros 1,540.8 included)
     - 7,800.6
     - 6,231.2
   * - slack by the layout estimate
     - +8 ps
     - +3 ps
   * - worst slack, ideal clocks, wires by fan-out, before repair
     - -157.7 ps
     - -240.2 ps
   * - run time
     - 13 s
     - 10 s

At C = 2 the netlist holds 8,798 DFFHQN flip-flops (8,773 x1, 23 x2, 2 x3), 123
instantiated clock gates (ICGx2, RVT, as the RTL's wrapper names them), five
``fakeregfile_128x64`` and two ``fakeregfile_32x46``. Of the standard cells 36% are
LVT, 44% RVT and 19% SLVT.

The planned size is about 50,000 cells. C = 2 lies 19% below it and C = 1 41% below,
so ``COLUMNS`` stays at 2.

Worst paths
-----------

All late paths lie in the two filter passes and in the Hadamard and rate stages. The
estimate's latest path runs through a multiplier of the vertical lanes::

    Path from u_vpass.bcast_plane_lane_q[20]$_DFF_P_/QN to u_vpass.v4_product_q[1][4][22]$_DFF_P_/D:
      starts at 27.033, arrives at 856.950, is needed at 865.063, slack 8.113
    169.205   75.7325    80.374    72  INVx11_ASAP7_75t_SL (left to layout)
    239.100   96.8667   136.890   119  INVx8_ASAP7_75t_SL (left to layout)

The broadcast register ``bcast_plane_lane_q`` drives 191 pins of the lane multipliers
through two inverter levels, which takes 150 ps before the product tree starts. The
ideal-clock report ranks the same groups:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack
   * - ``u_hpass.s3_tap_q[6][1]``
     - ``u_hpass.s4_product_q[0][6][17]``
     - -157.7 ps
   * - ``u_vpass.bcast_coef_vlane_q[159]``
     - ``u_vpass.v4_product_q[5][3][22]``
     - -99.9 ps
   * - ``u_vpass.bcast_plane_lane_q[25]``
     - ``u_vpass.v4_product_q[3][5][22]``
     - -67.3 ps
   * - ``u_vpass.v5_chain_q[4][3][0]``
     - ``u_vpass.v5_chain_q[4][2][22]``
     - +11.4 ps (estimate)

The horizontal multiply stage (``s3_tap_q`` to ``s4_product_q``) and the vertical
product stage (``v4_product_q``) each hold a full 8-tap product in one cycle. Repair in
placement closes them (see the placement record), so no RTL change is needed yet; the
broadcast fan-out of ``bcast_plane_lane_q`` and ``bcast_coef_vlane_q`` is where the
margin goes.

Not checked here: hold, which the synthesis does not time, and the shift mode.
