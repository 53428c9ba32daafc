Hand-off views read back
========================

The core integrator receives ``cattail_ifd`` as a hard macro: the GDS, an abstract LEF,
the netlist, SPEF at SS and FF, Liberty models of both modes at SS and FF, and the SDC of
both modes. ``make views`` writes them from the routed release 1.0 layout in
``build/final`` into ``build/views``, and ``make eco-views`` from the release 1.1 layout
in ``build/eco/final`` into ``build/eco/views``. ``make check-views`` and ``make
eco-check-views`` read them back as the integrator would.

Every figure below comes from those two checks, run with the view and check scripts of
commit 676e360. The 1.0 run read the routed DEF with SHA-256 f39eaefd (the layout signed
off at c5c183f) against that sign-off run's output. The 1.1 run read the routed DEF with
SHA-256 dc4010f6 against a partial sign-off run of the ECO configuration on the same
layout (``ECO_SIGNOFF_OUT=build/signoff_eco_phys``), whose parasitics, placement and
slack checks passed. Both checks passed, in 6 min 2 s each with four threads a session.
The whole sign-off of release 1.1 runs the same check again (Release 1.1 sign-off).

Views
-----

One OpenROAD session extracts the routed DEF with the kit's rules, as sign-off does, and
writes ``cattail_ifd_ss.spef``. The kit has one set of extraction rules, so
``cattail_ifd_ff.spef`` is the same file, and sign-off's SS, FF and TT files are likewise
byte-identical in both runs. Four router sessions, one for each mode and corner, read
that SPEF and write the Liberty model from a copy of the mode's constraints without
``set_driving_cell``. The slow ``func`` session also writes the abstract and the netlist.
One OpenROAD session for each mode writes the hand-off SDC on the SS wires.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes, 1.0
     - Bytes, 1.1
   * - ``cattail_ifd.gds``
     - 53,234,448
     - 53,506,086
   * - ``cattail_ifd.lef``
     - 80,871
     - 80,879
   * - ``cattail_ifd.v``
     - 10,703,831
     - 10,688,324
   * - ``cattail_ifd_ss.spef``, ``cattail_ifd_ff.spef``
     - 54,982,567 each
     - 55,538,338 each
   * - ``cattail_ifd_func_ss.lib``, ``_func_ff.lib``
     - 1,294,148, 1,268,841
     - 1,293,289, 1,269,686
   * - ``cattail_ifd_shift_ss.lib``, ``_shift_ff.lib``
     - 1,298,504, 1,273,255
     - 1,297,604, 1,274,110
   * - ``cattail_ifd_func.sdc``, ``_shift.sdc``
     - 235,952, 236,577
     - 232,484, 233,125

The two abstracts differ only in their first line, which names the target and the
layout. The byte counts of the models were taken before the writer's own stamp line was
dropped from them.

Extraction and reference registers
----------------------------------

The views were first extracted by the router, which found 42,702 nets against the
42,769 of OpenROAD. On those wires the models read four output holds at SS 5.2 to 6.0 ps
better than the block timed on sign-off's wires, and the check failed. The views are now
extracted by OpenROAD. Both hand-off SPEF files equal sign-off's apart from the date
line, 2,041,107 lines for 1.0 and 2,062,304 for 1.1, and the check compares them on
every run.

.. list-table:: ``func`` hold at SS, model / block (ps)
   :header-rows: 1

   * - Port
     - Router's wires
     - Sign-off's wires
   * - ``desc_ready``
     - 155.6 / 149.8
     - 149.9 / 149.8
   * - ``s_axi_rdata[26]``
     - 106.4 / 100.4
     - 100.6 / 100.4
   * - ``s_axi_rdata[3]``
     - 117.0 / 111.9
     - 112.0 / 111.9
   * - ``src_ready``
     - 170.7 / 165.3
     - 165.3 / 165.3

On those same wires the router's timer put the mean ``clk`` arrival at 227.689 ps where
OpenROAD gives 227.71 ps. It therefore picked ``u_hpass.s6_quad_q[1][1][9]`` and
``u_axi_regs.g_rate[3].g_entry[0].entry_q[1]`` as reference registers, where sign-off
picks ``u_hadamard.g_row[1].row_q[18]`` and ``u_axi_regs.s_axi_rdata[1]``. The hand-off
SDC is now written by OpenROAD and names sign-off's registers at SS on both layouts, and
the check compares them. Before this change the check read the constraints before the
parasitics and took ``dec_ready`` hold at FF as 4.3 ps, against 6.8 ps in sign-off.

Builds
------

