Speed grade at 800 ps
=====================

Release 1.2 runs the release 1.1 function at 800 ps in the routed 1.1 outline
(Cattail-IFD specification, section Release 1.2 speed grade). This record covers the
runs of ``make GRADE=1250`` that built the grade's layout, what each tried and why, and
the sign-off of the last one. Unless a line says otherwise, flow figures are the flow's
own reports in ``build/grade_1250`` and sign-off figures come from
``make GRADE=1250 level-signoff THREADS=8 SIGNOFF_ARGS=--record`` on the routed DEF with
SHA-256 167be779, which every make of the grade at the commit of this record gave again.

First synthesis and placement, no RTL change
--------------------------------------------

The release 1.1 sources were synthesized at 800 ps by the 1.0 script with the grade's
constraints: 32,282 cells, 7,968 of them registers, against 30,181 for release 1.1 at
889 ps. Synthesis estimated the clock missed by 31 ps, by its own estimate of wires, tree
and port buffers, and named ``u_out_skid.head_valid_q`` to ``dec_valid`` as its latest
path. Its worst paths with ideal clocks run from the vertical lanes' coefficient
registers (``bcast_coef_vlane_q``, fanout 24 to 35) into the tap products.

The floorplan took die, rows, tracks and pins from the routed 1.1 DEF. The macros went
where the 1.0 rules put them in that core, the 1.1 positions, and 2,926 taps as in 1.1.
Placement started at 55.66% (limit 59%). After repair and detailed placement with ideal
clocks, the worst setup at SS was +13.7 ps, with 33,681 cells and 9.2% SLVT.

Clock tree and global route
---------------------------

Before its repair, the tree stage read -27.5 ps setup at SS and -36.9 ps hold at SS.
The tree had 22.8 ps of skew over both clocks at SS, with ``axi_clk`` delayed by six
buffers to 3.2 ps of the ``clk`` mean. After repair in both modes at SS and FF the stage
read +19.6 ps setup at SS and +3.1 ps hold at FF, and global routing with repair +18.0
and +3.9 ps, 38,615 cells. The first global route overflowed 7,951 tracks, and after its
rip-up passes 1 track on 1 gcell edge remained (release 1.0 ended with 4). Detailed
routing left 2 violations after its first passes and 0 at the end.

What limits the clock
---------------------

On OpenROAD's extraction of the detailed routes, before the repair after routing, the
20 worst endpoints at SS lie between +32.2 and +37.4 ps. They are the tap products of
the vertical lanes (``u_vpass...g_product.product_q``), the horizontal products
(``u_hpass.g_tap[*].product_q``), the SATD partial sums of the rate stage and the cost
stage's first comparison registers, all single-cycle datapaths from a broadcast or
pipeline register through an 8-bit by 16-bit product or a carry chain. None ends on a
port. The path that the plan expected to bind, ``dec_ready`` to the skid's clock-gate
enables, read +36.4 ps on the final layout, with the port buffer beside the pin, three
SLVT gates and the gate's clock 116.7 ps before the mean arrival of 240.3 ps:

::

    dec_ready (in)                       690.4
    input2333/Y (BUFx6f_ASAP7_75t_SL)    709.9
    rebuffer487/Y (INVx6_ASAP7_75t_SL)   720.6
    _36293_/Y (INVx2_ASAP7_75t_SL)       730.9
    remap3155/Y (AND2x4_ASAP7_75t_SL)    747.7
    _36299_/Y (AO32x1_ASAP7_75t_SL)      773.6
    _36300_/Y (OR2x6_ASAP7_75t_SL)       798.6
    u_out_skid.u_spare_gate.u_icg/ENA    800.1   required 836.5   slack +36.4

Against the same path of release 1.1 retimed at 800 ps (-55.8 ps), the grade has no
hold buffer on the port's net (44 ps there), a larger port buffer beside the pin, every
gate in SLVT and one gate remapped by the repair (``remap3155``). The RTL therefore
stays as release 1.1 has it, and the recirculating skid that the specification holds in
reserve was not needed. The clock is limited by the lane datapaths, which would allow
about 768 ps at SS, and not by a port.

Repair after detailed routing
-----------------------------

The first routed run of the grade kept the release 1.0 flow, with the hold repair's
default, and no repair after detailed routing. It read +23.4 ps setup at SS and +6.0 ps
hold at FF in the flow's extraction, 39,861 cells. The hold repairs of that flow pad
endpoints that already meet the margin (``runs/hold_repair.rst``), so the grade's
settings stop them at the margin and keep the ``dec_ready`` port net out of them, and a
stage after detailed routing repairs on OpenROAD's extraction. With that, the grade has
1,169 fewer cells than the first routed run (38,692), and its hold at FF came to rest
under the margin after routing, where the new stage mends it.

