Power recovery of release 1.1
=============================

Release 1.4 is the release 1.1 function with each register-file clock pin behind a clock
gate of its own (Cattail-IFD specification, section Release 1.4 power recovery). This
record covers the measurement of release 1.1, the change, three layouts of
``make GRADE=lp`` and the sign-off of the third. Flow figures are the flow's own reports
in ``build/grade_lp`` (the second layout in a copy of that folder). Sign-off figures of the
third layout come from ``make GRADE=lp level-signoff THREADS=8 SIGNOFF_ARGS=--record`` at
commit 6589467, whose rows stand in ``runs/signoff.csv``. Power is sign-off's, on the
workload at TT with 2 mW added to each register file.

Release 1.1 measured
--------------------

``signoff run signoff/cattail_ifd_eco.toml --only power`` on the routed 1.1 layout
(DEF dc4010f6, rebuilt in this build folder and equal to the released one)::

    PASS  power        4 of 4 items passed, 211 s
    figures: power_mw=72.82

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1
   * - clock (tree and clock gates)
     - 3.545
   * - sequential
     - 6.825
   * - combinational
     - 5.160
   * - register files, with 2 mW each
     - 57.291
   * - total
     - 72.820

Each register file drew 6.18 mW of Liberty power (6.05 mW internal, 0.13 mW leakage), so
the seven drew 43.3 mW besides the 14.0 mW added. ``make GRADE=lp access-counts`` ran the
workload on the 1.1 RTL and counted, at each clock pin, the cycles with its enable high.
Every pin saw 9,453 rising edges in the run's 9,454 cycles (48 units).

.. list-table::
   :header-rows: 1

   * - Pins
     - Enabled cycles
     - Per unit
     - Plan, per unit
   * - ``u_ref_mem0..2``, ``rclk`` and ``wclk``, each
     - 720
     - 15
     - 15
   * - ``u_plane_mem0..1``, ``rclk`` and ``wclk``, each
     - 4,320
     - 90
     - 180 over the pair
   * - ``u_src_mem0..1``, ``rclk``, each
     - 4,608
     - 96
     - about 96
   * - ``u_src_mem0..1``, ``wclk``, each
     - 384
     - 8
     - 8

The fourteen pins are enabled in 31,584 of 132,342 pin cycles (23.9%), so gating them
should leave about 11 mW of the 43.3 mW and about 40.5 mW for the block.

The change
----------

