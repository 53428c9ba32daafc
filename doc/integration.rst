Cattail-IFD integration notes
=============================

.. |signoff| replace:: ``make signoff`` at commit 793a613 (release 1.1)

``cattail_ifd`` chooses the AV1 dual interpolation filter for each 8x8 luma unit of an
encoder core, and one macro sits in each of the chip's eight cores. It is one flat
ASAP7 block with a die of 133.164 x 102.870 um (13,698.6 um2) around a core of
131.004 x 100.710 um. Release 1.1 holds 38,928 standard cells and seven register files,
and runs ``clk`` at 889 ps at SS (0.63 V, 100 C) with ``axi_clk`` at half that rate.

Release 1.1 is a functional ECO on the layout of release 1.0. It adds the descriptor's
``same_filter`` bit and keeps the outline, the pins and their order, the placement of
every 1.0 cell but 19 removed gates, and the clock tree but 17 new sinks. The abstract
of 1.1 equals that of 1.0 apart from its first line, so a chip floorplan made for 1.0
takes 1.1 unchanged. Release 1.0 still builds and signs off from the same checkout.

Every timing, drop, power and scan figure below is that of release 1.1 and comes from
the whole sign-off run of its layout (|signoff|) or from the project's own checks that
this target runs after it on the same layout. Pin and grid figures are those of the
abstract. Ports, fields and registers are given in the Cattail-IFD interface.

Descriptor bit 40
-----------------

Release 1.1 reads descriptor bit 40, ``same_filter``, which restricts the decision to
pairs 0, 4 and 8 (Cattail-IFD interface, descriptor table). Release 1.0 ignored it,
and its senders were free to drive it with any value. Every sender must drive bit 40 to
0 unless it asks for the restriction, and bits 63:41 stay ignored. A block of release
1.0 given the bit set silently decides over all nine pairs, and the ``ID`` register
reads the same in both releases, so the chip must know from its netlist which release
it holds. Latency, throughput and the decision word are those of release 1.0.

Release 1.2 speed grade
-----------------------

Release 1.2 is the function of release 1.1 at 800 ps on ``clk`` and 1,600 ps on
``axi_clk`` at SS, for cores that run at 1.25 GHz. Its die, core, pins, pin order and
ports equal those of the routed 1.1 layout, which its sign-off compares shape for shape,
so the same place in the core floorplan and the same chip grid take it. The supply pins
are the same six pairs of M9 straps. Its netlist is another, with 39,034 standard cells,
and its own views must be used: a 1.1 model does not time a 1.2 block. The descriptor,
the decision word, latency, throughput in cycles and the ``ID`` register are those of
release 1.1, so the chip must know from its netlist which grade it holds.

The grade's figures differ from those below, which are release 1.1's. Every figure here
comes from ``make GRADE=1250 level-signoff`` on the grade's layout with the AXI reset fix
(section AXI reset fix) or the own checks that it runs.

===================================== ======== ======== ========
Release 1.2 (ps unless named)         SS       TT       FF
===================================== ======== ======== ========
setup, ``func``                       +24.4    +112.1   +160.0
hold, ``func`` and ``shift``          +17.8    +9.7     +5.0
setup, ``shift``                      +2,295   +2,355   +2,387
``clk`` mean arrival                  220.1    158.5    124.2
``axi_clk`` mean arrival              232.9    171.4    136.8
latest clock pin, both clocks         258.1             148.6
skew, both clocks and register files  38.1              26.6
static drop, worst rail               1.94%
power on the workload                          80.80 mW
===================================== ======== ======== ========

The drop is taken with 2.22 mW added to each register file's own Liberty power, the
2 mW of the specification scaled to 1.25 GHz, which leaves 1.06% of the 3% limit to the
chip grid at this block. The grade's 16 chains hold 498 or 499 flip-flops, chain 15 again
through the ``axi_clk`` lockup latch, and every chain inverts its data an even number of
times. The grade's hand-off constraints and models count the port budgets in
picoseconds as release 1.1 does (355, 445 and 980 ps), against the new periods.

Release 1.3 derivative at one column per pass
---------------------------------------------

