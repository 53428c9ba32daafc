Derivative at one column per pass
=================================

Release 1.3 runs the release 1.1 function at C = 1 and the clocks of release 1.0 in an
outline of its own (Cattail-IFD specification, section Release 1.3 derivative at one
column per pass). This record covers the runs of ``make GRADE=c1`` that took it from its
sources to a signed-off layout: the testbench at C = 1, the first synthesis, the outline,
two layouts and their sign-off. Flow figures are the flow's own reports in
``build/grade_c1``. Sign-off figures of the second layout come from
``make GRADE=c1 level-signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 7130efc (42 min,
exit 0), whose rows stand in ``runs/signoff.csv``.

Testbench at C = 1
------------------

C = 1 had not run in the project's testbench before. The locked testbench with the
release 1.1 patch ran on the derivative's RTL through
``signoff run signoff/cattail_ifd_c1.toml --only lock,design,bench`` and passed every
run (16 of 16 items, 3.7 s of simulation for the twelve runs, against a limit of 40 s a
run, so the derivative keeps the bench time of release 1.0). The testbench read C = 1
from ``CONFIG`` and applied its 360-cycle limit. No RTL defect showed at C = 1, so the
derivative's patch is the one line that sets the default.

::

    workload: 48 units from cycle 745 to 17665 at COLUMNS 1, decision digest ff7f059dd862203a
    FIGURE cycles_per_unit 360
    backpressure: 26881 cycles, stall register low in 9961 of them
    backpressure: 571.94 cycles per unit, 360.00 net of stalled cycles (16920 over 47)

The backpressure run gives the same decision digest as the workload run. Sign-off's
gate-level runs on the synthesized and the routed netlist of the second layout printed
the same lines, so the netlists read C = 1 in ``CONFIG`` and ran at 360 cycles a unit. At 889 ps,
360 cycles are 320.0 ns, so the derivative decides 3.125 million units a second. At
C = 2 the same workload's first decision leaves at cycle 395, so the first unit's latency
is 350 cycles longer at C = 1.

First synthesis
---------------

``make GRADE=c1 synth`` synthesized the derivative's sources with C = 1 under the
release 1.0 constraints. The same script on the release 1.1 sources (``make eco-synth``)
gives the comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 sources, C = 2
     - Derivative, C = 1
   * - cells
     - 30,188
     - 24,426
   * - registers
     - 7,968
     - 6,984
   * - area, Liberty, register files included
     - 6,394.6 um2
     - 5,531.1 um2
   * - worst slack, ideal clocks, wires by fan-out
     -
     - -207.6 ps

By register names, the vertical lanes' registers fell from 770 to 425 um2 and the
horizontal lanes' from 405 to 294 um2, while the residual stage's rose from 258 to
359 um2 and the Hadamard, rate and cost stages kept theirs. The derivative keeps 81% of
the cells, so the planned 50,000 cells scale to about 40,500, under the ceiling of
72,000. Sign-off counts 24,419 cells of the same netlist.

Synthesis was also given C = 2 on the derivative's sources, whose default is 1, and
stopped before elaborating, as the specification requires::

    synthesis: COLUMNS=2 differs from the RTL default COLUMNS=1

Outline and first layout
------------------------

The floorplan stage sized the core by the 1.0 rule: 4,499.5 um2 of cells at scan size,
1,608.8 um2 of register files and 78.6 um2 of taps, a 122.202 x 93.690 um core in a
124.362 x 95.850 um die, 54.04% at placement start. The reference macros stood in two
stacks, and with the 1.0 shares the lane array took 24.36 um and the tail east of the
source stack 22.38 um. Pins took the 1.1 order along each edge.

Placement with ideal clocks met at SS with +10.2 ps, the worst endpoint in the rate stage
(``u_rate.g_pair[0].rate_q[10]``). The flow then built the tree, routed with no
global-route overflow and 0 violations after detailed routing, and its repair after
detailed routing left +28.0 ps setup at SS and +4.5 ps hold at FF, 29,859 cells.

``signoff run signoff/cattail_ifd_c1.toml`` in full on that layout (37 min) ended::

    SIGNOFF FAIL cattail_ifd_c1 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

Both failures were of the record, not of the layout: ``rebuilt`` found no committed
abstract under ``views/c1/`` and ``record`` found no row of the derivative in
``runs/signoff.csv``. Every other check passed: setup +33.7 ps SS, +164.9 ps TT, +223.8
ps FF, hold +14.9, +8.4 and +4.1 ps in both modes, drop 1.72%, power 66.51 mW, coverage
100% of lines and 99.3% of branches, mutants 30 of 30 and 20 of 20, the eight faults
each caught.