The SPEF writer stamps the time of day, which the views script empties. The SDC writer
lists the register-file derates in an order that changed between runs, and the script
sorts them. The 1.0 views were built four times and the 1.1 views three times, and every
file came out byte for byte the same. Release 1.1 commits its abstract and models under
``views/`` (``make views-commit``), and its sign-off compares them with a rebuild.

Pins and cells
--------------

Both abstracts are 133.164 x 102.870 um, exactly the die. There are 310 pins on the west
edge (M4), 66 on the east edge (M4) and 149 on the south edge (M5), and ``VDD`` and
``VSS`` are on M9 with six straps each. The abstract, the netlist and all four models
carry the same 525 ports.

.. list-table::
   :header-rows: 1

   * - Instances
     - 1.0
     - 1.1
   * - standard cells (sign-off ``placed_cells``)
     - 38,233
     - 38,928
   * - synthesized standard cells (``synth_cells``)
     - 30,203
     - 30,181
   * - tap / fill / register files
     - 2,926 / 149,307 / 7
     - 2,926 / 147,425 / 7
   * - hold buffers added by the layout
     - 5,579
     - 6,232

Port timing
-----------

The block side is an OpenROAD session of the routed DEF at each corner. It reads the
hand-off SPEF, then the mode's constraints with propagated clocks, then the SPEF again.
The model side is an OpenSTA session of a one-instance top that reads the model, the
hand-off SDC and the block's arrival at the reference register. Input budgets are moved
later and output budgets earlier by that arrival, late for ``-max`` and early for
``-min``. The integrator must do the same at each corner.

.. list-table:: Reference registers, both modes (ps)
   :header-rows: 1

   * - Layout
     - Corner
     - Clock
     - Register
     - Early
     - Late
     - Mean
   * - 1.0
     - SS
     - ``clk``
     - ``u_hadamard.g_row[1].row_q[18]``
     - 208.31
     - 247.11
     - 227.71
   * - 1.0
     - SS
     - ``axi_clk``
     - ``u_axi_regs.s_axi_rdata[1]``
     - 217.95
     - 251.82
     - 234.89
   * - 1.0
     - FF
     - ``clk``
     - ``u_vpass.g_type[1].g_lane[0].g_six.chain_q[5][4]``
     - 122.84
     - 143.12
     - 132.98
   * - 1.0
     - FF
     - ``axi_clk``
     - ``u_axi_regs.g_rate[8].g_entry[2].entry_q[4]``
     - 127.96
     - 147.76
     - 137.86
   * - 1.1
     - SS
     - ``clk``
     - ``u_rate.entry_q[2][5]``
     - 208.54
     - 247.15
     - 227.85
   * - 1.1
     - SS
     - ``axi_clk``
     - ``u_axi_regs.g_rate[2].g_entry[3].entry_q[1]``
     - 216.87
     - 252.97
     - 234.92
   * - 1.1
     - FF
     - ``clk``
     - ``u_coef.bcast_coef_h_q[0]``
     - 122.39
     - 143.71
     - 133.05
   * - 1.1
     - FF
     - ``axi_clk``
     - ``u_axi_regs.g_rate[3].g_entry[2].entry_q[1]``
     - 128.22
     - 147.53
     - 137.87

These are the registers of sign-off's constraints as read, at both corners and in both
modes.

.. list-table:: Worst port slack in ``func``, block / model (ps), release 1.0
   :header-rows: 1

   * - Group
     - Timed
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - stream inputs
     - 273/307
     - 305.1/305.1
     - 42.8/42.3
     - 410.2/410.5
     - 10.1/9.6
   * - stream readies
     - 3/3
     - 224.2/223.0
     - 136.2/136.4
     - 373.5/372.6
     - 63.2/63.5
   * - ``dec_ready``
     - 1/1
     - 76.8/75.9
     - 23.4/23.8
     - 237.0/236.1
     - 6.8/7.4
   * - decision outputs
     - 65/65
     - 183.6/182.9
     - 94.9/95.1
     - 283.7/282.9
     - 39.4/39.7
   * - AXI inputs
     - 54/72
     - 317.9/317.5
     - 40.4/40.3
     - 547.4/547.2
     - 7.7/7.7
   * - AXI outputs
     - 41/41
     - 505.9/505.3
     - 95.4/95.5
     - 641.5/641.2
     - 42.1/42.2
   * - core reset
     - 1/1
     - 273.6/273.6
     - 71.4/71.1
     - 402.4/402.7
     - 24.8/24.4
   * - scan inputs
     - 16/16
     - 304.8/304.8
     - 37.5/37.1
     - 412.5/412.8
     - 9.9/9.5
   * - scan outputs
     - 16/16
     - 309.5/308.9
     - 108.4/108.5
     - 407.6/406.9
     - 48.9/49.3