Release 1.3 is the function of release 1.1 at C = 1, at 889 ps on ``clk`` and 1,778 ps
on ``axi_clk`` at SS, for cores that need a 1080p60 encode. It is a macro of another
size, with a slot of its own in the core floorplan, and its hand-off views name the cell
``cattail_ifd_c1``, so that no view of this size is taken for a released block. Ports,
fields, registers and the ``ID`` register are those of release 1.1.

A chip team tells the derivative from release 1.1 as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - cell name in every hand-off view
     - ``cattail_ifd``
     - ``cattail_ifd_c1``
   * - die
     - 133.164 x 102.870 um
     - 124.416 x 95.850 um
   * - ``CONFIG`` (0x004), bits 1:0
     - 2
     - 1
   * - ``ID`` (0x000)
     - 0xCA71_0001
     - 0xCA71_0001
   * - cycles per unit, ``dec_ready`` held high
     - 180
     - 360
   * - units a second at 889 ps
     - 6.25 million
     - 3.125 million
   * - reference rows, at most one every
     - 12 cycles
     - 24 cycles
   * - first decision in the workload run, same stimulus
     - cycle 395
     - cycle 745
   * - first decision after the first input transfer, from idle
     - not measured
     - 735 cycles

The workload run counts cycles from the start of its clock, reset included, and the
reset-stepping run from the first input transfer. Both run the streams at full rate with
``dec_ready`` high. Software that must know the size reads ``CONFIG``.

The hand-off files are the eleven named ``cattail_ifd_c1*`` in ``build/grade_c1/views``,
which ``make GRADE=c1 views`` writes and ``make GRADE=c1 check-views`` reads back.

================================= ============================================================
File                              Contents
================================= ============================================================
``cattail_ifd_c1.gds``            layout, top cell ``cattail_ifd_c1``, register files empty
``cattail_ifd_c1.lef``            abstract, ``MACRO cattail_ifd_c1``, 124.416 x 95.850 um
``cattail_ifd_c1.v``              routed netlist, module ``cattail_ifd_c1``
``cattail_ifd_c1_ss.spef``,       parasitics of the routed layout, design ``cattail_ifd_c1``
``cattail_ifd_c1_ff.spef``
``cattail_ifd_c1_func_ss.lib``    timing models of ``func`` and ``shift`` at SS and FF, cell
``cattail_ifd_c1_func_ff.lib``    ``cattail_ifd_c1``
``cattail_ifd_c1_shift_ss.lib``
``cattail_ifd_c1_shift_ff.lib``
``cattail_ifd_c1_func.sdc``,      constraints of both modes for the flat netlist with its SPEF
``cattail_ifd_c1_shift.sdc``
================================= ============================================================

The abstract and the four models are also committed under ``views/c1/``. The views
folder holds other files too: the extraction under the layout's own name
(``cattail_ifd_ss.spef``, ``cattail_ifd_ff.spef``), the models' working constraints and
logs. ``build/grade_c1/gds`` holds the sign-off GDS with the cell ``cattail_ifd``. None
of these is handed off. The views check proves each hand-off file equal to the
signed-off layout apart from the cell name.

The derivative has the 527 pins of release 1.1 (525 signal pins and the two supplies),
on the same sides and in the same order along each edge, spread over its own edges.

====== ================================================= ===== ====================
Side   Ports                                             Layer Span (um)
====== ================================================= ===== ====================
west   ``desc_*``, ``ref_*``, ``src_*``                  M4    y 2.0 to 93.9
east   ``dec_valid``, ``dec_ready``, ``dec_data``        M4    y 2.0 to 29.9
south  ``rst_n``, ``scan_in`` and ``scan_out`` in chain  M5    x 31.0 to 72.9
       order, ``clk``, ``scan_en``
south  ``axi_clk``, ``axi_rst_n``, ``s_axi_*``           M5    x 89.4 to 122.3
supply ``VDD``, ``VSS``                                  M9    y 1.071 to 94.779
====== ================================================= ===== ====================

The supply pins are six pairs of vertical M9 straps at the same x positions as in
release 1.1 (section Pins and supply), shorter by the smaller die. Its figures differ
from those below, which are release 1.1's. Every figure here comes from
``make GRADE=c1 level-signoff`` on the derivative's layout with the AXI reset fix.

