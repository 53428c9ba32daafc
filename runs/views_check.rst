Hand-off views read back
========================

The core integrator receives ``cattail_ifd`` as a hard macro: the GDS, an abstract LEF,
the netlist, SPEF and Liberty timing models at SS and FF, and the SDC of both modes.
``make views`` writes them from the routed layout in ``build/final`` (the layout signed
off at commit 3ba3109), and ``make check-views`` reads them back as the integrator
would. Every figure below comes from ``make check-views`` on that layout, run with the
check scripts that were added together with this record, unless a paragraph names
another run. The check took 2 min 28 s with four threads and passed.

Views
-----

Each file is a target of ``views``, which also depends on ``gds``. One router session
for each corner writes the SPEF and the Liberty model of that corner, from a copy of the
functional constraints without ``set_driving_cell``. The slow session also writes the
abstract and the netlist. A third session writes the SDC of both modes.

.. list-table::
   :header-rows: 1

   * - File in ``build``
     - Written by
     - Bytes
   * - ``gds/cattail_ifd.gds``
     - GDS merge
     - 53,234,448
   * - ``views/cattail_ifd.lef``
     - slow session
     - 80,800
   * - ``views/cattail_ifd.v``
     - slow session
     - 10,703,831
   * - ``views/cattail_ifd_ss.spef``
     - slow session
     - 35,442,112
   * - ``views/cattail_ifd_ss.lib``
     - slow session
     - 1,287,288
   * - ``views/cattail_ifd_ff.spef``
     - fast session
     - 35,442,023
   * - ``views/cattail_ifd_ff.lib``
     - fast session
     - 1,266,213
   * - ``views/cattail_ifd_func.sdc``
     - constraints session
     - 241,406
   * - ``views/cattail_ifd_shift.sdc``
     - constraints session
     - 242,067

With ``cattail_ifd_ss.spef`` removed, ``make THREADS=4 views`` ran the slow session
alone (7 s) and wrote the file again. ``make THREADS=4 -W flow/views.tcl -W
flow/views_sdc.tcl views`` ran all three sessions in 15 s, and every file came out
byte for byte as before. Both runs left every file of the stage folders unchanged.

Pins
----

The abstract was checked against the floorplan rule of the specification (section
Floorplan) and against the die of the routed DEF. The macro is 133.164 x 102.870 um,
exactly the die. Every signal pin touches one edge only, the one the rule gives it, and
the same 525 ports with the same directions appear in the abstract, the netlist and both
Liberty models.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
   * - west (``desc_*``, ``ref_*``, ``src_*``)
     - 310
     - M4
   * - east (``dec_*``)
     - 66
     - M4
   * - south (``s_axi_*``, clocks, resets, scan)
     - 149
     - M5
   * - north
     - 0
     -
   * - ``VDD`` (power), ``VSS`` (ground)
     - 1 each
     - M9, six straps of 1.6 um each at 21.6 um

The supply pins come out on M9 without any change to the views script, because the
power grid promotes its M9 straps to block pins and the abstract writer copies them.

Port timing
-----------

The block side is a timing session of the routed DEF with the extracted SPEF of each
corner, ``constraints/func.sdc`` and propagated clocks, set up by
``scripts/timing_session.tcl``. The model side is an OpenSTA session of a one-instance
top, ``chip_top``, that reads the Liberty model of the corner, the kit's buffer library
for the driving cell, the hand-off ``cattail_ifd_func.sdc`` and the block's clock
arrivals listed below.
Each port's worst setup and hold slack is taken on both sides.

In the block's constraints the mean clock arrival is stood for by the clock at one
reference register, which ``at_mean_arrival`` picks. The block's path reports show a
``-max`` budget counting from that register's late arrival and a ``-min`` budget from
its early arrival. The model's arcs count from the clock pin
instead, since its clock arcs contain the insertion delay. A neighbour balanced to the
block's insertion delay launches and captures that much later than the block's pin, so
at the top every input delay of the hand-off SDC is increased, and every output delay
decreased, by the block's arrival at the reference register (late for ``-max``, early
for ``-min``). The ``-reference_pin`` options are dropped. The rest of the hand-off SDC
is kept as written, including the 5% derates. Its register-file derates are left out,
because the top has no register-file cells.

