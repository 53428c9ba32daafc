First placement
===============

The synthesized netlist (C = 2) was taken through the floorplan, the scan swap, global
placement with the chains stitched, repair and detailed placement. Timing is at SS with
the functional constraints: 5% derates on cells and nets, 10% on the register files,
25 ps of setup uncertainty, and ideal clocks, since no tree is built yet.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells at scan size
     - 6,901.2 um2
   * - macros (LEF)
     - 1,608.8 um2
   * - taps (3,073)
     - 89.6 um2
   * - core
     - 144.18 x 110.43 um (1.31:1)
   * - die
     - 146.34 x 112.59 um
   * - utilization at placement start
     - 54.01%

Flip-flops keep their LVT SDFH twins, 8,798 of them.

First run and fix
-----------------

At commit 47ff6c4 the worst setup slack after detailed placement was +4.0 ps, but repair
had turned flip-flops into RVT and SLVT scan cells and used xp33 gates, which synthesis
keeps out::

    u_hpass.s4_product_q[0][6][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  821.6  817.6    4.0 (MET)
    v _72046_/Y (INVxp33_ASAP7_75t_R)

Commit 321132d bars non-LVT flip-flops, the xp cells and new clock gates in every layout
step, as in synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - 47ff6c4
     - 321132d
   * - worst setup slack
     - +4.0 ps
     - +10.1 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack (ideal clocks)
     - -8.2 ps
     - -9.1 ps
   * - flip-flops not LVT
     - some
     - 0
   * - standard cells after placement
     -
     - 42,873
   * - SLVT share
     -
     - 12.5%

Timing at 321132d
-----------------

Before setup repair, after global placement and design repair, 53 endpoints missed by
up to 26.7 ps (TNS -423 ps), all in the vertical lanes. Repair removed 881 buffers,
inserted 230, resized 4,145 cells (3,280 of them by Vt) and rebuilt cones of logic::

       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -26.729 |     -423.0 |     53 | u_vpass.v4_product_q\[4\]\[5\]\[22\]$_DFF_P_/D
     30f |     881 |    4141 |      230 |      0 |     6 |    -0.2% |    9.022 |      -14.7 |      5 | u_vpass.v4_product_q\[3\]\[7\]\[16\]$_DFF_P_/D

After detailed placement the worst endpoints of ``clk`` are::

    u_hpass.s4_product_q[0][6][17]$_DFF_P_/D   (multiply stage of the horizontal pass)
    u_hadamard.coef_data[269]$_DFF_P_/D        (Hadamard butterflies)
    u_rate.satd_part_q[1][14]$_DFF_P_/D        (SATD sum)
    u_vpass.v4_product_q[5][4][22]$_DFF_P_/D   (vertical lane products)

``axi_clk`` has 383 ps to spare. The target of -44 ps (5% of the period) is met with
+10.1 ps. The run took 13 s for synthesis, 3.5 s for the floorplan, 13 s for global
placement and stitching and 13 s for repair and detailed placement, on 8 threads.

The stitched netlist of global placement was proved equal to the RTL with ``scan_en``
held at 0 and ``scan_out`` removed (equivalent, 22 s, seven macros compared at their
pins, the 3,073 taps dropped).

Not checked: hold and skew, which need the clock tree; the shift mode; congestion and
routing. Register-file timing rests on its typical-only view and is an estimate.