===================================== ======== ======== ========
Release 1.3 (ps unless named)         SS       TT       FF
===================================== ======== ======== ========
setup, ``func``                       +34.8    +182.4   +239.9
hold, ``func`` and ``shift``          +16.7    +9.5     +4.8
setup, ``shift``                      +2,288   +2,351   +2,384
``clk`` mean arrival                  226.5    161.9    126.1
``axi_clk`` mean arrival              233.7    171.9    137.0
latest clock pin, both clocks         257.7             148.6
skew, both clocks and register files  32.8              25.3
static drop, worst rail               1.48%
power on the workload                          66.48 mW
===================================== ======== ======== ========

The derivative's 16 chains hold 436 or 437 flip-flops each, chain 15 again through the
``axi_clk`` lockup latch.

Release 1.4 power recovery
--------------------------

Release 1.4 is the function of release 1.1 at the same clocks (889 ps on ``clk`` and
1,778 ps on ``axi_clk`` at SS), with each register-file clock pin clocked only in the
cycles in which it reads or writes. It replaces release 1.1 in the same slot of every
encoder core. Its abstract equals the 1.1 abstract line for line apart from the first
line, which names the layout it was made from: the same die (133.164 x 102.870 um), the
same 527 pins on the same layers and spans in the same order, the same obstructions and
the same six pairs of M9 supply straps. Its sign-off compares ports, pins, pin order and
outline with the routed 1.1 layout and finds no change. The views keep the cell name
``cattail_ifd``. Ports, fields, registers, latency, throughput in cycles and the ``ID``
register are those of release 1.1, so software cannot tell the two apart, and the chip
must know from its netlist which release it holds.

What differs is inside: another netlist (35,286 standard cells against 38,928), other
timing models, and lower power. Release 1.4's own models must be used, and its figures
below stand in place of release 1.1's. Every figure here comes from
``make GRADE=lp level-signoff`` on the layout of release 1.4 or the own checks that it
runs.

===================================== ======== ======== ========
Release 1.4 (ps unless named)         SS       TT       FF
===================================== ======== ======== ========
setup, ``func``                       +26.1    +166.4   +222.9
hold, ``func`` and ``shift``          +13.8    +10.8    +5.1
setup, ``shift``                      +2,300   +2,358   +2,388
``clk`` mean arrival                  218.7    158.9    126.0
``axi_clk`` mean arrival              232.0    170.8    136.4
latest clock pin, both clocks         264.9             157.7
skew, both clocks and register files  51.8              40.2
static drop, worst rail               0.97%
power on the workload                          39.80 mW
===================================== ======== ======== ========

.. list-table::
   :header-rows: 1

   * - Power on the workload at TT (mW)
     - Release 1.1
     - Release 1.4
   * - clock tree and clock gates
     - 3.545
     - 3.277
   * - flip-flops
     - 6.825
     - 6.779
   * - logic
     - 5.160
     - 4.708
   * - register files, with 2 mW each
     - 57.291
     - 25.036
   * - total
     - 72.820
     - 39.801

The register files' clock pins arrive at 213.1 to 229.4 ps at SS, about the flip-flops'
mean arrival, because their gates hang one buffer higher in the tree than the tree
builder put them. Their typical-only views make
every figure through them an estimate, as in release 1.1.

Release 1.5 base for metal-only changes
---------------------------------------

Release 1.5 is release 1.4 laid out again with spare cells and a revision field set in
metal, as the base on which later fixes are made by changing metal and vias only. It has
the function, clocks, ports, latency and throughput of release 1.4 and takes the same
slot. Its abstract equals the 1.1 abstract line for line apart from the first line, and
its sign-off compares ports, pins, pin order and outline with the routed 1.1 layout and
finds no change. The views keep the cell name ``cattail_ifd``, and release 1.5's own
models must be used. Every figure in this section comes from
``make GRADE=spare level-signoff`` on the layout of release 1.5 with the AXI reset fix or
the own checks that it runs.

``ID`` reads 0xCA71_0001. Its bits 7:0 are the revision, which each change made in metal
on the 1.5 layout raises, so software tells a fixed block from its base by reading
``ID`` (Cattail-IFD interface, register map). Each revision bit comes from a pair of tie
cells, ``u_axi_regs.g_revision[N].u_cell.u_high`` (``TIEHIx1``) and ``.u_low``
(``TIELOx1``), side by side in two rows of four at (100.0, 7.2) um. A metal change sets a
bit by moving its net from one cell of the pair to the other.