.. list-table:: Clock arrival that the budgets count from (ps)
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Early
     - Late
     - Mean over all registers
   * - SS
     - ``clk``
     - ``u_vpass.bcast_coef_vlane_q[0]``
     - 214.07
     - 253.27
     - 228.16
   * - SS
     - ``axi_clk``
     - ``u_axi_regs.g_rate[11].g_entry[2].entry_q[0]``
     - 216.77
     - 252.72
     - 236.29
   * - FF
     - ``clk``
     - ``u_sched.hprep_desc_q[0]``
     - 122.71
     - 143.08
     - 132.83
   * - FF
     - ``axi_clk``
     - ``u_axi_regs.g_rate[11].g_entry[2].entry_q[0]``
     - 128.40
     - 148.18
     - 138.42

.. list-table:: Worst port slack, block / model (ps)
   :header-rows: 1

   * - Group
     - Timed ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - stream inputs
     - 273 of 307
     - 300.1 / 300.2
     - 49.0 / 48.5
     - 410.6 / 410.9
     - 10.4 / 9.8
   * - stream readies
     - 3 of 3
     - 227.4 / 226.0
     - 132.3 / 132.5
     - 372.4 / 371.5
     - 63.7 / 64.0
   * - ``dec_ready``
     - 1 of 1
     - 73.5 / 72.9
     - 24.2 / 24.5
     - 238.4 / 237.7
     - 4.3 / 4.7
   * - ``dec_valid``, ``dec_data``
     - 65 of 65
     - 187.4 / 186.7
     - 89.9 / 90.1
     - 283.0 / 282.2
     - 39.5 / 39.8
   * - AXI inputs, ``axi_rst_n``
     - 54 of 72
     - 310.2 / 309.8
     - 38.6 / 38.6
     - 544.1 / 543.9
     - 8.2 / 8.1
   * - AXI outputs
     - 41 of 41
     - 502.3 / 501.6
     - 98.2 / 98.3
     - 640.0 / 639.8
     - 42.8 / 42.8
   * - ``rst_n``
     - 1 of 1
     - 266.1 / 266.2
     - 78.3 / 78.0
     - 401.6 / 401.9
     - 25.6 / 25.1
   * - ``scan_in``
     - 16 of 16
     - 297.8 / 297.8
     - 43.2 / 42.8
     - 411.4 / 411.7
     - 9.1 / 8.5
   * - ``scan_out``
     - 16 of 16
     - 315.8 / 315.0
     - 104.0 / 104.0
     - 408.3 / 407.5
     - 49.0 / 49.4
   * - ``scan_en``
     - 0 of 1
     - untimed
     - untimed
     - untimed
     - untimed

No port's worst path starts or ends at a register-file pin, so none of these figures is
an estimate on that account. The check marks a group with an asterisk where one does.

Differences and their causes
----------------------------

Per port, the model reads within 1.4 ps of the block everywhere except the hold of two
address bits. The largest of these differences is the setup of ``src_ready`` at SS, and
most are under 1 ps. They are of the size that interpolation in the model's tables
gives, and they were not traced further.

``s_axi_araddr[2]`` and ``s_axi_araddr[3]`` read worse in hold in the model: 74.2 and
92.4 ps against 86.6 and 107.4 ps at SS, 29.5 and 39.3 against 35.4 and 44.6 ps at FF.
The model is written by the router's timer, which shortens the minimum delay of a gate
whose inputs switch together. OpenROAD, whose timer the block session uses, takes no
such reduction. On the hold path from ``s_axi_araddr[2]`` to
``u_axi_regs.s_axi_rdata[0]`` at SS, the gate ``_35245_`` (``OA331x1_ASAP7_75t_R``, in
front of the read-data register) takes 35.4 ps in OpenROAD and 29.6 ps in the router.
Both delay reports give the same table delay for its input ``B2`` (44.3 ps rising), and
the router takes 6.2 ps off it (7.8 ps falling) for the inputs that switch together. The
model is therefore pessimistic for these hold paths, which is the safe side at the top,
and the check lists them as notes.

The 53 untimed ports are untimed on both sides: ``scan_en``, held at 0 by case analysis,
and 52 input bits that no cell reads (``desc_data[63:40]``, ``ref_data[159:150]``, the
AXI address bits 1:0 and protection bits of both channels, and eight bits of
``s_axi_wdata``).

