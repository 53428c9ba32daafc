Layout of the base for metal-only changes
=========================================

Release 1.5 is release 1.4 with spare groups over the standard-cell area and a revision
field in tie cells (Cattail-IFD specification, section Release 1.5 base for metal-only
changes). This record covers two layouts of ``make GRADE=spare route THREADS=8`` and the
sign-off of the second. Flow figures are the flow's own reports in
``build/grade_spare``. Sign-off figures come from
``make GRADE=spare level-signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at
commit 3070c50 with the views and record row of 226b9b3 (DEF SHA-256 d1aa5a7f), whose
rows stand in ``runs/signoff.csv``. Release 1.4's figures come from its own record
(``runs/power_lp.rst``) and its release run.

First layout: a grid alone
--------------------------

The first spare stage put a group at each point of a 10.8 um grid whose surroundings
(a quarter pitch each way) were clear of the macros and their keep-out. That gave 56
groups (728 cells), and the layout routed with the flow's setup at +28.2 ps (SS) and hold
at +4.6 ps (FF). The spare check then failed it on reach::

    farthest site from a group centre: 27.40 um at (55.11, 54.95), nearest group spare_g17

The channels between the macro stacks are 14 to 28 um wide, and a grid point in such a
channel sat within a quarter pitch of a keep-out, so it was dropped. The channel between
``u_ref_mem2`` and ``u_plane_mem1`` had no group between y = 28 and y = 82 um, and the
channel between ``u_ref_mem0`` and ``u_ref_mem1`` none at all. Only one group fell inside
the AXI register block's region, which leaves two ``axi_clk`` spare flip-flops.

Fix
~~~

The stage now places the grid groups first and then measures every row, sampled about
every micron, from the nearest group. A group is added at the farthest sample until
every sample lies within 13 um (``spare_reach``), at most 20 groups in all. A unit whose
region holds fewer than two grid points gets one more group at its median cell
(``spare_unit_groups``). The pitch went to 13 um, so that the grid and the added groups
together come to about 60. The second layout has 46 grid groups, one more in the AXI
block and 12 in the channels, 59 in all.

The first sign-off of the second layout was run while the settings were still being
edited. Its own checks called make for the views, which rebuilt the layout from the
newer settings under the running sign-off. Its own-check figures came from a mix of two
layouts and were discarded, and the sign-off was run again on the settled layout.

Second layout
-------------

``spare-check`` on the routed layout::

    standard cells 36045 (tap and filler cells left out), spares 767 (2.13 %)
    farthest site from a group centre: 13.36 um at (59.91, 84.65), nearest group spare_g34
    farthest site from a spare flip-flop on clk: 19.90 um at (105.11, 1.22), nearest spare_g12_sdff_0
    farthest site from a spare flip-flop on axi_clk: 140.31 um at (1.11, 101.66), nearest spare_g45_sdff_0
    PASS spare-check: 59 groups of 13 cells tied and stitched, farthest site 13.36 um from a group,
        every unit holds a group, revision 0x01

.. list-table::
   :header-rows: 1

   * - Unit (region of its named cells)
     - Groups inside
   * - cost stage
     - 3
   * - skid and stall copies
     - 10
   * - scheduler
     - 6
   * - AXI register block
     - 2 (both on ``axi_clk``)

The spares are 118 scan flip-flops (114 on ``clk``, 4 on ``axi_clk``), 118 each of
``NAND2x1``, ``NOR2x1`` and ``INVx1``, 59 each of ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and
``BUFx2``, and 59 tie cells. The chains hold 505 or 506 flip-flops (mean 505.4, 0.1%
apart), and the 8,086 scan flip-flops include the spares. The revision pairs stand in
two rows of four at (110.3, 5.1) um, beside the AXI register block's read data.