===================================== ======== ======== ========
Release 1.5 (ps unless named)         SS       TT       FF
===================================== ======== ======== ========
setup, ``func``                       +27.3    +182.3   +240.4
hold, ``func`` and ``shift``          +13.4    +9.4     +5.1
setup, ``shift``                      +2,273   +2,341   +2,377
``clk`` mean arrival                  251.8    180.7    141.4
``axi_clk`` mean arrival              261.6    192.7    153.9
latest clock pin, both clocks         285.0             168.4
skew, both clocks and register files  39.6              30.8
static drop, worst rail               1.03%
power on the workload                          40.37 mW
===================================== ======== ======== ========

Power by group is 3.69 mW in the clock tree and gates, 6.94 mW in the flip-flops, 4.71
mW in the logic and 25.04 mW in the register files with 2 mW each.

Spare cells
~~~~~~~~~~~

59 groups of spare cells stand over the standard-cell area, each in two rows of 3.62 um.
A group holds two scan flip-flops (``SDFHx1``), two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a ``BUFx2`` and a ``TIELOx1``,
all LVT. No standard-cell site lies farther than 13.4 um from a group centre.
``doc/spare_groups.svg`` shows the groups by clock and the revision cells, and
``build/grade_spare/global_place/spares.txt`` lists every spare cell with its group's
box. Groups are named ``spare_gNN`` and their cells ``spare_gNN_KIND_I``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - State in the layout
   * - scan flip-flop
     - 118 (114 on ``clk``, 4 on ``axi_clk``)
     - D tied low, clock on an ungated leaf, scan enable on ``scan_en``, in a chain
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 118 each
     - inputs tied low, output free
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx2``
     - 59 each
     - inputs tied low, output free
   * - ``TIELOx1``
     - 59
     - ties its group's inputs

The cost stage holds 6 groups, the skid and stall copies 6, the scheduler 4 and the AXI
register block 2, whose flip-flops are on ``axi_clk``. A spare flip-flop taken into use
is already clocked, balanced and scanned, and its scan position does not change, so the
test program's chain description stays valid.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix on release 1.5 is made by ``make GRADE=spare metal-change``, a layout stage that
starts from the routed 1.5 layout with its fill and fixes every cell. It reconnects the
pins that the change names (``METAL_CHANGE_MOVES``, or for the revision ``REVISION_BITS``
and ``REVISION_VALUE``), routes only the changed nets while every other net is held as
fixed wires, and merges their new wires into the routed DEF, which is otherwise kept line
for line. ``metal-change-gds`` writes its GDS and ``metal-change-signoff`` checks it
against the 1.5 layout: the same cells in the same places with the same fill, the same
ports, pins, pin order and outline, only the changed nets rerouted, and routing, DRC and
LVS clean. The change also raises the revision, so that ``ID`` tells the fixed block
from its base. The stage was tried on release 1.5 by setting revision 0x02, which moved
two nets and read 0xCA71_0002 on the changed routed netlist
(``runs/metal_change_trial.rst``), on the first 1.5 layout and again on the layout with
the AXI reset fix (``runs/axi_reset_fix.rst``). A change that uses spare gates also needs its own
function and timing sign-off, which the trial's does not cover.

Views
-----

======= ============================ ============================ ============================= ======================================
Release Layout                       Views                        Target                        Read back by
======= ============================ ============================ ============================= ======================================
1.0     ``build/final``              ``build/views``              ``make views``                ``make check-views``
1.1     ``build/eco/final``          ``build/eco/views``          ``make eco-views``            ``make eco-check-views``
1.2     ``build/grade_1250/final``   ``build/grade_1250/views``   ``make GRADE=1250 views``     ``make GRADE=1250 check-views``
1.3     ``build/grade_c1/final``     ``build/grade_c1/views``     ``make GRADE=c1 views``       ``make GRADE=c1 check-views``
1.4     ``build/grade_lp/final``     ``build/grade_lp/views``     ``make GRADE=lp views``       ``make GRADE=lp check-views``
1.5     ``build/grade_spare/final``  ``build/grade_spare/views``  ``make GRADE=spare views``    ``make GRADE=spare check-views``
======= ============================ ============================ ============================= ======================================