.. list-table:: Worst port slack in ``func``, block / model (ps), release 1.1
   :header-rows: 1

   * - Group
     - Timed
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - stream inputs
     - 274/307
     - 292.7/292.8
     - 46.2/46.0
     - 406.3/406.6
     - 11.8/11.3
   * - stream readies
     - 3/3
     - 224.1/222.9
     - 136.4/136.6
     - 374.0/373.1
     - 63.9/64.2
   * - ``dec_ready``
     - 1/1
     - 39.1/38.2
     - 52.7/53.2
     - 219.5/218.6
     - 19.5/20.1
   * - decision outputs
     - 65/65
     - 183.4/182.8
     - 94.8/95.1
     - 284.2/283.4
     - 39.9/40.3
   * - AXI inputs
     - 54/72
     - 316.5/316.2
     - 39.3/39.3
     - 547.5/547.3
     - 7.8/7.8
   * - AXI outputs
     - 41/41
     - 506.2/505.6
     - 96.6/96.7
     - 640.9/640.6
     - 41.9/41.9
   * - core reset
     - 1/1
     - 273.9/274.0
     - 71.3/71.0
     - 402.1/402.3
     - 24.1/23.7
   * - scan inputs
     - 16/16
     - 300.4/300.6
     - 39.5/39.1
     - 406.6/406.9
     - 9.3/8.8
   * - scan outputs
     - 16/16
     - 306.1/305.3
     - 108.3/108.5
     - 408.3/407.5
     - 49.4/49.7

The stream inputs gain one timed port in 1.1 (``desc_data[40]``). The hold repair after
detailed routing put a buffer (``hold9386``) between the ``dec_ready`` port and its port
buffer, so its hold at FF rose from 6.8 to 19.5 ps and its setup at SS fell from 76.8 to
39.1 ps.

In ``shift`` every group's hold reads as in ``func``. ``scan_en`` is timed only in
``shift``. For 1.0 it reads 2,723.6 / 2,723.9 ps setup and 73.3 / 72.9 ps hold at SS,
and 3,339.7 / 3,340.0 and 27.6 / 27.1 ps at FF. For 1.1 it reads 2,723.1 / 2,723.4 and
73.2 / 72.8 ps at SS, and 3,340.3 / 3,340.6 and 27.0 / 26.5 ps at FF.

Differences
-----------

Over 3,764 port checks (1.0) and 3,772 (1.1), the model is never more than 0.6 ps
optimistic (``dec_ready`` hold at FF). Apart from two address bits, the model and the
block agree within 1.2 ps. ``s_axi_araddr[2]`` and ``[3]`` read worse in hold in the
model because the router's timer shortens a gate whose inputs switch together, which is
on the safe side. For 1.0 they read 75.0 and 93.5 ps against 87.3 and 107.9 ps at SS,
and 29.0 and 38.7 against 34.9 and 43.9 ps at FF. For 1.1 they read 74.0 and 92.5
against 86.3 and 106.9 ps at SS, and 29.3 and 39.0 against 35.1 and 44.2 ps at FF.

A one-off comparison of the block tables with sign-off's per-path tables found between
893 and 898 port checks per session within 0.01 ps of sign-off, out of 904 to 909. In
every other case sign-off's table reads later than the block, never earlier. That
sign-off's table keeps only the worst path of each endpoint would explain this, but it
was not traced path by path.

Failing inputs
--------------

The report step of the check failed on the router's SPEF (``differs ... at line 4``),
on a copy with one value changed (at line 1,500,000), on a truncated copy, on a missing
sign-off file, and on the SDC written by the router (``counts clk budgets from
u_hpass.s6_quad_q[1][1][9]..., the block at SS from u_hadamard.g_row[1].row_q[18]...``).
A block session whose constraints were read before the parasitics stopped, naming both
registers. With the shift model at SS replaced by the func model, the check failed with
``scan_en setup is timed in the block only``. ``views-commit`` stopped on an empty folder,
on a folder without one model and on a LEF without its origin line. These failing cases
were run on the report step and the sessions directly, not end to end through make.

Not checked
-----------

- The GDS was not read back against the abstract.
- Flat timing of the block inside a chip was not tried.
- The models' areas, pin capacitances and limits were not compared with the block.
- The netlist view was not simulated.
- There is no TT view.
- The view sessions' own worst hold without driving cells is -2.6 ps at SS and -5.2 ps
  at FF for 1.0, and 24.7 and 6.3 ps for 1.1. These are not the block's figures.
- The check depends on sign-off's ``parasitics/`` files, whose names the sign-off
  command does not document. A run without them fails the check.
