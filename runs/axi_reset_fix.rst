AXI reset fix
=============

An AXI reset held for longer than a few cycles left the core rating units with the table
committed before it, and a core released from its reset before the first AXI reset rated
units with the registers' power-up contents. This record covers the cause, the two bench
cases that show it, the fix, and the new layouts and sign-off of the three levels that
carry it (Cattail-IFD specification, section AXI reset fix).

Cause
-----

The AXI register block drove the table request as ``commit_q & ~axi_reset``, so the
request was low for the whole registered AXI reset, and the rate stage's shadow load
needs the request. The reset table could not reach the shadow until ``axi_rst_n`` rose.
The request had been held low so that the core's done flag, which stays set while the
request is high, would clear and not be taken for the acknowledgment of the reset table.
That takes one cycle of the core clock, not the whole reset.

Bench cases
-----------

``grade/axi_reset/tb.patch`` folds two cases into the testbench's ``axi_reset`` run,
so the bench keeps its twelve runs:

* After a core reset from power-up (registered reset low at cycle 9) the AXI reset is
  registered high at cycle 13 and held while six units pass at full rate. Every decision
  must carry the reset table.
* Both resets, then a committed table with every entry 63, two units, and an AXI reset
  registered high at cycle 2041 (C = 2) or 3821 (C = 1), about 60 cycles into the third
  unit's lookups. It is held for 1,202 or 1,740 cycles while units keep coming. Of the
  decisions after the registered reset only the first may carry the 63s, and every later
  one must carry the reset table.

With ``dec_ready`` high a unit is decided 9 cycles after its last lookup and the next
unit's first lookup follows 24 cycles (C = 2) or 54 cycles (C = 1) after that last lookup,
so a unit that has finished its lookups but is not yet decided and a unit in its lookups
never exist together. One old-table decision is therefore the most that the rule allows.

``signoff run --only design,bench -j 4`` on scratch copies of the sources, with the bench
patch applied and the fix left out or applied:

.. list-table::
   :header-rows: 1

   * - Sources
     - Without the fix
     - With the fix
   * - release 1.1, C = 2
     - ``axi_reset`` fails, 11 other runs pass
     - 12 runs pass, ``axi_reset`` 24,638 cycles
   * - release 1.1 at C = 1
     - ``axi_reset`` fails, 11 other runs pass
     - 12 runs pass, ``axi_reset`` 49,868 cycles
   * - release 1.5 (release 1.4 with the spare patch)
     - ``axi_reset`` fails, 11 other runs pass
     - 12 runs pass

Without the fix the first case fails first::

    BENCH FAIL at cycle 395 (axi_reset seed 1): unit 0 rated with no table that the bench
    wrote, not the reset table (table 0), in decision 1 after cycle 0, where none may keep
    an older table

At C = 1 the same line reads cycle 745. With the first case skipped in a scratch copy,
the second fails alone at cycle 1042 (C = 2) and 1932 (C = 1), on a unit priced with the
63s (rate 4032 against 713 with the reset table). The RTL bench starts from zeros, so the
shadow's power-up table in the first case is all zeros. Runs of the RTL from all ones and
from random starts (``+verilator+rand+reset``, several seeds) failed the second case
without the fix every time and passed with it. From all ones, and from some random
starts, the first case passes without the fix, because the registered AXI reset powers up
high and resets the registers at the first edge.

Fix
---

``grade/axi_reset/rtl.patch`` adds a flip-flop that follows the registered AXI reset one
cycle later and drives the request as ``commit_q & ~(axi_reset & ~axi_reset_seen_q)``.
The request is low in the first ``axi_clk`` cycle of the reset, which clears a done flag
from an earlier load, and high for the rest of it. From the second cycle COMMIT is set
and the registers hold the reset table, so the core loads it while the reset lasts. A
done flag set during the reset can only come from a load of the reset table.