Two other ways of applying the budgets were tried on the same views, with model sessions
in a scratch folder, to see what the integrator must not do:

- Without the hand-off SDC's derates at the top, the inputs read up to 2 ps better, but
  the outputs 17 to 24 ps better at SS and 9 to 13 ps at FF. The model's clock-to-output
  arcs are nominal and take the top's derates, while its setup and hold arcs already
  hold the block's, which a cell-delay derate does not touch.
- With the mean arrival over all registers in place of the reference register's early
  and late arrival, the inputs read up to 25 ps better in setup and up to 20 ps better
  in hold at SS (about 10 ps at FF), and the outputs up to 26 ps worse. The integrator
  must therefore take the late and the early arrival of the reference register at each
  corner, which this record lists.

The block column is the project's timing session, not the sign-off. That session reads
the constraints before the parasitics, and ``at_mean_arrival`` then picks another
reference register than the sign-off does. At SS this session counts ``clk`` budgets
from ``u_vpass.bcast_coef_vlane_q[0]``, the sign-off's constraints as read from
``u_hadamard.g_row[1].row_q[18]``, and ``at_mean_arrival`` called again after the SPEF
was read picked a third register. ``dec_ready`` at FF therefore has 4.3 ps of hold
here, against 6.8 ps from ``dec_ready`` to ``stall_run_q_ref`` in the sign-off's FF
results.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Instances
     - Netlist view
     - Synthesized netlist
     - Sign-off
   * - standard cells
     - 38,233
     - 30,203
     - 38,233 placed, 30,203 synthesized
   * - tap cells
     - 2,926
     - 0
     -
   * - fill cells
     - 149,307
     - 0
     -
   * - decap cells
     - 0
     - 0
     -
   * - register files
     - 7
     - 7
     -
   * - total
     - 190,473
     - 30,210
     -

The sign-off's ``placed_cells`` counts standard cells without fill, decap, taps and
macros, and equals the netlist's 38,233. Its ``synth_cells`` leaves out the seven
register files in the same way. Against the synthesized netlist, the layout added 5,579
hold buffers, 1,325 repair buffers, 537 clock buffers, 374 tie cells, 339 input and 125
output port buffers and 9 other cells (six ``axi_clk`` delay buffers, the ``scan_en``
port buffer, the lockup latch and one slew buffer), and removed 258 synthesized cells,
mostly inverters. The netlist view carries the fill and tap cells as well, so it is the
whole layout, 190,473 instances as in the routed DEF.

A failing input
---------------

A copy of the abstract with ``dec_valid`` moved from the east edge to the west (same
layer, same height) was given to the check with ``make check-views VIEW_LEF=COPY
VIEW_CHECKS=SCRATCH``. It failed::

    FAIL pin dec_valid: on the west edge, expected east
    FAIL check-views

A second copy with the ``VDD`` straps on M8, read by the report step alone on the same
timing tables, failed with ``FAIL pin VDD: on M8, expected M9 only``. The first runs of
the check, before its reference-register step worked, failed on the missing timing
tables (``FAIL timing: missing table``), as a check that cannot run must.

Not checked
-----------

- The GDS was not read back against the abstract (pin shapes, size, layer map).
- Only the ``func`` constraints were applied at the top. The ``shift`` SDC was written
  but not timed against the models.
- The SPEF files were read by the block session only. Flat timing of the block inside a
  chip was not tried. Both come from the kit's single set of extraction rules, so they
  differ only in 123 lines, in the last digit of a value or the numbering of a net's
  inner nodes.
- The models' areas, pin capacitances, transition and capacitance limits and clock-tree
  arcs were not compared with the block.
- The abstract blocks every layer it uses over the whole macro, M9 included, so its
  obstruction covers the supply straps. Whether the chip's router connects to them from
  above was not tried, and the abstract carries no antenna data.
- The netlist view was not simulated. Its fill and tap cells have no function.
- The view sessions print their own worst slack from the constraints without driving
  cells: hold -4.5 ps at SS (``dec_ready`` to ``stall_run_q_ref``) and -7.1 ps at FF.
  These are not the block's figures. With the driving cell at the top, ``dec_ready``
  reads 24.5 ps at SS and 4.7 ps at FF above. The FF path was not looked at.
- There is no TT view.
