Release 1.1 sign-off
====================

Release 1.1 is commit 793a613: the locked sources of release 1.0 with the ``same_filter``
patches in ``eco/``, the ECO stage, the ECO's sign-off configuration and the committed
1.1 views. The commit was cloned into a fresh folder beside the lock, with an empty
build folder, and two runs were made there with an empty home directory:

* ``make signoff THREADS=8`` built both layouts from synthesis to GDS and views, ran the
  whole sign-off of release 1.0 into ``build/signoff`` with its floorplan and scan check,
  own checks, views check and register-file pin reports, and then the same for the ECO
  layout (``eco-signoff``) into ``build/eco/signoff``. It started at 01:41 and exited
  0 at 03:11 (90 min 54 s).
* ``signoff run signoff/cattail_ifd_eco.toml --release --out build/signoff_release_eco
  -j 6`` judged the ECO layout of the same build against the release bars, started once
  the ECO views existed and run beside the first. It took 35 min 11 s and exited 0. Its
  ``report.json`` has ``release`` true and nothing left out.

The verdicts::

    SIGNOFF PASS cattail_ifd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cattail_ifd_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_eco: 32 passed; not applicable: antenna, levels

The first two lines come from ``make signoff``, the last from the release run. Both
routed DEFs have the same SHA-256 as the layouts in ``runs/eco_run.rst`` (f39eaefd for
1.0, dc4010f6 for 1.1), and the built 1.1 abstract and models equal the committed ones
byte for byte, so the flow and the ECO stage repeated exactly at eight threads. The
record check compares 15 figures of each configuration with ``runs/signoff.csv`` and
passed for both.

The release run's summary, in the order the checks ended::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  lock         1 of 1 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  frozen       6 of 6 items passed, 102 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  crossings    4 of 4 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 325 s
    PASS  electrical   13 of 13 items passed, 326 s
    PASS  corners      11 of 11 items passed, 326 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  routing      6 of 6 items passed, 375 s
    PASS  macros       11 of 11 items passed, 445 s
    PASS  bench        16 of 16 items passed, 471 s
    PASS  coverage     3 of 3 items passed, 506 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  ir           2 of 2 items passed, 610 s
    PASS  exceptions   3 of 3 items passed, 611 s
    PASS  clocks       16 of 16 items passed, 611 s
    PASS  constrained  19 of 19 items passed, 611 s
    PASS  sdc          21 of 21 items passed, 611 s
    PASS  drc          3 of 3 items passed, 622 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 2054 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 42 s
    PASS  record       15 of 15 items passed, 0 s

Frozen, goals and faults
------------------------

The frozen comparison with the routed 1.0 DEF kept pins, pin order, outline, placement
and clock tree, with the 19 removed gates and the 17 new flip-flops named as exceptions.

.. list-table::
   :header-rows: 1

   * - Goal
     - Figure
     - Bound
   * - ``bench_cycles_per_unit``
     - 180
     - at most 180
   * - ``die_area_um2``
     - 13,699 (13,698.6 um2)
     - at most 13,700
   * - ``cells_added``
     - 714
     - at most 775
   * - ``cells_removed``
     - 19
     - at most 123
   * - ``cells_moved``
     - 0
     - at most 0

Sign-off also counts 0 cells resized and 1,546 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Fault
     - What it breaks
     - First run that failed
   * - ``same_filter_ignored``
     - the cost stage ignores the bit
     - ``+test=workload``, unit 4 (bit set), cycle 1,115
   * - ``same_filter_late``
     - the unit field register takes the bit of the unit before
     - ``+test=workload``, unit 4, cycle 1,115
   * - ``same_filter_tie``
     - a tie takes a mixed pair while the bit is set
     - ``+test=extremes``, unit 312, cycle 56,555

The five faults of release 1.0 are caught again in its own sign-off of this run.

Results
-------

.. list-table:: Worst slack from sign-off (ps)
   :header-rows: 1

   * - Check
     - 1.0 SS
     - 1.1 SS
     - 1.0 TT
     - 1.1 TT
     - 1.0 FF
     - 1.1 FF
   * - setup ``func``
     - +37.0
     - +20.3
     - +181.7
     - +155.7
     - +237.0
     - +219.5
   * - hold ``func``
     - +20.9
     - +25.3
     - +11.3
     - +13.5
     - +5.9
     - +7.2
   * - setup ``shift``
     - +2,269.5
     - +2,269.8
     - +2,341.3
     - +2,341.5
     - +2,378.9
     - +2,379.0
   * - hold ``shift``
     - +20.9
     - +25.3
     - +11.3
     - +13.5
     - +5.9
     - +7.2

The hold at FF read by the flow and by sign-off, side by side: release 1.0 +4.3 ps in
the flow (after global-route repair only) against +5.9 ps in sign-off; release 1.1
+7.4 ps in the flow (after the ECO's repair following detailed routing) against +7.2 ps.

.. list-table:: Own checks of this run
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - scan shift
     - 16 chains, 7,951 flip-flops, 697 shifts, 3,201 bits
     - 16 chains, 7,968 flip-flops, 702 shifts, 3,264 bits
   * - latest clock pin at SS, skew SS / FF
     - 257.8 ps, 23.5 / 20.6 ps
     - 257.9 ps, 23.5 / 20.6 ps
   * - SLVT share
     - 9.3% of 38,233
     - 9.1% of 38,928
   * - stall and broadcast, worst setup SS / hold FF
     - +37.6 ps / +8.3 ps (``bcast_coef``)
     - +37.6 ps / +9.4 ps (``bcast_coef``)
   * - four-state reset
     - outputs known 46 cycles after reset, RTL and both netlists
     - outputs known 46 cycles after reset, patched RTL and both netlists
   * - views check, floorplan and scan check
     - passed
     - passed

The own checks of 1.0 in this run read the SPEF that OpenROAD now extracts for the views,
the same as sign-off's, so their clock and stall figures differ slightly from the 1.0
release record, which read the router's extraction.

Not run or not judged
---------------------

``antenna`` is not applicable, because the kit has no antenna rules, and ``levels``,
because the design is one level. The ``rtl`` check leaves some compare points to random
cycles in both configurations. The release bars of release 1.0 were not run again,
since its sources and layout are those of its release run at c5c183f.