============= =========================================== ==================================
View          File                                        Made from
============= =========================================== ==================================
layout        ``cattail_ifd.gds`` in the GDS folder       routed DEF, kit cell layouts
abstract      ``cattail_ifd.lef``                         routed database
netlist       ``cattail_ifd.v``                           routed database
parasitics    ``cattail_ifd_ss.spef``,                    routed DEF, OpenROAD extraction
              ``cattail_ifd_ff.spef``
timing models ``cattail_ifd_func_ss.lib``,                netlist, SPEF, SDC of the mode
              ``cattail_ifd_func_ff.lib``,
              ``cattail_ifd_shift_ss.lib``,
              ``cattail_ifd_shift_ff.lib``
constraints   ``cattail_ifd_func.sdc``,                   both modes at SS on the SPEF
              ``cattail_ifd_shift.sdc``
============= =========================================== ==================================

The GDS folders are ``build/gds`` (1.0), ``build/eco/gds`` (1.1),
``build/grade_1250/gds`` (1.2), ``build/grade_lp/gds`` (1.4) and ``build/grade_spare/gds``
(1.5). The abstract and the four models of release 1.1 are also
committed under ``views/`` by ``make views-commit``, and those of release 1.2 under
``views/1250/`` by ``make GRADE=1250 views-commit``, those of the derivative under
``views/c1/`` with the cell name ``cattail_ifd_c1``, and those of release 1.4 under
``views/lp/`` and of release 1.5 under ``views/spare/``, both with the cell name
``cattail_ifd``. Each level's sign-off rebuilds and
compares its own.

The parasitics are extracted from the routed DEF with the kit's rules by the same
extraction that sign-off runs, and they equal sign-off's apart from the date line. The
read-back fails otherwise. The kit has one set of extraction rules, so the SS and FF
files are the same, and the corner lies in the cell libraries.

Each Liberty model is written in a session that loads only its mode and corner (SS at
0.63 V and 100 C, FF at 0.77 V and 0 C), because with both corners loaded the fast model
takes the slow clock-to-output delays. A model is made from its mode's constraints with
``set_driving_cell`` removed, since it would otherwise count the boundary driver into
every arc. The models carry the insertion delay of each clock as clock-tree-path arcs.
The first line of the abstract and of each model names the make target and the layout it
was made from.

Port budgets count from the mean clock arrival at the registers. The hand-off SDC files
therefore give each budget against the register clock pin nearest that arrival at SS,
which is the register that sign-off's constraints name. They apply to the flat netlist
with its SPEF. With the models, every input budget must be moved later and every output
budget earlier by the reference register's arrival at each corner, late for ``-max`` and
early for ``-min`` (Hand-off views read back, section Port timing).

The seven register files (five ``fakeregfile_128x64`` and two ``fakeregfile_32x46``)
are instances in the netlist and empty cells in the GDS, since the kit has no layout for
them. The chip must merge their layouts. Their Liberty views are typical only and are
used at every corner with a 10% derate, so every register-file arc in the models is a
typical arc, and every path, power and drop figure that involves a register file is an
estimate. A register file delivered for the chip must behave as the project's model does
(Cattail-IFD specification, section Memories), because the stall relies on read data
that holds while ``ren_in`` is low.

Pins and supply
---------------

Coordinates are from the abstract, unrotated, with the origin at the south-west corner.
No pin stands on the north edge.

====== ================================================= ===== ====================
Side   Ports                                             Layer Span (um)
====== ================================================= ===== ====================
west   ``desc_*``, ``ref_*``, ``src_*``                  M4    y 2.0 to 100.8
east   ``dec_valid``, ``dec_ready``, ``dec_data``        M4    y 2.0 to 32.0
south  ``rst_n``, ``scan_in`` and ``scan_out`` in chain  M5    x 34.0 to 80.3
       order, ``clk``, ``scan_en``
south  ``axi_clk``, ``axi_rst_n``, ``s_axi_*``           M5    x 98.4 to 131.0
supply ``VDD``, ``VSS``                                  M9    y 1.071 to 101.799
====== ================================================= ===== ====================