A probe of the fixed RTL (a wrapper around the bench that prints the registered reset
and the shadow's load enable, not part of the project) ran the ``axi_reset`` run at
C = 2 and C = 1. With the core idle the shadow loaded at the third rising edge of ``clk``
after the registered reset rose, in all four such resets. With a unit in its lookups it
loaded at that unit's last lookup, 108 edges after the registered reset at C = 2 and 288
at C = 1. The interface gives the bound as 3 cycles or the last lookup of the unit under
way. No check of the project measures the 3 cycles; the bench sees only decisions.

Layouts
-------

``make GRADE=1250|c1|spare route THREADS=8`` laid each level out anew from its sources
with both patches. The speed grade and the base for metal changes take die, rows, tracks
and pins from the routed 1.1 layout as before. The derivative's outline is sized from its
own netlist, and its first run with the fix gave a core of 122.310 x 93.690 um, one site
step wider than release 1.3's, because the netlist had grown. A die of 124.470 x 95.850 um
(11,930.4 um2) would have broken the derivative's die-area goal of at most 11,930 um2 and
moved its pins. That run was stopped after the floorplan. The floorplan stage now takes
a core size from a level's settings, and the derivative keeps the 122.256 x 93.690 um
core of its first netlist, which starts placement at 54.06% (54.03% in release 1.3). Each level's
rebuilt abstract equals the committed one, so die, pins and pin order are the released
ones.

The flow's own figures after the repair that follows detailed routing:

.. list-table::
   :header-rows: 1

   * - Level
     - setup SS, hold FF (ps)
     - hold buffers added after routing
     - last global route overflow
     - router violations
   * - speed grade
     - +21.0, +4.7
     - 69
     - 2 tracks on 2 gcell edges
     - 0
   * - derivative
     - +30.2, +4.7
     - 83
     - 2 tracks on 2 gcell edges
     - 0
   * - base for metal changes
     - +21.6, +5.1
     - 23
     - 23 tracks on 23 gcell edges
     - 0

Sign-off on the working build
-----------------------------

``make GRADE=... level-signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`` ran the
three levels side by side at commit 0fe1f17. Each passed every check but ``rebuilt``,
whose four timing models differed from the committed ones of the first layouts::

    SIGNOFF FAIL cattail_ifd_1250 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record
    SIGNOFF FAIL cattail_ifd_c1 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
    SIGNOFF FAIL cattail_ifd_spare (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

The new models were committed with ``make GRADE=... views-commit`` (the abstracts did
not change), and ``signoff run ... --only rebuilt`` then passed on each. The figures went
into ``runs/signoff.csv``. Every own check passed, among them the scan shift through 16
chains (498 or 499, 436 or 437, 505 or 506 flip-flops), the four-state reset on the RTL
and both netlists, the stall and broadcast slack, the clock targets, the derivative's
reset stepping on the RTL and both netlists, and the base's access comparison, gated-edge
count and spare check.

.. list-table::
   :header-rows: 1

   * - Figure (ps unless named)
     - 1.2 with the fix (released)
     - 1.3 with the fix (released)
     - 1.5 with the fix (released)
   * - setup, ``func``, SS / TT / FF
     - +24.4 / +112.1 / +160.0 (+32.2 / +115.6 / +161.4)
     - +34.8 / +182.4 / +239.9 (+33.8 / +160.1 / +216.6)
     - +27.3 / +182.3 / +240.4 (+37.1 / +176.8 / +235.6)
   * - hold, both modes, SS / TT / FF
     - +17.8 / +9.7 / +5.0 (+16.1 / +9.4 / +5.0)
     - +16.7 / +9.5 / +4.8 (+16.4 / +9.2 / +5.1)
     - +13.4 / +9.4 / +5.1 (+19.6 / +10.3 / +4.7)
   * - ``clk`` mean arrival at SS
     - 220.1 (225.2)
     - 226.5 (230.1)
     - 251.8 (223.1)
   * - latest clock pin SS / FF, skew SS / FF
     - 258.1 / 148.6, 38.1 / 26.6 (257.7 / 149.7, 24.6 / 20.5)
     - 257.7 / 148.6, 32.8 / 25.3 (262.4 / 148.9, 33.5 / 22.2)
     - 285.0 / 168.4, 39.6 / 30.8 (263.6 / 153.5, 51.7 / 34.8)
   * - cells at synthesis (sign-off's count)
     - 32,448 (32,275)
     - 24,433 (24,419)
     - 30,291 (30,476)
   * - standard cells routed
     - 39,034 (38,692)
     - 30,215 (29,687)
     - 36,177 (35,552)
   * - hold buffers: scan links, data paths, ports, other
     - 2,073, 1,446, 620, 5 (3,967 in all)
     - 1,722, 1,092, 791, 2 (2,993 in all)
     - 455, 1,378, 700, 0 (412, 659, 658, 0)
   * - power on the workload at TT
     - 80.80 mW (80.74)
     - 66.48 mW (66.52)
     - 40.37 mW (40.19)
   * - static drop, worst rail
     - 1.94% (1.94%)
     - 1.48% (1.48%)
     - 1.03% (0.99%)

Hold buffers are counted by ``scripts/hold_buffers.py`` on the routed netlists. The fix
adds one flip-flop, and the three layouts still moved: the 1.5 layout clocks its
flip-flops about 29 ps later at SS and drew 719 more data-path hold buffers than its first
layout. The later clock comes from the tree stage, whose ``clk`` tree came out with a mean
insertion of 268.8 ps at SS in the flow's estimate (232.2 ps in the release 1.4 layout
rebuilt on this machine), after which ``axi_clk`` was delayed by 7 buffers to match it.
Why the tree came out later, and where the extra hold buffers come from, was not traced.
Every figure stays inside its limit.

The spare check on the new 1.5 layout::

    standard cells 36177 (tap and filler cells left out), spares 767 (2.12 %)
    farthest site from a group centre: 13.36 um at (59.91, 84.65), nearest group spare_g34
    farthest site from a spare flip-flop on clk: 19.90 um at (105.11, 1.22), nearest spare_g12_sdff_0
    farthest site from a spare flip-flop on axi_clk: 138.49 um at (1.11, 101.66), nearest spare_g45_sdff_0
    PASS spare-check: 59 groups of 13 cells tied and stitched, farthest site 13.36 um from a group,
        every unit holds a group, revision 0x01

The groups stand where they stood in the first layout, apart from ``spare_g45``, the AXI
register block's own group, which moved west with the block's median cell
(``doc/spare_groups.svg`` against its earlier version). The units' regions moved: the
cost stage now holds 6 groups (3 before), the skid and stall copies 6 (10), the scheduler
4 (6) and the AXI register block 2 (2). The revision pairs stand in two rows of four at
(100.0, 7.2) um, against (110.3, 5.1) um before.

Metal-only trial on the new 1.5 layout
--------------------------------------

``make GRADE=spare metal-change-signoff THREADS=4 SIGNOFF_JOBS=2`` and
``make GRADE=spare revision-read`` repeated the trial of the metal-only change stage
(revision 0x02) on the new layout (DEF 68e2b98d)::

    metal change: 40060 nets held, 2 routed
    metal change: 4 of 40064 net entries differ, routed _09445_ _09466_, parked _33880_ _33887_; all else is byte for byte the start's
    metal change: 9 s
    PASS  frozen       5 of 5 items passed, 102 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  routing      6 of 6 items passed, 334 s
    PASS  drc          3 of 3 items passed, 1091 s
    PASS metal change: the frozen check counts 2 nets rerouted, the nets moved (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2)
    PASS revision-read: build/grade_spare/metal_change/final.v, word 0 reads 0xca710002 after reset

The DRC ran on 36 of the die's 154 windows, and whether one of them held the changed
wires was not checked. The trial is not released.

Clean-checkout sign-off
-----------------------

Commit 0156874 (code, views and records of the fix; later commits change documents and
records only) was cloned into a fresh folder with an empty build folder and home, and
``make signoff THREADS=8`` was run there. It built all six layouts and found every routed
DEF equal to ``runs/released_layouts.sha256``, the three new ones included, so the
layouts of the working build came back byte for byte::

    final/final.def: OK
    eco/final/final.def: OK
    grade_1250/final/final.def: OK
    grade_c1/final/final.def: OK
    grade_lp/final/final.def: OK
    grade_spare/final/final.def: OK

Five of its six sign-offs passed with every own check, views check, pin report and hold
report::

    SIGNOFF PASS cattail_ifd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cattail_ifd_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_c1: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS cattail_ifd_lp: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_spare: 32 passed; not applicable: antenna, levels

The speed grade's sign-off was killed by the kernel's out-of-memory handler after its
LVS check::

    Out of memory: Killed process 13907 (python3) total-vm:11818788kB, anon-rss:7717580kB
    /bin/bash: line 14: 13907 Killed    signoff run signoff/cattail_ifd_1250.toml --out build/grade_1250/signoff -j 4

Four sign-offs of about 7.5 GB each ran then beside the metal-only trial's sign-off in
the working build, which took the 47 GB machine past its memory. The grade's views check
then failed for want of the killed run's report, and ``make signoff`` exited 2 after
9,163 s (2 h 33 min). ``make GRADE=1250 level-signoff THREADS=8 SIGNOFF_JOBS=4`` was
run again in the same checkout once two streams had ended, on the same DEF, and passed
in 3,963 s with every own check, the views check and the reports::

    SIGNOFF PASS cattail_ifd_1250: 32 passed; not applicable: antenna, levels

Each level had then passed from a clean checkout, but no single ``make signoff`` run had
given all six passes, so the design was not yet signed off.

One run with six passes
-----------------------

Commit 48f3b66 (the code, views and ``runs/signoff.csv`` of 0156874, with later documents
and run records) was cloned into a fresh folder with an empty build folder and home, and
``make signoff THREADS=8`` was run there with nothing else running on the machine. It
exited 0 after 7,996 s (2 h 13 min). It found every routed DEF equal to
``runs/released_layouts.sha256``, and each of the six sign-offs passed with every own
check, views check, pin report and hold report::

    final/final.def: OK
    eco/final/final.def: OK
    grade_1250/final/final.def: OK
    grade_c1/final/final.def: OK
    grade_lp/final/final.def: OK
    grade_spare/final/final.def: OK
    SIGNOFF PASS cattail_ifd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cattail_ifd_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_1250: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_c1: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS cattail_ifd_lp: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_spare: 32 passed; not applicable: antenna, levels

The four streams' sign-off commands each held about 7.5 GB at their peak, and the
machine's available memory fell to 5.1 GB at its lowest (sampled every 10 s), so four
streams fit on the 47 GB machine only with nothing else beside them. The routed netlists
of the three new layouts equal those of the working build byte for byte, and the
sign-off figures of the three levels equal those of the table above: setup at SS +24.4,
+34.8 and +27.3 ps, hold at FF +5.0, +4.8 and +5.1 ps, power 80.80, 66.48 and 40.37 mW.
The own checks' summary lines of the speed grade, the derivative and the base for metal
changes, in that order::

    PASS clock-targets SS: insertion at most 258.1 ps, skew 38.1 ps
    PASS clock-targets FF: insertion at most 148.6 ps, skew 26.6 ps
    PASS own-checks: scan-shift reset-x stall-slack clock-targets slvt-share
    PASS check-views

    PASS clock-targets SS: insertion at most 257.7 ps, skew 32.8 ps
    PASS clock-targets FF: insertion at most 148.6 ps, skew 25.3 ps
    PASS own-checks: scan-shift reset-x stall-slack clock-targets slvt-share reset-step
    PASS check-views

    PASS clock-targets SS: insertion at most 285.0 ps, skew 39.6 ps
    PASS clock-targets FF: insertion at most 168.4 ps, skew 30.8 ps
    PASS own-checks: scan-shift reset-x stall-slack clock-targets slvt-share access-compare gated-edges
    PASS check-views
    PASS spare-check: 59 groups of 13 cells tied and stitched, farthest site 13.36 um from a group, every unit holds a group, revision 0x01

This run signs off the design with the AXI reset fix at all six levels.
