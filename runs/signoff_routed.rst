Routed layout and whole sign-off on the committed outline
=========================================================

The committed flow took the RTL of commit 03cdd40 from synthesis to GDS and views on
the 1.3:1 outline (131.00 x 100.71 um core, 133.16 x 102.87 um die), with the power grid
of commit 334a0c8. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran the whole
sign-off command into ``build/signoff`` and the own checks on the routed layout. The
flow from a clean build folder took under four minutes, the sign-off run 34 minutes (its
``rtl`` check alone 33), the own checks about three.

Static drop
-----------

The first run on this outline, with the grid of commit 357f493, passed every check but
``ir`` and ``record``. Both rails dropped most at the two source register files, which
draw as much as the large macros (6.19 mW from Liberty and the 2 mW that the limits add)
from under half the area. The current trace of the ``ir`` check showed nine M5 to M6
crossings on VDD at the first source macro, each a via of two V5 cuts, and the M7
straps stood 10.8 um apart. Four variants were taken through the flow and the ``ir``
check alone.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - commit 357f493 (M5 0.12 um at 2.16 um over every macro; M7 10.8 um, M8 21.6 um)
     - 3.73%
     - 3.92%
   * - M5 0.312 um at 1.08 um over the source macros
     - 3.05%
     - 2.87%
   * - as above, with M6 straps in the source macro grid
     - 4.76%
     - 5.00%
   * - as above, without those M6 straps, M7 at 5.4 um
     - 2.45%
     - 2.36%
   * - as above, M8 at 10.8 um (committed, 334a0c8)
     - 1.65%
     - 1.75%

M6 straps in the macro grid made it worse. In that run the trace showed the source
macros meeting M7 at one strap position only. M8 and M9 carry no signals, so the denser
M8 costs no routing. The denser M7 straps took 16% of the M7 capacity of global
routing, and M7 signal demand stayed at 10% of what is left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - SS
     - TT
     - FF
   * - worst setup slack, ``func``
     - +37.0 ps
     - +181.7 ps
     - +237.0 ps
   * - worst hold slack, ``func``
     - +20.9 ps
     - +11.3 ps
     - +5.9 ps
   * - worst setup slack, ``shift``
     - +2,269.5 ps
     - +2,341.3 ps
     - +2,378.9 ps
   * - worst hold slack, ``shift``
     - +20.9 ps
     - +11.3 ps
     - +5.9 ps
   * - ``clk`` mean insertion
     - 227.7 ps
     - 166.8 ps
     - 133.0 ps
   * - ``axi_clk`` mean insertion
     - 234.9 ps
     - 172.9 ps
     - 137.9 ps
   * - latest clock pin (own check ``clock-targets``)
     - 258.1 ps
     -
     - 152.1 ps
   * - skew over both clocks and the macros (own check)
     - 24.6 ps
     -
     - 19.5 ps

Sign-off's largest skew of one clock is 30.2 ps, its port skew 12.0 ps and its clock
slew 30.6 ps. The worst hold paths end on scan inputs (``SI``) in both modes, where the
flow repairs hold with a margin of 5 ps. The global route ended with no overflow
(19.2% of the capacity used, M4 the fullest at 27.9%), the detailed route with 0
violations, and the ``routing``, ``drc`` and ``lvs`` checks found none. The design has
38,233 standard cells after routing (SLVT 9.3%), 59.7% of the core area with the
macros, against 54.02% at the start of placement. Power on the workload at TT is
72.76 mW, 57.29 mW of it the seven register files.

The run's summary, in the order the checks ended::

    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD pass 1.6451 % (at most 3), 11.5 mV at u_src_store.u_src_mem0.u_macro
            drop/VSS pass 1.7533 % (at most 3), 12.3 mV at u_src_store.u_src_mem1.u_macro
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row cattail_ifd:record: remove the row
    SIGNOFF FAIL cattail_ifd (not signed off): 28 passed; failed: record; not applicable:
    frozen, antenna, rebuilt, levels, faults

The run wrote ``runs/signoff.csv`` as asked, and the ``record`` row of ``signoff/pending``
was then removed (commit 3ba3109). ``make signoff THREADS=8`` at that commit, on the same
layout, then passed::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS cattail_ifd: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

Its figures equal those above, and its own checks passed again. The floorplan and scan
check on the placed layout, run alone at commit 3b022cf, passed (54.02% at placement
start, aspect 1.301, chains of 496 to 497). The ``rtl`` check proved 7,304 of 8,033 register next
states and left 729 of them to 64 random runs of 20,000 cycles, which found no
difference. ``antenna`` has nothing to judge on this kit, and ``levels`` nothing in a
flat design.

Own checks on the routed layout
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - pass: 16 chains, 7,951 flip-flops, one lockup latch, 697 shifts at 5 ns, 3,201 bits
       compared
   * - ``reset-x``
     - pass on the RTL, the synthesized and the routed netlist: control outputs known
       46 cycles after reset with ``dec_ready`` low
   * - ``stall-slack``
     - pass: worst setup +30.1 ps (``bcast_coef``, SS), worst hold +8.4 ps
       (``bcast_coef``, FF), propagated clocks and the flow's extracted parasitics
   * - ``clock-targets``
     - pass: latest pin 258.1 ps SS, skew 24.6 ps SS and 19.5 ps FF
   * - ``slvt-share``
     - pass: SLVT 3,547 of 38,233 cells (9.3%), every flip-flop and clock buffer LVT

.. list-table:: Stall and broadcast slack, routed layout (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``stall``
     - 11
     - 201.1
     - 101.3
     - 381.8
     - 27.2
   * - ``bcast_coef``
     - 390
     - 30.1
     - 30.9
     - 397.4
     - 8.4
   * - ``bcast_lambda``
     - 12
     - 86.5
     - 122.3
     - 447.8
     - 53.3
   * - ``bcast_step``
     - 51
     - 88.2
     - 47.8
     - 448.5
     - 21.0
   * - ``bcast_plane``
     - 128
     - 42.7
     - 48.7
     - 412.3
     - 17.6

Not checked
-----------

The register files have typical timing only and a model of their own, so every figure
through a macro pin, their power and their share of the drop are estimates. Activity
comes from a simulation without cell delays, so glitch power is left out. Hold at FF
is positive by 5.9 ps, with no further margin.