Signals and clocks use M1 to M7, and M8 and M9 carry power only. The grid of the block
has M8 straps at 10.8 um and M9 straps at 21.6 um. Its supply pins are six pairs of
vertical M9 straps, 1.6 um wide, with their west edges at x = 2.28 + 21.6k um for
``VSS`` and x = 5.48 + 21.6k um for ``VDD`` (k = 0 to 5). The abstract obstructs every
layer from M1 to M9 over the whole outline. The chip's grid must therefore run its M9
straps over the block exactly on these pin straps and feed them from M8 outside the
block, and no chip routing or M8 strap may cross the block. The sign-off drop holds each
pin strap at the supply over its whole length. The drop along the chip's M9 over the
block therefore belongs to the chip, and feeding each strap from both the north and the
south edge keeps it small.

Static drop
-----------

Sign-off measures the static drop of each rail at TT on the workload, with ideal
supplies at the six M9 pin straps of that rail.

======= ================ ===================================== ===== ===========
Rail    Drop             Worst at                              Limit Run
======= ================ ===================================== ===== ===========
``VDD`` 1.65% (11.5 mV)  ``u_src_store.u_src_mem0.u_macro``    3%    |signoff|
``VSS`` 1.75% (12.3 mV)  ``u_src_store.u_src_mem1.u_macro``    3%    |signoff|
======= ================ ===================================== ===== ===========

The check counts each register file at its power from Liberty on the workload
(6.18 mW to 6.19 mW) plus the 2 mW of the specification. It therefore assumes about
8.2 mW in each register file, more than the 2 mW per SRAM of the specification. The
power of the block on the workload at TT is 72.82 mW (72.76 mW for release 1.0),
57.29 mW of it in the register files with the added 14 mW included. A register file that
draws more than this assumption invalidates the figure. The drop of the chip grid up to the M9 pins adds to
that of the block, and the 3% limit is shared between the two levels. This leaves 1.35%
on ``VDD`` and 1.25% on ``VSS`` for the chip grid at this block.

Clocks
------

``clk`` and ``axi_clk`` come from one source. In ``func`` the chip divides ``clk`` by 2
for ``axi_clk``, whose rising edges are aligned with every other rising edge of ``clk``.
The clocks are synchronous, and paths between them are timed as single-cycle paths of
889 ps with no synchronizer. The block was timed with the edges of both ports aligned,
and any skew between the two ports at chip level must be covered by the chip timing
with the models.

The chip balances its trees to the insertion delay of the block, counted from each
port to the mean arrival at the registers and register-file clock pins.

===================================== ====== ====== ====== ============================
Figure (ps)                           SS     TT     FF     Run
===================================== ====== ====== ====== ============================
``clk`` mean arrival                  227.8  166.9  133.0  |signoff|
``axi_clk`` mean arrival              234.9  172.9  137.9  |signoff|
latest clock pin, both clocks         257.9         153.1  own check ``clock-targets``
skew, both clocks and register files  23.5          20.6   own check ``clock-targets``
===================================== ====== ====== ====== ============================

The own check takes late arrivals with the 5% derate of the constraints, which puts its
figures about 5% above arrivals without derate. The largest skew of one clock in sign-off
is 30.1 ps, and the registers on port paths lie within 12.0 ps of the mean arrival of
their clock. The specification asks for at most 350 ps of insertion delay and 80 ps of skew.

=================== ========== ========== ==========
Worst slack (ps)    SS         TT         FF
=================== ========== ========== ==========
setup, ``func``     +20.3      +155.7     +219.5
hold, ``func``      +25.3      +13.5      +7.2
setup, ``shift``    +2,269.8   +2,341.5   +2,379.0
hold, ``shift``     +25.3      +13.5      +7.2
=================== ========== ========== ==========

These slacks come from |signoff|. The worst setup path ends on the enable of the clock
gate of the cost stage's best-pair registers, which the ECO changed. The worst hold path
at FF ends in the AXI rate table.

Scan
----

In ``shift`` the chip drives its scan clock onto both ``clk`` and ``axi_clk`` at up to
200 MHz, bypassing its divider, with the edges aligned at the ports. A divider clocked
by the scan clock would give the ``axi_clk`` flip-flops only half the shift edges, and
the divider flip-flop would shift as well, so every pattern would load wrongly.