The flow judged the layout at its stages as follows. Placement ended at +14.0 ps (SS,
estimated wires) against +10.4 ps for release 1.4. Global routing ended with 2 tracks of
overflow on 2 gcell edges and none short (release 1.4: 3 tracks, 1 edge short). The
extraction after detailed routing read +36.8 ps (SS) and +1.4 ps of hold (FF) before the
route repair, and +31.8 and +4.9 ps after it.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup, ``func``, SS / TT / FF (ps)
     - +26.1 / +166.4 / +222.9
     - +37.1 / +176.8 / +235.6
   * - hold, ``func`` and ``shift``, SS / TT / FF (ps)
     - +13.8 / +10.8 / +5.1
     - +19.6 / +10.3 / +4.7
   * - setup, ``shift``, SS / TT / FF (ps)
     - +2,300.0 / +2,357.7 / +2,388.3
     - +2,279.5 / +2,346.5 / +2,381.5
   * - latest clock pin, SS / FF (ps)
     - 264.9 / 157.7
     - 263.6 / 153.5
   * - skew over both clocks and the register files, SS / FF (ps)
     - 51.8 / 40.2
     - 51.7 / 34.8
   * - register-file clock pins, arrival at SS (ps)
     - 213.1 to 229.4
     - 211.9 to 229.7
   * - hold buffers: scan links, data paths, ports, other
     - 485, 1,226, 615, 2 (2,328)
     - 412, 659, 658, 0 (1,729)
   * - placed cells, sign-off's count
     - 35,286
     - 35,552
   * - cell area and utilization
     - 5,950.1 um2
     - 6,000.0 um2, 58.3%
   * - power on the workload at TT (mW)
     - 39.801
     - 40.191
   * - clock tree and gates, flip-flops, logic (mW)
     - 3.277, 6.779, 4.708
     - 3.606, 7.131, 4.417
   * - register files, with 2 mW each (mW)
     - 25.036
     - 25.037
   * - static drop, worst rail
     - 0.97%
     - 0.99% (VDD), 0.82% (VSS)

The power goal holds with 4.8 mW to spare. The block draws 0.39 mW more than release
1.4. The clock group rose by 0.33 mW and the sequential group by 0.35 mW, as expected of
118 more flip-flops whose clock pins toggle in every cycle on an ungated leaf, and the
logic group fell by 0.29 mW, with 599 fewer hold buffers. The run gives groups only, so
the spares' share was not separated. The plan's estimate for the spares was 0.5 to 1 mW.

Hold at FF is +4.7 ps against +5.1 ps, under the flow's margin of 5 ps, on
``s_axi_wdata[13]`` to a rate-table register (release 1.4's worst was a scan link at +5.1
ps). The repair after detailed routing found 27 endpoints under the margin at FF and left
this one at +4.9 ps by the flow's extraction, which sign-off reads 0.2 ps lower. The port
class holds 658 hold buffers against 615. The data-path class fell from 1,226 to 659.
That was not traced to one cause. The spare flip-flops are not data-path endpoints, and
the register-file gates lead the flip-flops by the same setting as in release 1.4, so the
new placement around the fixed groups is the likely cause.

Sign-off
--------

::

    SIGNOFF PASS cattail_ifd_spare: 31 passed; not applicable: antenna, levels, record

``record`` was written by the run (13 figures) and therefore not compared. The own
checks (scan shift through 16 chains and 8,086 flip-flops, the four-state reset run on
the RTL and both netlists, stall and broadcast slack at SS and FF, clock targets, SLVT
share at 10.2%, ``access-compare`` in five runs, ``gated-edges`` on the RTL and both
netlists), the views check, the register-file pin reports of both modes, the input hold
report, ``spare-check`` and ``spare-check-cases`` all passed. The planted layouts failed
for their reasons::

    caught group_removed: FAIL spare-check: group spare_g00: all 13 cells missing from the layout
    caught gate_input_logic: FAIL spare-check: spare_g00_nand2_0/A is on _00001_, not on the tie net spare_g00_tie
    caught gate_output_loaded: FAIL spare-check: spare_g00_nor2_0/Y drives net spare_g00_case_load (_34486_/A (INVx1_ASAP7_75t_R))

Not checked: ``dont_touch`` on the spares is set in the database and read by no check.
The spare check follows each spare flip-flop's scan neighbours only, not its whole chain
(the scan shift covers the chains). The ``axi_clk`` spare flip-flops reach only the AXI
register block. Figures through a register-file pin rest on a typical-only model and are
estimates.