``grade/lp/rtl.patch`` adds two ``ifd_clock_gate`` instances to each SRAM wrapper, enabled
by the wrapper's ``read_active`` and ``write_active`` (the enables that reach ``ren_in`` and
``wen_in``), with the test enable tied low. The first synthesis gave 30,461 cells
(sign-off's count 30,454), against 30,181 for release 1.1 under the same script.
Global placement put every gate 2.5 to 4.4 um from its macro's clock pins.

The locked testbench passed every run on the patched RTL
(``signoff run signoff/cattail_ifd_lp.toml --only lock,design,bench``, 16 of 16 items,
``bench_cycles_per_unit`` 180). ``access-compare`` and ``gated-edges`` passed on the RTL,
and each failed on its planted faults (``tests/cases/lp/README.rst``).

Clock pins of the register files (P1)
-------------------------------------

The review expected the tree builder to leave each one-sink gated net unbuffered. It did
not: the clock-tree stage of the first layout drove each of the fourteen gated nets
through its root buffer (``BUFx16f_ASAP7_75t_L``), placed 3.6 to 11.2 um from the macro
pin. The buffer insertion that the flow was given for that case found nothing to do and
was taken out again. At the sign-off of the third layout, on the views' extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Macro pin arrival
     - Macro pin slew
     - Flip-flops' insertion
     - Skew, both clocks and macro pins
   * - SS
     - 213.1 to 229.4 ps
     - 22.9 to 26.1 ps
     - 213.1 to 264.9 ps
     - 51.8 ps (at most 80)
   * - FF
     - 118.9 to 135.8 ps
     - 13.9 to 17.3 ps
     - 117.5 to 157.7 ps
     - 40.2 ps

Sign-off's worst clock-pin slew at TT was 28.24 ps against 60 ps, and its ``clocks`` and
``electrical`` checks passed.

Three layouts
-------------

The first layout took the flow of release 1.2 unchanged. It met timing and the power
goal (40.105 mW at its own sign-off, which passed every check but ``record``, then
without a row for the level), and its hold buffers were counted by class
(``scripts/hold_buffers.py``): 4,960, of which 2,422 stood on scan links.

Cause of the scan links. The chains are stitched after global placement by position,
before the tree exists, so consecutive flip-flops of a chain hang on different leaves of
the tree. 4,490 scan links joined two leaves. With the tree's skew of about
35 ps at SS those links need hold delay at FF, and in ``func`` that delay switches with
the data, because a scan input follows the previous flip-flop's output. Fix, in the
flow where the cause lies: after the tree is built, each chain is ordered again by leaf
(``flow/scan_leaf_order.tcl``, ``scan_order_by_leaf``). Chains keep their flip-flops, so
lengths and strips stay. The second layout had 882 links between leaves, 19 scan buffers
fewer, and 458 hold buffers on scan links.

Cause of the data paths. In the second layout the largest class was data paths (1,923).
Followed to their ends, most stand before the register files' write data and masks
(about 300 each at ``wdata_in`` and ``wmask_in`` of each plane macro, 277, 191 and 106 at
the three reference macros' ``wdata_in``, 112 and 68 at the source macros). A register
file needs about 50 ps of hold at its inputs, and its gated clock came through the gate
and the root buffer at or after the flip-flops' mean arrival (226.6 to 249.4 ps against a
mean of 229.3 ps at SS at the tree stage), while setup into the register files had 263 to
418 ps to spare. Fix: each register-file gate is moved up the tree one buffer at a time
until its macro pins lead the flip-flops' mean arrival at SS by 20 ps, but never by 40 ps
or more (``flow/macro_clock_lead.tcl``, ``macro_clock_lead``). The first try had no lower
bound and took six gates two levels up, to 149.6 to 161.6 ps, which would have widened
the skew past 90 ps. That run was stopped at global routing and the bound added. In the
third layout every gate moved one level, to 198.7 to 217.5 ps at the tree stage. On the
sign-off extraction the macro pins arrive at 213.1 to 229.4 ps at SS against the
flip-flops' mean of 218.7 ps, so the lead that the tree stage's estimate gave is mostly
gone at sign-off, while the hold buffers stay saved.

.. list-table::
   :header-rows: 1

   * - Figure (flow report after the repair on the extraction)
     - First
     - Second, chains by leaf
     - Third, and gates ahead
   * - worst setup, ``func``, SS
     - +27.6 ps
     - +30.6 ps
     - +22.0 ps
   * - worst hold, FF
     - +4.6 ps
     - +5.3 ps
     - +5.2 ps
   * - skew, both clocks, SS / FF
     - 38.5 / 32.1 ps
     - 38.2 / 32.2 ps
     - 48.0 / 36.0 ps
   * - hold buffers: scan links
     - 2,422
     - 458
     - 485
   * - data paths
     - 1,916
     - 1,923
     - 1,226
   * - ports
     - 619
     - 622
     - 615
   * - other
     - 3
     - 3
     - 2
   * - total
     - 4,960
     - 3,006
     - 2,328
   * - standard cells, routed
     - 37,988
     - 35,939
     - 35,286

Release 1.1 had 6,232 hold buffers and release 1.2 had 3,967 (scan links 1,727, data
paths 1,639, ports 598). The ports class (615) is about that of release 1.2 and was not
traced further. Data paths remain the largest class of the third layout, 985 of them
before flip-flop data inputs.

Sign-off of the third layout
----------------------------

::

    SIGNOFF PASS cattail_ifd_lp: 31 passed; not applicable: antenna, levels, record
    figures: ... power_mw=39.801 period_ns=0.889 setup_slack_ns=0.026099 hold_slack_ns=0.005107 ...

(``record`` is not applicable in a run that writes the record.) ``goals`` read
``power_mw`` 39.801 (at most 45), the die 133.16 x 102.87 um and 180 cycles per unit, and
``frozen`` found ports, pins, pin order and outline unchanged against the routed 1.1
layout. The eight planted faults of releases 1.0 and 1.1 each failed the testbench.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1
     - First layout
     - Third layout
   * - clock (tree and clock gates)
     - 3.545
     - 3.281
     - 3.277
   * - sequential
     - 6.825
     - 6.769
     - 6.779
   * - combinational
     - 5.160
     - 5.018
     - 4.708
   * - register files, with 2 mW each
     - 57.291
     - 25.036
     - 25.036
   * - total
     - 72.820
     - 40.105
     - 39.801

The register files now draw 11.04 mW of Liberty power besides the 14 mW added, as the
access counts predicted. Static drop is 0.965% on the worst rail.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +26.1
     - +166.4
     - +222.9
   * - hold, ``func`` and ``shift``
     - +13.8
     - +10.8
     - +5.1
   * - setup, ``shift``
     - +2,300.0
     - +2,357.7
     - +2,388.3

The own checks on the routed layout passed: scan shift through 16 chains, the four-state
reset on the RTL and both netlists, clock targets, SLVT share (10.0% of 35,286 cells),
``access-compare`` (five runs) and ``gated-edges`` (RTL, synthesized and routed netlists,
each pin's edges equal to its enabled cycles, cycle by cycle). ``stall-slack`` first
stopped in its timing session on an unconnected half-adder output, which its fan-out
walk did not expect. After that fix (commit 124d73a) it passed on the same layout. The
fourteen gate enables, all reached from the stall copies, had setup slack of 333.5 to
429.5 ps at SS and 599.9 to 644.1 ps at FF, and hold slack of 270.1 to 388.5 ps at SS and
126.5 to 197.4 ps at FF. The register-file pin report gave hold at the macro inputs of
5.2 to 13.3 ps at FF and setup of 297.7 to 406.2 ps at SS.

Open
----

- Hold at FF is +5.1 ps, at the flow's margin.
- The register files have typical views only, so every figure through a macro pin,
  their power included, is an estimate.
- The views were not simulated.
- The access comparison runs on the RTL alone, and the gated-edge count on the workload
  alone, both without cell delays.