There are sixteen chains, each from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14
hold the ``clk`` flip-flops, cut by x into strips of nearly equal count from west to
east. Each chain runs north through the west half of its strip and back south through
the east half. Chain 15 starts at ``scan_in[15]`` and walks through all 329 ``axi_clk``
flip-flops, each time to the nearest one. It then passes the lockup latch
``scan_lockup_latch`` (``DLLx1_ASAP7_75t_L``), which is clocked by ``axi_clk`` and open
while that clock is low, and walks through the ``clk`` flip-flops nearest the
``axi_clk`` domain to ``scan_out[15]``. The latch changes its output on the falling
edge, half a shift period away from the capturing ``clk`` edge, so the junction does not
depend on the skew between the two ports.

Release 1.1 put each of its 17 new flip-flops into a chain directly ahead of the 1.0
flip-flop on the same gated clock whose name is nearest its own, so eight chains grew by
one to five flip-flops and their inversion follows the new length.

======== =============================== ================ ==============
Chain    Clock                           Flip-flops       End to end
======== =============================== ================ ==============
0        ``clk``                         499              inverted
1        ``clk``                         500              not inverted
2, 3     ``clk``                         497              inverted
4        ``clk``                         499              inverted
5        ``clk``                         498              not inverted
6        ``clk``                         502              not inverted
7        ``clk``                         497              inverted
8, 9     ``clk``                         498              not inverted
10 to 14 ``clk``                         497              inverted
15       ``axi_clk``, latch, ``clk``     329 + 169 = 498  not inverted
======== =============================== ================ ==============

The chains were traced in the routed netlist by the own check ``scan-shift`` after
|signoff|, which then shifted 702 times at 5 ns with both clocks from one source and
compared 3,264 bits. The scan flip-flops (``SDFH*``) have only a ``QN`` output, and each
link runs from ``QN`` to the next ``SI``. A bit is therefore inverted once per
flip-flop, and the latch does not invert it.

``scan_en`` is held at 0 in ``func``, where the constraints set it constant. In
``shift`` it has an input delay of 0 ps to 1000 ps against both clocks, counted from the
mean clock arrival. The chip must change it no earlier than the scan clock edge and
settle it within 1000 ps of that edge. The scan ports have the same 0 ps to 1000 ps in
``shift`` and 0 ps to 355 ps in ``func``. ``scan_in[15]`` is timed against ``axi_clk``
and every other scan port against ``clk``. The register-file enables are held low while
``scan_en`` is high.

Resets, receiver and rate table
-------------------------------

Both resets are synchronous and registered on entry, and they may be asserted
separately. During a core reset every sender must withdraw valid and discard the units
not yet decided, and after it the three streams restart together with a new unit
(Cattail-IFD interface, section Resets).

The receiver must hold ``dec_ready`` high whenever it has room, without waiting for
``dec_valid`` or for the block to accept an input, because a registered copy of
``dec_ready`` freezes the whole pipeline and the block deadlocks otherwise (Cattail-IFD
interface, section Rules for the decision receiver).

Software changes the rate table only by the COMMIT sequence, writing the ``RATEn``
registers while ``COMMIT`` reads 0 and then setting it (Cattail-IFD interface,
section Table update). The table comes out of reset with the values of the
specification (Cattail-IFD specification, section Rate), so software need not write it.

AXI reset fix
~~~~~~~~~~~~~

Releases 1.2, 1.3 and 1.5 as built now carry a fix of the AXI reset, and the shadow takes
the reset table while an AXI reset lasts (Cattail-IFD interface, section Resets).
Releases 1.0, 1.1 and 1.4, and the first layouts of releases 1.2 (DEF SHA-256 167be779),
1.3 (eda34480) and 1.5 (d1aa5a7f), keep the reset table out of the shadow until
``axi_rst_n`` rises. In a block without the fix, every unit that starts its lookups
during an AXI reset is rated with the table from before the reset, and a core released
from its reset ahead of the first AXI reset rates units with whatever the registers held
at power-up until ``axi_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout with the fix, DEF SHA-256
     - First layout, without it
   * - release 1.2, ``cattail_ifd_1250``
     - 499977e1
     - 167be779
   * - release 1.3, ``cattail_ifd_c1``
     - a4c3ca86
     - eda34480
   * - release 1.5, ``cattail_ifd_spare``
     - 68e2b98d
     - d1aa5a7f

The layout with the fix keeps the level's die, pins and pin order, and its abstract
equals the first one, so the same slot takes it. Its netlist, parasitics and timing
models are new and must replace the first layout's. ``ID`` reads 0xCA71_0001 in both,
so the chip must know from its netlist which layout it holds.