Second layout
-------------

A review of the plan (D5 of the review table) found that the 1.0 shares had squeezed
the tail, whose logic C = 1 leaves whole, to four fifths of its 1.0 width while the
lane array, whose logic it halves, kept most of its own. The placed worst path had
indeed landed in the rate stage. The derivative's settings gave the lane array 0.31 of
the logic width, which moved the source stack 5.4 um west and left the tail 27.89 um
wide. Because the pin mapping had taken the old south split from the same column rule,
it now takes it from where the 1.1 abstract's AXI4-Lite pins begin (98.41 um). The tap
count changed with the macro positions, and the core came to 122.256 x 93.690 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - core, die area
     - 122.202 x 93.690 um, 11,920.1 um2
     - 122.256 x 93.690 um, 11,925.3 um2
   * - lane array, tail east of the source stack
     - 24.36 um, 22.38 um
     - 18.91 um, 27.89 um
   * - utilization at placement start
     - 54.04%
     - 54.03%
   * - placed worst setup at SS, ideal clocks
     - +10.2 ps (rate stage)
     - +10.9 ps (horizontal lane product)
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - flow after route repair: setup SS, hold FF
     - +28.0, +4.5 ps
     - +29.9, +5.2 ps
   * - routed cells
     - 29,859
     - 29,687
   * - sign-off setup SS, hold FF
     - +33.7, +4.1 ps
     - +33.8, +5.1 ps
   * - static drop, worst rail
     - 1.72%
     - 1.48%

The change did not move the worst setup at sign-off, which lies in the vertical lanes'
products in both layouts, but it moved the rate stage off the placed worst paths and
took 172 cells and a quarter of a point of drop off the layout.

What limits the clock at C = 1
------------------------------

The placed worst endpoints of the second layout are the horizontal and vertical lanes'
products and sum chains and the Hadamard stage's coefficient registers, all within 15 ps
of each other at +10.9 to +14.1 ps. After routing, sign-off's worst setup at SS is
``u_vpass.bcast_coef_vlane_q[34]`` to a vertical product register (+33.8 ps), the
coefficient broadcast into the lane multipliers, as in release 1.0. At TT and FF the
worst setup is ``dec_ready`` into the enable of the skid's spare clock gate (+160.1 and
+216.6 ps). No port and no stall path limits the clock.

Sign-off of the second layout
-----------------------------

::

    SIGNOFF PASS cattail_ifd_c1: 30 passed; not applicable: frozen, antenna, levels, record

``record`` is not applicable in a run that writes the record. The floorplan and scan
check, the own checks, the views check and the register-file reports of both modes all
passed in the same make.

.. list-table::
   :header-rows: 1

   * - Figure (ps unless named)
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +33.8
     - +160.1
     - +216.6
   * - hold, ``func`` and ``shift``
     - +16.4
     - +9.2
     - +5.1
   * - setup, ``shift``
     - +2,284.9
     - +2,348.9
     - +2,381.9
   * - ``clk`` mean arrival (sign-off)
     - 230.1
     - 165.4
     - 129.2
   * - ``axi_clk`` mean arrival (sign-off)
     - 233.4
     - 171.7
     - 137.0
   * - latest clock pin (own check)
     - 262.4
     -
     - 148.9
   * - skew, both clocks and register files (own check)
     - 33.5
     -
     - 22.2

Sign-off reads 29.4 ps as the largest skew of one clock and 12.5 ps of port skew. The
worst hold at FF is a scan link into the descriptor queue (+5.1 ps), at the flow's 5 ps
margin. Power on the workload at TT is 66.52 mW, of which 57.29 mW are the register
files (with the 2 mW each that the limits add) and 0.94 mW leakage. Static drop is 1.46%
on VDD and 1.48% on VSS, both at the source macros. Die 124.416 x 95.850 um
(11,925.3 um2), 29,687 cells routed, 58.4% utilization, 158,663 um of wire, 0 DRC
violations, LVS clean, 6.6% SLVT.

The own checks passed: the scan shift through all 16 chains (436 to 437 flip-flops,
6,984 in all), the four-state reset on the RTL, the synthesized and the routed netlist
(control outputs known in 46 cycles), insertion delay and skew,
the SLVT share, and the stall and broadcast slack at SS and FF with the ``dec_ready``
port check (the port drives one buffer, one hold buffer stands on a stall copy's branch
and none elsewhere).

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Endpoints
   * - ``stall``
     - +188.1
     - +100.3
     - +384.5
     - +20.8
     - 227
   * - ``bcast_coef``
     - +33.8
     - +31.6
     - +405.2
     - +8.1
     - 1,014
   * - ``bcast_lambda``
     - +63.2
     - +139.3
     - +433.9
     - +63.1
     - 44
   * - ``bcast_step``
     - +72.9
     - +65.1
     - +445.9
     - +25.9
     - 122
   * - ``bcast_plane``
     - +49.0
     - +52.3
     - +415.7
     - +17.8
     - 504

