ECO of release 1.1
==================

Release 1.1 adds the descriptor's ``same_filter`` bit as a functional ECO on the routed
database of release 1.0 (Cattail-IFD specification, section Release 1.1 engineering
change). This record covers the runs of ``make eco-route THREADS=8`` that built the ECO
layout, with the scripts of commit d717c89, and the partial sign-off runs of the ECO
configuration on it (``--only`` on every check but ``rtl`` and ``record``, into
``build/signoff_eco_phys`` and ``build/signoff_eco_func``), then the whole sign-off of
the ECO layout by ``make eco-signoff THREADS=8 SIGNOFF_ARGS=--record`` at the same
commit. The routed DEF of the last ECO run has SHA-256 dc4010f6, and every run below
read that layout.

Comparison of the netlists
--------------------------

The patched RTL was synthesized by the 1.0 script in 4 s. The two netlists have 16,301
and 16,335 endpoints. A first comparison by the structure of each endpoint's cone, blind
to gate names, found 5,133 changed endpoints, and 4,465 once drive strength, threshold
voltage and buffers were left out too. Synthesis rebuilds much unchanged logic in another
way after any change, so structure says little. The comparison now evaluates every net
from the Liberty functions over 1,024 patterns and finds the 18 endpoints that the
specification expects: the data inputs of the 17 new flip-flops and the enable of
``u_cost.u_best_gate``. Its first run stopped because it also listed the clock pins of
the new flip-flops, which take their clock from a neighbor and are no longer compared::

    eco_patch: changed endpoints differ from the expected list: 17 unexpected
    [('desc_port_data_q[40]$_DFF_P_', 'CLK'), ...

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - gates in the changed cones, 1.0 synthesized netlist
     - 97
   * - gates in the changed cones, patched netlist
     - 146
   * - gates copied (no equal in the routed 1.0 netlist)
     - 43
   * - routed 1.0 nets taken as they are
     - 48
   * - new flip-flops (``SDFHx1``, LVT)
     - 17
   * - port buffers (``desc_data[40]``)
     - 1
   * - endpoints of 1.0 disconnected
     - 1
   * - gates of 1.0 removed, none outside the old enable cone
     - 19

Each new flip-flop entered its chain ahead of the register of release 1.0 on its own
gated clock whose name is nearest its own, such as ``u_desc_fifo.entries_q[2][40]``
ahead of ``u_desc_fifo.entries_q[2][4]`` and ``u_cost.q2_same_filter_q`` ahead of
``u_cost.q2_satd_q[18]``. The floorplan and scan check on the ECO layout reads chains of
497 to 502 flip-flops, at most 0.8% from their mean of 498.0, with chain 15 still
``axi_clk``, the latch and then ``clk``.

Placement and timing
--------------------

The first complete run placed each new cell at the mean of every placed cell on its
nets. The enable of the best-pair clock gate then ended at -10.2 ps at SS, through the
same comparator and the same three levels of logic after it as in release 1.0. The new
gates had long wires (9.2 and 10.0 fF on the last two), because the stall copy and the
valid flag on their inputs pull toward the middle of wide nets, and the repair stopped
at -9.0 ps after sizing three cells. The next run placed each cell at the mean of its
direct drivers and loads. Legalization moved three cells over 12 rows, the furthest
``u_sched.hprep_desc_q[40]`` by 8.6 um, and the detailed router cleared 77 violations in
five passes.

.. list-table:: Flow figures in the ECO stage, worst over both modes (ps)
   :header-rows: 1

   * - Point in the stage
     - Setup SS
     - Hold SS
     - Hold FF
   * - release 1.0 database, extracted
     - +29.8
     - +18.2
     - +4.3
   * - edits routed, before repair
     - -22.9
     - -7.6
     - -9.5
   * - after repair and the second route
     - +13.5
     - +25.3
     - +7.4

The setup repair moved two cells to a faster Vt and stopped. The hold repair inserted
653 buffers (``hold*``), on scan inputs (about 450) and data inputs across the design,
and the second detailed route cleared 19 violations. At the start of the stage only two
endpoints of release 1.0 were under the 5 ps hold margin at FF on extracted wires, and 44
under 7.5 ps. The repair reads more endpoints under its margin than that, and
re-extracting after the incremental route started gave the same 653 buffers. One of them
sits between the ``dec_ready`` port and its port buffer.

Sign-off of the ECO layout
--------------------------

The sign-off command ran from 00:45 to 01:21 (``rtl`` alone took 35.5 minutes) and
ended with the line below. The floorplan and scan check, own checks, views check and
register-file pin reports that followed passed, and the target exited 0 at 01:33. It wrote the record rows of ``cattail_ifd_eco`` in ``runs/signoff.csv``, so its
record check was not applicable::

    SIGNOFF PASS cattail_ifd_eco: 31 passed; not applicable: antenna, levels, record

The ``rtl`` check proved all but 733 of 25,201 compare points, which rest on 20,000
random cycles (``u_cost.q1_high_q`` and others of the multipliers). The three planted
faults were caught by the bench: the ignored bit and the late bit by the workload run
(unit 4, ``same_filter`` 1, at cycle 1,115) and the unrestricted tie by the extremes run
(unit 312 at cycle 56,555).

The earlier partial runs passed every check they ran: frozen, equiv, slack, clocks,
electrical, sdc, constrained, exceptions, corners, parasitics, routing, drc, lvs, grid,
macros, crossings, structure, placement and size into ``build/signoff_eco_phys``, and
lock, design, bench, coverage, mutants, gatesim, power, ir and faults into
``build/signoff_eco_func``. ``goals`` failed in each only for the figure that the other
run measured.

.. list-table:: Frozen figures against the release 1.0 layout
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - cells added
     - 714 (61 of the change, 653 hold buffers)
     - 775
   * - cells removed
     - 19
     - 123
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,546
     -

Pins, pin order, outline, placement and clock tree passed with the 19 removed gates and
the 17 new flip-flops named as exceptions. Sign-off counts no cell as resized, because
the three cells that the repairs sized are new ones.

.. list-table:: Worst slack from sign-off (ps), release 1.0 at c5c183f and 1.1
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
     - +2269.5
     - +2269.8
     - +2341.3
     - +2341.5
     - +2378.9
     - +2379.0
   * - hold ``shift``
     - +20.9
     - +25.3
     - +11.3
     - +13.5
     - +5.9
     - +7.2

The worst setup path at SS is now the clock-gating check at ``u_cost.u_best_gate``
(+20.3 ps), from ``u_cost.q2_cost_q`` through the cost comparator and the new enable
logic. The next, a vertical lane's sum chain, lost 10 ps to a hold buffer and reads
+27.1 ps. The worst hold at FF is an AXI table entry (+7.2 ps). The flow read +7.4 ps
hold at FF against sign-off's +7.2 ps on the ECO layout, and +4.3 ps against +5.9 ps on
release 1.0.

The own checks on the ECO layout read: scan shift through 16 chains of 7,968 flip-flops
(702 shifts, 3,264 bits compared); control outputs known 46 cycles after reset on the
patched RTL and both netlists; insertion delay at most 257.9 ps at SS and skew 23.5 ps
(SS) and 20.6 ps (FF) over both clocks and the register files; SLVT 9.1% of 38,928
cells; stall and broadcast groups worst at +37.6 ps setup at SS and +9.4 ps hold at FF
(``bcast_coef``), every endpoint constrained and no exception. These own checks read the
SPEF of the views, which OpenROAD now extracts as sign-off does (Hand-off views read
back), so their figures are not comparable with the 1.0 records, which read the
router's extraction.

Not checked here
----------------

The allowance of 697
hold buffers in the bound on added cells is a judgement (specification, section
Sign-off of the change). Why the repair buffers endpoints that the extracted timing puts
above its margin was not traced further than the re-extraction.
