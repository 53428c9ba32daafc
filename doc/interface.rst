Cattail-IFD interface
=====================

The block takes one unit as a descriptor, 15 reference rows and 8 source rows on three
valid/ready streams, and returns one 64-bit decision for it. Rate tables and control sit
behind an AXI4-Lite slave on ``axi_clk``. Every transfer follows the usual valid/ready
rule: it takes place in a cycle in which valid and ready are both high, and a sender
holds valid and data until then.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by 2, edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, active low
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - descriptor
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - ``clk``
     - reference row handshake
   * - ``ref_data``
     - in
     - 160
     - ``clk``
     - reference row, pixel ``i`` in bits ``10i+9:10i``
   * - ``src_valid``, ``src_ready``
     - in, out
     - 1, 1
     - ``clk``
     - source row handshake
   * - ``src_data``
     - in
     - 80
     - ``clk``
     - source row, pixel ``i`` in bits ``10i+9:10i``
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - ``clk``
     - decision handshake
   * - ``dec_data``
     - out
     - 64
     - ``clk``
     - decision
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - write address
   * - ``s_axi_awprot``
     - in
     - 3
     - ``axi_clk``
     - ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - read address
   * - ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains, 0 to 14 on ``clk``, 15 on ``axi_clk`` then ``clk``

Every ready output comes from a register or from one gate after registers.

Units on the streams
--------------------

A unit is one descriptor, 15 reference rows and 8 source rows, each stream in order. The
n-th descriptor belongs with the n-th group of 15 reference rows and the n-th group of 8
source rows. The three streams are independent: each may run ahead of the others by up
to the block's buffering (at least 4 descriptors, 8 reference windows and 4 source
blocks).

Reference row ``y`` (0 to 14) starts 3 rows above and 3 pixels left of the unit. Pixel 15
of a reference row is ignored. Source row ``y`` (0 to 7) holds the unit's 8 pixels of
that row. Pixels are unsigned 10-bit values.