The register-file pins read at least +265.8 ps setup and +67.4 ps hold at SS and +5.1 ps
hold at FF (``u_ref_mem0`` and ``u_ref_mem1`` write data), estimates from typical views.
The views check found every hand-off view named ``cattail_ifd_c1`` and equal to the
signed-off layout apart from the name, and the committed abstract and models equal to
their rebuild.

Planted faults, coverage and mutants at C = 1
---------------------------------------------

Each of the eight planted faults of releases 1.0 and 1.1, applied to the derivative's
sources, failed the testbench on its own: ``stall_plane_read`` (backpressure, unit 0,
cycle 1,266), ``stall_src_read`` (backpressure, unit 5), ``stall_row_gate``
(backpressure, unit 17), ``bcast_coef_h_late`` (workload, unit 0, cycle 745),
``reset_desc_gate`` (``core_reset``, unit 66), ``same_filter_ignored`` and
``same_filter_late`` (workload, unit 4, cycle 2,185) and ``same_filter_tie``
(``extremes``, unit 312). Coverage is 100% of lines and 99.3% of branches (one branch of
``ifd_out_skid`` not taken), and the mutants 30 of 30 and 20 of 20 caught.
The plane handover assertions fired in no run.

Reset stepping at C = 1
-----------------------

The testbench's reset stepping (20 to 409 cycles after traffic starts) covers the
first half of a unit at C = 1 (D7 of the review table). ``make GRADE=c1 reset-step``
runs the derivative's own bench, ``scripts/reset_step_tb.sv``, which takes a one-cycle
core reset at every cycle from the first input transfer until six cycles after the first
decision has left, once with ``dec_ready`` high (positions 0 to 741) and once with it low
from three cycles before the reset (0 to 744, held low three cycles past the reset at odd
positions). It ran at commit 1910282 with 4 threads on the working build:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - RTL
     - 2.4 s
     - PASS, 1,487 positions, 16 decisions before and 2,974 after the resets checked
   * - synthesized netlist
     - 37.8 s
     - the same
   * - routed netlist (eda34480)
     - 34.4 s
     - the same

::

    PASS reset-step: RTL, C = 1, first decision 735 cycles after traffic start (735 to 735
    from idle, 735 to 735 after a reset), 1-cycle reset at 1487 positions (0 to 741 every
    cycle with dec_ready high, 0 to 744 every cycle with it low around the reset), 16
    decisions before and 2974 after the resets checked, 5669 units discarded, 4461 first
    transfers taken

No defect showed. CI runs the RTL and the synthesized netlist, and the derivative's
sign-off all three. The planted fault ``tests/cases/reset_step/cost_pending_reset.patch``
loads the cost stage's pending decision outside its reset branch. On a patched copy of
the derivative's RTL the run failed at the one position that reaches it::

    FAIL reset-step: RTL, dec_ready high, position 732, cycle 734 after traffic start:
    decision of a unit sent before the reset left 3 cycles after it: tag 113 pair 8 cost
    86189 satd 2026 rate 359

With the same fault every run of the testbench passed, ``core_reset``, ``reset_stall``
and ``buffering`` also with seeds 2 to 5, and so did the reset-stepping run with
two-cycle resets, which clear the flag again. The bench covers the core reset with the
streams at full rate from idle. It does not step an AXI reset, a table commit or a
reset in steady traffic past the first unit, and it runs without cell delays.

The ``dec_ready`` port
----------------------

