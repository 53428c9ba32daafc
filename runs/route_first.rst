First routed layout and full sign-off
=====================================

The netlist of commit 0457fee (30,080 cells after synthesis) was taken from placement
through the clock tree, global and detailed routing, the GDS merge and the views, at
commit b39c4f5. The committed outline (1.3:1) no longer holds the 100.8 um reference
stack at this size, because the core comes out 99.9 um high, so this run used an outline
of 1.1:1 (120.42 x 109.35 um at 54.01%) and a floorplan that unplaces a stack before it
places it again. Neither change is committed, and the figures below hold for that
outline only.

Clock tree
----------

The first balance of the two trees was judged on a report that the router's extraction
had not reached (a plain extraction gives the timer no wires), and it cut the AXI delay
chain from six buffers to three. Sign-off then put ``axi_clk`` 53 ps before ``clk`` at SS.
The chain is now sized from the placement estimate, which came within 10 ps of sign-off.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - ``clk`` mean insertion
     - 238.5 ps
     - 171.2 ps
     - 133.9 ps
   * - ``axi_clk`` mean insertion
     - 255.5 ps
     - 188.3 ps
     - 150.4 ps
   * - skew of one clock (largest)
     - 34.2 ps
     -
     -
   * - port skew (largest)
     - 22.8 ps
     -
     -

Over both clocks and the register files, the flow's extracted report gives 45.7 ps of
skew at SS and 33.8 ps at FF. The AXI root carries seven BUFx12.

Routing
-------

The final global route has no overflow. Before the last full route, the incremental
route after repair left one M6 edge over its reduced capacity beside the reference stack.
The detailed route ended with 0 violations in 9 s, and sign-off's routing check found
none.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 52 unread inputs not listed under [[allow]]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9936 % (at most 3), 28 mV at u_src_store.u_src_mem1.u_macro
            fail drop/VSS: 3.3956 % (at most 3), 23.8 mV at u_src_store.u_src_mem1.u_macro
    ERROR record       runs/signoff.csv has no row
    SIGNOFF FAIL (not signed off): 25 passed; failed: structure, ir, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +28.5 ps
     - +233.5 ps
     - +22.6 ps
     - +11.8 ps
     - +4.9 ps
   * - ``shift``
     - +2768 ps
     - +3368 ps
     - +22.6 ps
     - +11.8 ps
     - +4.9 ps

The drop lies at the west end of the source macros' M4 supply stripes. Sign-off gives
each register file 6.2 mW from its Liberty and adds the 2 mW of the limits, so each
carries about 8.2 mW against the 2 mW that the requirement assumes (57.3 mW in all
seven). The small macro has eleven 5.9 um stripes crossed by the M5 macro grid at a
2.16 um pitch. The grid, not the routing, has to change there.

Die 13,669 um2, utilization 59.1% after repair, 37,282 cells (4,774 hold buffers,
470 port buffers), SLVT 8.5%. Power 72.4 mW. The run took 52 min (the rtl check
alone 52 min of it, on one core) and 9.5 GB. Not checked here: the project's own
scripts on the routed layout, and a second seed of the DRC windows.