.. list-table::
   :header-rows: 1

   * - Figure, OpenROAD's extraction
     - Before the repair
     - After
   * - endpoints under the 5 ps hold margin, FF ``func`` / ``shift``
     - 72 / 72
     - 0 / 0 (flow's extraction)
   * - worst hold at FF
     - +1.4 ps
     - +5.0 ps (flow), see the sign-off below
   * - hold buffers inserted, cells resized
     - 
     - 77, 1
   * - worst setup at SS, and of the 20 worst endpoints
     - +32.2 ps, +32.2 to +37.4 ps
     - +32.2 ps, the same 20 endpoints with the same slack
   * - endpoints among the 400 worst of each clock through a new hold buffer
     - 
     - 1 (an ``axi_clk`` table entry, +431.9 to +398.7 ps)

The hold repair after routing took nothing from the worst setup paths. The new buffers'
nets were routed again in the same stage, with 0 violations.

Hold buffers
------------

``scripts/hold_buffers.py`` on the routed netlist counts 3,967 hold buffers in 38,692
cells: 3,561 after the tree stage, 3,890 after global routing and 77 from the repair
after detailed routing. Release 1.0 carries 5,579 in 38,233 cells and release 1.1 6,232.

.. list-table::
   :header-rows: 1

   * - Class
     - Grade
     - Why the class needs them
   * - scan links
     - 1,727
     - a flip-flop's output drives the next one's scan input directly, so clock skew
       between them, the hold time, the 10 ps uncertainty and the 5 ps margin are all
       made up by buffers at FF
   * - data paths
     - 1,639
     - register copies with little or no logic between them (broadcast registers,
       pipeline copies, the skid and shadow loads) where the capturing clock arrives
       later than the launching one
   * - ports
     - 598
     - inputs have a minimum delay of 0 from the mean clock arrival, so every input
       path to a flip-flop clocked later than the mean needs delay
   * - other
     - 3
     - chains that end on a gate input in the middle of a path

Sign-off of the grade
---------------------

``make GRADE=1250 level-signoff THREADS=8 SIGNOFF_ARGS=--record`` ran the whole sign-off
into ``build/grade_1250/signoff`` (41 min, ``rtl`` 30 min of it), and then the floorplan
and constraints checks, the own checks, the views check and the register-file pin
reports of both modes, all of which passed. The record rows of ``runs/signoff.csv`` come
from this run. An earlier run of the same configuration on the layout before the tools'
source filter was restored (``runs/runs.csv``) had failed only ``rebuilt``, with no
committed views, and ``record``, with no rows::

    SIGNOFF PASS cattail_ifd_1250: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - SS
     - TT
     - FF
   * - setup ``func``
     - +32.2 (lane product)
     - +115.6 (``dec_ready`` to the skid gate)
     - +161.4 (the same)
   * - hold ``func`` and ``shift``
     - +16.1 (scan link)
     - +9.4 (scan link)
     - +5.0 (scan link)
   * - setup ``shift``
     - +2,291.5
     - +2,353.0
     - +2,385.7

At SS the worst ``func`` setup path runs from ``u_vpass.bcast_coef_vlane_q[138]`` to
``u_vpass.g_type[2].g_lane[0].g_tap[5].g_product.product_q[17]``, and every worst hold
path ends on a scan input. The outputs have +114.9 ps of setup at SS (``rst_q`` to
``dec_valid``), so the 445 ps output budget is not what binds either.

The frozen comparison with the routed 1.1 DEF found 0 changes in ports, pins, pin order
and outline. The die goals read 133.16 x 102.87 um (13,699 um2, at most 13,700). Every
planted fault failed the testbench on its own:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``stall_plane_read``
     - ``+test=backpressure +seed=4``, unit 0, cycle 596
   * - ``stall_src_read``
     - ``+test=backpressure +seed=4``, unit 3, cycle 1,946
   * - ``stall_row_gate``
     - ``+test=backpressure +seed=4``, unit 26, cycle 8,063
   * - ``bcast_coef_h_late``
     - ``+test=workload``, unit 0, cycle 395
   * - ``reset_desc_gate``
     - ``+test=core_reset``, unit 72, cycle 9,345
   * - ``same_filter_ignored``
     - ``+test=workload``, unit 4, cycle 1,115
   * - ``same_filter_late``
     - ``+test=workload``, unit 4, cycle 1,115
   * - ``same_filter_tie``
     - ``+test=extremes``, unit 312, cycle 56,555

The locked testbench passed all twelve runs on the grade's RTL at 800 and 1,600 ps, with
100% of lines and 99.3% of branches (the skid's second entry, line 59, as in 1.1) and
30 of 30 and 20 of 20 mutants caught. ``equiv`` proved all 7,968 registers of the routed
netlist against the synthesized one. ``rtl`` proved 7,321 of 8,050 register next states
against the RTL and left the other 729 to 64 random runs of 20,000 cycles, which found no
difference.

Throughput, power and drop
--------------------------

The workload run gave 180 cycles per unit (minimum and maximum 180), 144 ns a unit at
800 ps, which is 6.94 million units a second. Power on the workload at TT is 80.74 mW,
against 72.82 mW for release 1.1: 57.90 mW internal, 6.34 mW switching and 0.96 mW
leakage, with 63.55 mW in the register files, of which 15.5 mW is the 2.22 mW added to
each. The static drop is 1.94% on each rail (13.6 mV), at a clock buffer for ``VDD`` and
at ``u_src_store.u_src_mem1`` for ``VSS``.

Stall and broadcast slack
-------------------------

The own check ``stall-slack`` on the routed layout with OpenROAD's extraction:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``stall``
     - 11
     - +169.4
     - +91.6
     - +294.5
     - +15.1
   * - ``bcast_coef``
     - 390
     - +32.2
     - +28.6
     - +342.3
     - +5.2
   * - ``bcast_lambda``
     - 12
     - +81.2
     - +102.5
     - +404.1
     - +46.9
   * - ``bcast_step``
     - 51
     - +74.8
     - +41.5
     - +397.9
     - +15.4
   * - ``bcast_plane``
     - 128
     - +36.1
     - +50.6
     - +364.1
     - +11.7

Every endpoint that the groups reach is constrained, and no exception lies on their
paths. ``dec_ready`` drives its port buffer (``BUFx6f``) alone, and none of its 16 setup
endpoints has a hold buffer on its path. The same port check run on the 1.1 layout
failed, as it must, on the buffer between the port and its port buffer.

What was not run
----------------

The grade's release bars and the clean-checkout sign-off of all three layouts are
recorded in ``runs/signoff_release_1_2.rst``. The views were read back as the integrator would, and
not simulated. The register files have typical views only, so every figure through a
macro pin is an estimate.