.. list-table:: Descriptor (``desc_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``hphase``
     - horizontal sub-pixel phase, in sixteenths
   * - 7:4
     - ``vphase``
     - vertical sub-pixel phase, in sixteenths
   * - 19:8
     - ``lambda``
     - Lagrange multiplier, unsigned, 4 fractional bits
   * - 31:20
     - ``step``
     - quantizer step in Hadamard coefficient units, unsigned
   * - 39:32
     - ``tag``
     - returned with the decision
   * - 40
     - ``same_filter``
     - 1 restricts the decision to pairs 0, 4 and 8 (release 1.1, ignored by release 1.0)
   * - 63:41
     -
     - ignored

.. list-table:: Decision (``dec_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``tag``
     - the descriptor's tag
   * - 11:8
     - ``pair``
     - chosen pair, ``3*v + h`` (0 to 8)
   * - 32:12
     - ``cost``
     - ``SATD + ((lambda * rate) >> 4)`` of the chosen pair
   * - 51:33
     - ``satd``
     - SATD of the chosen pair
   * - 63:52
     - ``rate``
     - rate of the chosen pair

Decisions leave in unit order. The function that gives them is in the specification
(Cattail-IFD specification, section Function).

Rules for the decision receiver
-------------------------------

A registered copy of ``dec_ready`` freezes the whole pipeline, so the block makes
progress only in cycles after ``dec_ready`` is high. The receiver must therefore hold
``dec_ready`` high whenever it has room for a decision. It must not wait for
``dec_valid``, nor for the block to accept an input, before it raises ``dec_ready``,
because neither will happen while ``dec_ready`` is low. A receiver that raises
``dec_ready`` only in answer to ``dec_valid`` deadlocks the block. The testbench
asserts that ``dec_ready`` is never low for more than 512 cycles in a row while a unit
is in flight (from its first accepted transfer until its decision is taken) and
``dec_valid`` is low.

At most one decision can reach the output after ``dec_ready`` falls, and the output skid
holds two, so no decision is lost. ``dec_valid`` and ``dec_data`` are held while
``dec_ready`` is low.

Throughput
----------

With ``dec_ready`` held high and inputs always offered, the block completes one unit
every 180 cycles at C = 2 (360 at C = 1), measured from the first decision to the last
over back-to-back units. The reference stream then needs one transfer every 12 cycles at
most at C = 2 (24 at C = 1), and the source and descriptor streams fewer.

Resets
------

Each reset is registered on entry and acts one cycle after the port changes.

*Core reset alone* (``rst_n`` low). While the registered reset is high, ``desc_ready``,
``ref_ready``, ``src_ready`` and ``dec_valid`` are low, and no input transfer takes place.
The reset empties the pipeline, the descriptor queue, the reference and source slots,
the plane buffers and the skid. Units that were partly received, in flight, or decided
but not yet delivered are discarded. The AXI registers and the rate table keep their
values, and the shadow copies the table while the reset lasts.

Every sender must withdraw valid during a core reset and discard the units that the
block had not yet decided. After the reset, the three streams restart together with a
new unit: a descriptor, reference row 0 and source row 0. The streams carry no start
marker, so a sender that continued a partly sent unit would pair rows of two units with
the wrong descriptor, and every later unit would stay misaligned.

A transfer offered in the first cycle after the registered reset falls completes
normally. A ready can first be high in the cycle that ends at the second rising edge of
``clk`` after ``rst_n`` rises, so a transfer can first take place at that edge.

*AXI reset alone* (``axi_rst_n`` low). The AXI registers and the table return to their
reset values, COMMIT is set, and ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low while the registered
reset is high. A transaction in progress is abandoned without a response. The core goes
on. The shadow loads the reset table while the reset lasts, within 3 cycles of the
registered reset or after the last lookup of a unit then under way, so only that unit is
rated with the old table. Releases 1.0, 1.1 and 1.4, and the layouts of releases 1.2,
1.3 and 1.5 built before the fix, keep the reset table out of the shadow until
``axi_rst_n`` rises, so every unit that starts its lookups during the reset is rated with
the old table (Cattail-IFD specification, section AXI reset fix).

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, and they are independent. A write
is taken once ``s_axi_awvalid`` and ``s_axi_wvalid`` have both been seen high at a rising
edge at which ``s_axi_bvalid`` is low (a response taken at that edge still counts as
waiting). ``s_axi_awready`` and ``s_axi_wready`` then rise together in the next cycle,
for one cycle, because every ready comes from a register.
``s_axi_bvalid`` follows in the cycle after the transfer and holds until
``s_axi_bready``. ``s_axi_arready`` is high whenever no read data is waiting, so a read
is taken in the cycle in which ``s_axi_arvalid`` rises, and ``s_axi_rvalid`` follows in
the next cycle and holds until ``s_axi_rready``. Address bits 1:0 are ignored.

Write strobes select the bytes that a write changes. An access to an address outside the
map, and a write to a read-only register, returns SLVERR (``2'b10``) and changes
nothing, and such a read returns 0. Every other access returns OKAY.

When a read and a write of the same register are accepted in the same cycle, the read
returns the value from before the write.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0xCA71_0001
     - block identifier in bits 31:8, revision in bits 7:0
   * - 0x004
     - ``CONFIG``
     - RO
     - C
     - bits 1:0 hold ``COLUMNS``, other bits 0
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``COMMIT``, other bits read 0 and ignore writes
   * - 0x100 to 0x12C
     - ``RATE0`` to ``RATE11``
     - RW
     - see below
     - four table entries each, in bits 5:0, 13:8, 21:16 and 29:24, other bits read 0

``ID`` reads 0xCA71_00 in bits 31:8 in every release. Bits 7:0 are the revision, 0x01 in
releases 1.0 to 1.5, with or without the AXI reset fix. From release 1.5 on, the revision
is set in metal, and each change made in metal only on the 1.5 layout raises it by one,
so that software can tell such a block from its base. The revision reads the same in
every cycle and after any reset.

``RATEn`` holds entries ``4n`` to ``4n+3``, entry ``4n+k`` in bits ``8k+5:8k``, where the
entry index is ``t = 16*band + 4*bin + run``. The reset values follow the formula in the
specification (Cattail-IFD specification, section Rate).

Table update
~~~~~~~~~~~~

Writing 1 to ``COMMIT`` asks the core to load the table into its shadow. ``COMMIT`` reads
1 until the load has taken place and then returns to 0 by itself. Writing 0 has no
effect. The core loads the whole table at once, between units. Software updates the table
as follows:

1. Read ``CONTROL`` until ``COMMIT`` is 0.
2. Write the ``RATEn`` registers that change.
3. Write 1 to ``COMMIT``.

Every unit is rated with one table: that of a commit or, after a core reset, the table
as the registers hold it when the reset ends, uncommitted writes included. The load waits
while the core reset lasts and while the registered copy of ``dec_ready`` is low, so
COMMIT reads 1 for as long as either lasts. Software must not write a ``RATEn``
register while ``COMMIT`` reads 1, because the load may then take a table that is partly
written. A unit that is in flight while a commit takes place is rated with the old or the
new table, and which one depends on its position in the pipeline.

Scan
----

In ``shift`` both clock ports are driven from the chip's scan clock at up to 200 MHz,
bypassing the chip's divider. ``scan_en`` high shifts every chain by one bit on each
rising edge. The chains invert at each flip-flop. Chains 0 to 14 are clocked by ``clk``.
Chain 15 starts with the ``axi_clk`` flip-flops and ends, behind a lockup latch that does
not invert, with ``clk`` flip-flops. SRAM enables are low while ``scan_en`` is high.