The stall check (``make GRADE=c1 stall-slack`` on eda34480, with the views' parasitics)
reads the port's paths by endpoint kind. The port drives its buffer alone, one hold
buffer stands on a stall copy's branch and none elsewhere.

.. list-table::
   :header-rows: 1

   * - From ``dec_ready`` to
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - the skid's clock-gate enables
     - +59.7 (``u_spare_gate``)
     - +219.7
     - +88.4 (``u_valid_gate``)
     - +41.0
   * - the stall copies
     - +222.9
     - +313.7
     - +38.3
     - +9.9
   * - other skid registers
     - +210.6
     - +304.3
     - +51.1
     - +19.1

Sign-off reads +216.6 ps at FF on the path to ``u_spare_gate``, its worst at that
corner. The SS figure is the OpenROAD session's on the same parasitics. At SS the
port's paths are not the worst, which lie in the vertical lanes (+33.8 ps).

Hold buffers
------------

``scripts/hold_buffers.py`` on the routed netlist counts 2,993 hold buffers in 29,687
cells: 1,414 on scan links, 817 on data paths, 761 at ports and 1 other. Release 1.2
carries 3,967 (1,727, 1,639, 598 and 3). The scan links fall with the flip-flops
(6,984 against 7,968).

The port buffers were traced by input bus with the input hold report
(``make GRADE=c1 port-hold`` with the routed checks' inputs, on the layout eda34480 at
commit 2193cae, and the same on release 1.2's layout 167be779). Every input has a
minimum delay of 0 from the clock arrival at a reference register near the mean, and at
FF a port register then needs about 8 ps of delay beyond the port buffer (10 ps of hold
uncertainty, about 5 ps of library hold time and the flow's 5 ps margin, less the port
buffer's 11 ps) plus however late its own clock comes against that reference. The
report gives that lateness for each bus and the hold buffers on its paths:

.. list-table::
   :header-rows: 1

   * - Input bus at FF
     - Derivative: late, buffers a bit
     - Release 1.2: late, buffers a bit
   * - ``ref_data`` (150 bits with a path)
     - 30.1 ps, 3.05
     - 19.2 ps, 2.16
   * - ``src_data`` (80)
     - 26.8 ps, 2.20
     - 14.7 ps, 1.00
   * - ``desc_data`` (41)
     - 13.3 ps, 2.00
     - 22.6 ps, 3.95
   * - ``s_axi_wdata`` (24)
     - 20.9 ps, 1.04
     - 20.6 ps, 0.67

(Late is the median over the bus of the capture register's clock arrival less the
reference register's, and the buffers are those on each bit's worst hold path.) The
count follows the lateness. Each bank of port registers sits behind its own clock gate
(``u_gate_ref_port``, ``u_gate_src_port``, ``u_gate_desc_port``), and the tree builder
placed the reference and source banks about 11 and 12 ps later against the mean than in
release 1.2, within its 30 ps skew bound. The worst hold at these ports after routing is
+9.4 ps (``ref_data``) and +6.8 ps (``src_data``) at FF against the 5 ps margin, so the
repair stopped within one buffer of its margin and added nothing past it.

The same banks feed the register files' write pins, whose hold wants the bank late, so
the tree's choice moves hold delay from one side of a bank to the other. By the start of
each chain, the derivative carries 458 + 68 buffers around the reference bank (ports,
then bank to ``u_ref_mem*``) against 324 + 477 in release 1.2, and 176 + 63 around the
source bank against 80 + 240. The derivative's 163 more port buffers therefore come with
586 fewer buffers into the register files. The cause lies in the locked constraints
(zero minimum input delay) and in where the tree puts each bank, not in a repair that
goes past its margin, so the flow was not changed for it.

One change of the flow was tried on a copy of the build: the tree's skew bound at 20 ps
in place of 30 ps, to pull the late banks toward the mean. The mean insertion at SS rose
from 242 to 276 ps after the tree stage, the hold repair at the tree stage inserted
3,417 buffers against 2,572, and after the repair after routing the layout had 30,487
cells (3,722 hold buffers, 784 of them at ports) with +29.3 ps setup at SS and +4.7 ps
hold at FF in the flow's extraction, under its 5 ps margin. It was not adopted.

Clean checkout
--------------

``make GRADE=c1 THREADS=8 level-signoff`` on a clean clone of commit 2e31129 beside the
lock, with an empty build folder and home, built the derivative from its sources to its
views in 50 min 18 s and ended with exit 0. Its routed DEF has the same SHA-256
(eda34480) as the working build's, and its sign-off, which now found the recorded rows,
ended::

    SIGNOFF PASS cattail_ifd_c1: 31 passed; not applicable: frozen, antenna, levels

The floorplan and scan check, the own checks, the views check and the register-file
reports passed again.

Not run or open
---------------

``make signoff`` from a clean checkout with all four layouts was not run for this
record, and the clean checkout above covers the derivative alone. The derivative's
sign-off ran on the working build of commit 7130efc. In the same build
``make THREADS=4 released-layouts`` rebuilt releases 1.0 and 1.1 from synthesis to
routing with the changed floorplan and synthesis scripts, and reran the grade's
synthesis and floorplan, whose DEF came out unchanged, so its later stages stood. All
three routed DEFs equalled ``runs/released_layouts.sha256``. The views were not
simulated, and the register-file figures rest on typical-only models. The reset-stepping
run has no cell delays and does not step an AXI reset.
