Cattail-IFD specification
=========================

Cattail-IFD chooses the AV1 dual interpolation filter for each 8x8 luma unit of an
encoder core. For every unit it predicts the block with all nine pairs of horizontal and
vertical filter types, compares each prediction with the source by 4x4 Hadamard SATD and
a tabled rate estimate, and returns the pair with the lowest cost SATD + lambda*R. The
block is one flat ASAP7 macro, ``cattail_ifd``, clocked at 889 ps at the SS corner
(0.63 V, 100 C).

Ports, fields, registers and the rules that a user of the block must keep are given in
the interface description (Cattail-IFD interface). This document gives the function, the
micro-architecture, the clocking and the floorplan, and derives the main sizes and
margins.

Function
--------

Filter types are numbered regular 0, smooth 1 and sharp 2. The pair index is
``3*v + h``, where ``h`` is the horizontal and ``v`` the vertical filter type.

Notation
~~~~~~~~

``Round2(x, n)`` is ``(x + 2**(n-1)) >> n`` with an arithmetic shift, as in the AV1
Bitstream and Decoding Process Specification, section 4.7 (mathematical functions).
``F[t][p][k]`` is tap ``k`` (0 to 7) of filter type ``t`` at phase ``p`` (0 to 15), taken
from the table Subpel_Filters of that specification, section 7.11.3.4 (block inter
prediction process), rows 0 (regular), 1 (smooth) and 2 (sharp). The taps are typed into
``rtl/ifd_coef.sv`` and into the reference model.

A unit brings a reference window ``ref[y][x]`` of 15 rows by 15 pixels (``y`` and ``x``
from 0 to 14, pixel 15 of each row unused), whose pixel ``[3][3]`` is the first pixel of
the unit, and a source block ``src[y][x]`` of 8 by 8 pixels. All pixels are unsigned 10-bit
values. The descriptor gives the horizontal phase ``hp`` and the vertical phase ``vp``.

Prediction
~~~~~~~~~~

The horizontal pass computes, for each type ``h``, each of the 15 rows and each of the
8 columns::

    mid[h][y][x] = Round2(sum_k F[h][hp][k] * ref[y][x + k], 3)

Every value of ``mid`` fits a signed 16-bit sample. Its range is -7161 to 23529, reached
by the sharp taps at phase 8. The vertical pass then computes, for each pair
``(h, v)``, each row ``y`` and column ``x`` from 0 to 7::

    pred[3v+h][y][x] = Clip(Round2(sum_k F[v][vp][k] * mid[h][y + k][x], 11), 0, 1023)

These are the AV1 rounding constants for 10-bit, non-compound prediction
(InterRound0 = 3, InterRound1 = 11).

Residual and SATD
~~~~~~~~~~~~~~~~~

The residual ``d = src - pred`` is a signed 11-bit value. It is split into four 4x4
blocks at rows and columns 0 and 4. Each block is transformed by the sequency-ordered
Walsh-Hadamard matrix::

    W = [ [1,  1,  1,  1],
          [1,  1, -1, -1],
          [1, -1, -1,  1],
          [1, -1,  1, -1] ]

    c[u][v] = sum_{i,j} W[u][i] * W[v][j] * d[i][j]

``u`` is the vertical and ``v`` the horizontal frequency. A coefficient fits 15 bits with
sign (magnitude at most 16368). The SATD of a pair is::

    SATD = sum over the four blocks of Round2(sum_{u,v} |c[u][v]|, 1)

which fits 19 bits (at most 523,776, and by Parseval's relation at most 130,944). Every
coefficient of a block has the parity of the sum of its residuals, so the sum of the 16
magnitudes is even and the rounding by 1 is exact.

Rate
~~~~

Each coefficient is given a band, a level bin and a zero-run class, and the rate of a
pair is the sum over its 64 coefficients of the table entry ``R[band][bin][run]``.

.. list-table:: Band of position (u, v)
   :header-rows: 1

   * - Band
     - Code
     - Positions
   * - DC
     - 0
     - u = v = 0
   * - low
     - 1
     - 0 < u + v <= 2
   * - high
     - 2
     - u + v >= 3

The level bin compares ``a = |c|`` with three thresholds taken from the quantizer step
``s`` (12 bits, unsigned)::

    T1 = (s + 1) >> 1
    T2 = s + T1
    T3 = 2*s + T1

    bin = 0 if a < T1, 1 if a < T2, 2 if a < T3, else 3

The coefficients of a block are scanned in the 4x4 zig-zag order, given as positions
``4u + v``: 0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15. The run class of a
coefficient is the number of bin-0 coefficients directly before it in that order within
its block, up to 3. The first coefficient of a block has run class 0.

The table has 3 x 4 x 4 = 48 entries of 6 bits, at index ``t = 16*band + 4*bin + run``.
A pair's rate fits 12 bits (at most 64 x 63 = 4032). After reset an entry holds::

    R = 1                        if bin = 0
    R = 4*bin + 2 + band + run   otherwise

so that a zero coefficient is cheap and a large coefficient late in a run is dear.
Software may replace the table through the AXI4-Lite registers.

Cost and decision
~~~~~~~~~~~~~~~~~

Lambda is an unsigned 12-bit value with 4 fractional bits. The cost of a pair is::

    J = SATD + ((lambda * R) >> 4)

which fits 21 bits. The decision is the pair with the lowest ``J``. Where several pairs
have the lowest ``J``, the lowest pair index wins. The decision word carries the pair's
index, ``J``, SATD and rate, and the descriptor's tag.

The descriptor's ``same_filter`` bit restricts the choice. With it set, the candidates
are the three pairs whose horizontal and vertical types are equal: 0 (regular), 4
(smooth) and 8 (sharp). These are the only pairs that an AV1 sequence with
``enable_dual_filter`` equal to 0 can code. The decision is then the candidate with the
lowest ``J``, the lowest index winning a tie, and the word carries that pair's index,
``J``, SATD and rate. With the bit clear, every pair is a candidate. Release 1.1 brings
the bit. Release 1.0 ignores it and decides over all nine pairs.

Reference model
~~~~~~~~~~~~~~~

``tb/ifd_model_pkg.sv`` holds an untimed model of this section, written as plain loops.
It computes a unit's decision from its descriptor, window, source and table. The
testbench predicts every decision with it, and ``tests/cases/`` holds units whose
results were worked by hand.

Throughput and micro-architecture
---------------------------------

``COLUMNS`` (C) is a parameter of ``cattail_ifd``, 2 by default, and 1 is allowed. The
horizontal pass makes 3 types x 15 rows x 8 columns = 360 samples a unit, C a cycle. The
vertical pass reads the same 360 samples, C a cycle, and each sample feeds the three
vertical types, so it has 3C lanes. Both passes therefore take 360/C cycles a unit (180
at C = 2), and they work on consecutive units at the same time. The sustained rate is one
decision every 360/C cycles, which at 1.125 GHz is 6.25 million units a second at C = 2.

Data flow
~~~~~~~~~

A unit's descriptor enters a 4-entry queue, its reference rows are written to one of 8
reference slots and its source rows to one of 4 source slots. Once all three parts of
the next unit are present and a plane buffer is free, the scheduler starts its
horizontal pass.

The horizontal pass reads one reference row at a time and holds it for 12 cycles at
C = 2 (24 at C = 1). In those cycles it computes the three types over the
column groups and writes the results to the horizontal plane of the unit. The write
order is row, then type, then column group. At C = 2 the write index of the sample pair
at row ``y``, type ``h`` and column pair ``p`` is ``w = 12y + 4h + p``.

The vertical pass reads the plane by type, then column group, then row: ``t = 60h + 15p
+ y`` at C = 2. Each read feeds the 3C lanes. A lane is a transposed 8-tap filter that
sees rows 0 to 14 of one column and emits output rows 0 to 7 as input rows 7 to 14
arrive. Its output is rounded by 11 and clipped to 10 bits.

The residual stage reads the source row that matches each output row, subtracts, and
keeps the first column pair of each group of four columns until the second arrives, so
that the Hadamard stage sees rows of four. The Hadamard stage transforms the blocks of
the three pairs that share a horizontal type in parallel. The rate stage bins and prices
the coefficients, and the cost stage adds SATD and lambda*R and keeps the running
minimum. A pair's cost is complete after the last column group of its horizontal type,
so pairs complete in the order 0, 3, 6, 1, 4, 7, 2, 5, 8, and the minimum compares the
index on equal cost.

Horizontal planes and their handover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two plane buffers, one macro each, are used in turn. A 64-bit word holds four samples of
one type and one row, columns ``4q`` to ``4q+3``, at address ``30h + 2y + q``. A unit
uses 90 words. The horizontal pass writes 16C bits a cycle under the write mask. The
vertical pass reads a whole word and uses the C samples of its column group.

Neither pass waits for the other to finish a whole plane, because two units would then
take 360 + L cycles at C = 2, where L is the depth of the horizontal pipeline. Ownership
is kept per access instead, and counted at the plane's write and read ports. A read and
a write of one word in one cycle is not allowed, so both limits are derived per 64-bit
word.

*Reads after writes.* Word ``(h, y, q)`` is complete after its last write, at
``w = 12y + 4h + 2q + 1`` (C = 2), and is first read at ``t = 60h + 30q + y``. If reads
start D cycles after writes, every word is complete before its first read when
``D >= max(12y + 4h + 2q + 1 - 60h - 30q - y) + 1 = 156``, at row 14 of type 0 and
word 0.

*Writes after reads.* A buffer is written again for the unit after next. Word
``(h, y, q)`` is last read at ``t = 60h + 30q + 15 + y`` and first written at
``w = 12y + 4h + 2q``. If writes start E cycles after the previous occupant's reads,
every word is read for the last time before it is overwritten when
``E >= max(60h + 30q + 15 + y - 12y - 4h - 2q) + 1 = 156``, at row 0 of type 2 and
word 1.

At C = 1 the same steps (``w = 24y + 8h + x``, ``t = 120h + 15x + y``) give 326 for both.

The scheduler applies both limits to each access. A plane read with index ``t`` is
issued only when the writes of that unit number at least ``min(t + 156, 180)``, and a
plane write with index ``w`` only when the reads of the buffer's previous unit number at
least ``min(w + 156, 180)`` (326 and 360 at C = 1). The vertical pass issues each read
as soon as this rule allows, so in steady traffic it runs 157 cycles behind the
horizontal pass (327 at C = 1), one more than the limit because reads are counted at
the scheduler's issue register, a cycle ahead of the macro. The read limit therefore
binds at the start of every unit, and the write limit holds with 47 cycles to spare
(360 - 157 - 156, or 67 at C = 1), so it never stalls the horizontal pass. A schedule
with the vertical pass exactly one unit behind would leave 24 cycles at each handover
(34 at C = 1), and the per-access rule keeps either schedule correct. The RTL asserts in
simulation that no plane word is read before its last write or written before its last
read.

Stall
~~~~~

``dec_ready`` is registered into several copies of ``stall_run_q``, each loaded from the
port in the same cycle and placed beside the logic it drives. While a copy is low, its
region holds every pipeline register, SRAM enable and clock-gate enable, and the input
readies are low. The two-entry skid at the output is the only place that absorbs the
stall. It is enough, because ``stall_run_q`` follows ``dec_ready`` by one cycle, so at
most one decision can enter the skid after ``dec_ready`` falls. No stall path has a
multicycle or false-path exception.

The registered core reset overrides the stall in every clock-gate enable. The resets are
synchronous, so a gated bank would otherwise keep its state through a reset taken while
``dec_ready`` is low. SRAM enables and input readies stay low during the reset. The
register-file clock gates of release 1.4 are the one exception (section Gated
register-file clocks).

Broadcast nets
~~~~~~~~~~~~~~

The per-unit coefficient sets (``bcast_coef_*``), lambda and step (``bcast_lambda_q``,
``bcast_step_q``) and the plane read data (``bcast_plane_*``) are registered at their
source and again beside their loads, which they reach with a full cycle. Registers on the
stall and broadcast nets keep these prefixes through synthesis, so that their worst
slack can be reported alone at SS and FF.

Rate table shadow
~~~~~~~~~~~~~~~~~

The table lives in the ``axi_clk`` domain. The rate stage reads a copy in the core
domain, the shadow. The shadow loads the whole table in one cycle, and only when the
control bit COMMIT is set and no unit lies between its first and its last table lookup.
A unit-level busy flag keeps that interval. It is set by the first lookup of a unit and
cleared after its last, so the idle cycles inside a unit do not count. Each unit is
therefore rated with one table.

The load is a level handshake. COMMIT (``axi_clk``) requests it. The core sets a done
flag when it loads and holds it until it sees COMMIT low. The AXI side clears COMMIT when
it sees the done flag. Both levels last longer than a cycle of the other clock, so
neither side can miss the other's edge. While the core reset is asserted, the shadow
copies the table in every cycle. An AXI reset sets COMMIT and holds the request low in its
first ``axi_clk`` cycle only, so that a done flag left from a load of the old table clears
before the registers hold the reset table. The request is high for the rest of the reset,
and the shadow loads the reset table while the reset lasts.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Description
   * - ``clk``
     - clock
     - core clock, 889 ps in ``func``, 5 ns in ``shift``
   * - ``axi_clk``
     - clock
     - ``clk`` divided by 2 at chip level, rising edges aligned with every other rising
       edge of ``clk``, 1778 ps in ``func``, 5 ns in ``shift``
   * - ``rst_n``
     - input
     - core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - input
     - AXI reset, active low, synchronous to ``axi_clk``
   * - ``func``
     - mode
     - main mode, ``scan_en`` held at 0
   * - ``shift``
     - mode
     - scan shift at 200 MHz on both clocks, ``scan_en`` free

The two clocks are synchronous. A path between them is timed as a single-cycle path of
889 ps, with no synchronizer, false path or clock group. A level that crosses from the
core domain to the AXI domain is held for at least two core cycles, so that an
``axi_clk`` edge always samples it. In ``shift`` the chip drives both clock ports from
its scan clock and bypasses its divider, because a divided clock would give the
``axi_clk`` chains only half the shift edges.

Each reset is registered on entry and then distributed, so both resets act one cycle
after the port changes. No register has an asynchronous reset, because the ASAP7 scan
flip-flops have none. Only control registers are reset. Data registers are qualified by
reset valid bits.

A core reset alone empties the pipeline, the slots, the queue and the skid, drops
``dec_valid`` and every input ready, and keeps the AXI registers and the table. An AXI
reset alone returns the AXI registers and the table to their reset values, sets COMMIT
so that the shadow loads the reset table while the reset lasts, and holds every AXI ready
and valid output low, while the core goes on. A unit whose lookups have begun when the
shadow loads is rated with the old table, and every later unit with the new one.

Both trees are built to at most 350 ps of insertion delay, and skew over every register
and macro clock pin of both clocks stays within 80 ps.

Test
----

Every flip-flop is a scan flip-flop (``SDFH*``, whose chains invert). There are 16
chains of nearly equal length. The ``axi_clk`` domain has too few flip-flops for a chain
of its own (329 of 7,951), so chains 0 to 14 hold ``clk`` flip-flops only, and chain 15
holds every ``axi_clk`` flip-flop, then a lockup latch, then the ``clk`` flip-flops
nearest them. The latch (``DLLx1_ASAP7_75t_L``) is clocked by ``axi_clk`` and is
transparent while that clock is low, so its output changes on the falling edge, half a
shift period away from the capturing ``clk`` edge, and the junction does not depend on
the skew between the two clock ports. The scan ports stand in the RTL with ``scan_out`` tied low,
and the flow swaps and stitches the flip-flops after placement. Every pipeline register
bank sits behind ``ifd_clock_gate`` (``ICGx2_ASAP7_75t_R`` with ``SE`` on ``scan_en``),
whose enable includes the stall. SRAM enables are forced low while ``scan_en`` is high.

The ``shift`` constraints leave ``scan_en`` free, with an input delay against both
clocks, and ``func`` holds it at 0. With ``scan_en`` constant at 1 the timer would see no
clock edge through a clock gate, and the chains and the tree of ``scan_en`` would not be
repaired in the flow.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_ref_mem0..2``
     - ``fakeregfile_128x64``
     - reference window, address ``15*slot + row``, 120 of 128 words and 150 of 192 bits
       used (bits 63:0, 127:64 and 149:128 of a row in macros 0, 1 and 2, since pixel 15
       is never read)
   * - ``u_plane_mem0..1``
     - ``fakeregfile_128x64``
     - horizontal planes, one unit each, 90 words used
   * - ``u_src_mem0..1``
     - ``fakeregfile_32x46``
     - source rows, address ``8*slot + row``, 80 of 92 bits used (bits 45:0 and 79:46)

Each macro sits behind its wrapper (``ifd_sram_128x64``, ``ifd_sram_32x46``), with both
clock pins on ``clk`` (in release 1.4 each behind a clock gate of its own). The project's behavioural models have the LEF's pins (``rclk``,
``wclk``, ``ren_in``, ``wen_in``, ``raddr_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``,
``rdata_out``). Read data appears after the ``rclk`` edge that samples ``ren_in`` high,
and holds while ``ren_in`` is low, which the stall relies on. A write changes only the
bits whose mask bit is 1. A read and a write of one address in one cycle never happen
by design. Each wrapper asserts this in simulation, and the model then returns unknown
read data. A reference or source slot is written only after its last reader has released
it.

Floorplan
---------

Data flows from west to east. The outline is a rectangle about 1.3 wide by 1 high,
sized from the first synthesis for a starting utilization of 54%. Utilization counts
standard cells and macros over the core area, with each flip-flop at the area of its scan
twin and the tap cells included.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Contents
   * - input strip
     - ``desc_*``, ``ref_*`` and ``src_*`` pins, port registers, descriptor queue
   * - macro column 1
     - three reference macros in two stacks 14 um apart, pins facing east
   * - horizontal pass
     - row register, column select, C lanes
   * - macro column 2
     - two plane macros stacked, pins facing east
   * - lane array
     - 3C vertical lanes around the second broadcast register
   * - tail
     - source macros, residual, Hadamard, rate and cost stages
   * - east strip
     - skid and ``dec_*`` pins

The AXI slave, the table and the shadow lie along the south edge below the rate stage,
next to the ``s_axi_*`` pins. Clock, reset and scan pins are on the south edge too.
Macros are not rotated by 90 degrees. Halos surround each stack, not the abutted macros
inside it. On the west and east sides of a macro, where rows end, the macro stands flush
with the core edge or at least 14 um from it and from the next macro, so that no short
row segment loses its taps. The rows above and below a stack run the full width of the
core.

The three reference macros are 33.6 um high, and abutted on the 2.16 um macro grid they
make a stack of 102.7 um. The synthesized design has about 5,430 um2 of cells at scan
size, 1,609 um2 of macros and 85 um2 of taps, so a 1.3:1 core at 54% is 131.0 by
100.7 um, which is lower than that stack. The reference macros therefore stand in two
stacks side by side, the first two abutted and the third alone, 14 um apart, so that the
channel between them keeps its taps. A stack is split only where the core is too low for
it, and the plane and source stacks stay whole.

Signals and clocks route on M1 to M7. The grid has M1 and M2 rails, M5 to M7 straps, an
M5 grid over each macro's M4 pins, and M8 and M9 straps for power alone, with the block's
supply pins on M9. M7 and M8 straps stand at 5.4 and 10.8 um, a quarter and a half of the
21.6 um pitch of M9, and the source macros get M5 straps of 0.312 um at 1.08 um, against
0.12 um at 2.16 um over the reference and plane macros, because they draw as much current
from half the area. The static drop stays within 3% per rail at TT with 2 mW per SRAM. Sign-off
adds these 2 mW to each register file's own power from Liberty (about 6.2 mW), so the
drop is taken with about 8.2 mW in every macro, a larger load than the limit assumes.
Cells use LVT and RVT, and SLVT only where a path needs it, at most 35% of cells.
Flip-flops and clock buffers are LVT.

Release 1.1 engineering change
------------------------------

Release 1.1 adds the ``same_filter`` bit (section Cost and decision) as a functional
ECO on the routed database of release 1.0. The RTL, model, testbench, constraints and
scripts of release 1.0 stay as they are, so the build still makes and signs off the 1.0
layout. The change is a set of patches in ``eco/``, which the build applies to a copy of
the sources, and a layout stage that edits the routed 1.0 database.

Logic change
~~~~~~~~~~~~

The bit travels with the unit to the cost stage, in one new flip-flop beside each
register that holds the descriptor or the unit's tag on the way: the port register, the
four queue entries, the scheduler's preparation register and its two buffer
descriptors, the unit field register, the vertical pass output, the residual, the
Hadamard output, the rate stage's block and sum registers, and the cost stage's hold,
q1 and q2 registers. That is 17 flip-flops. The best-pair registers, the skid and the
decision hold the tag but need no bit. Each new flip-flop joins the clock gate of the
tag bits beside it, so the stall and the reset reach it through enables that already
exist, and no clock gate is added.

The cost stage takes the pairs of a group one at a time, one a cycle through q1 and q2,
into the running minimum. While the unit's bit is set, a pair other than 0, 4 and 8 is
never taken, neither by a lower cost nor by a tie. Pair 0 still starts the minimum.
Pairs complete in the order 0, 3, 6, 1, 4, 7, 2, 5, 8, so the three candidates arrive in
index order and the existing tie rule gives the lower index. A mixed pair that ties the
best candidate (pair 2 arriving with the cost of pair 4, say) must not be taken. Of the
existing logic only the enable of the clock gate of the best-pair registers changes.
Latency, throughput, the decision word and the ``ID`` register are unchanged.

The changed endpoints are therefore known before the ECO is built: the data inputs of
the 17 new flip-flops and the enable of ``u_cost.u_best_gate``. The ECO stops if the
comparison of the netlists finds any other.

ECO flow
~~~~~~~~

#. The patches are applied to a copy of ``rtl/``, ``models/``, ``tb/`` and
   ``design.json``, and the copy is synthesized by the same script with the same
   settings as release 1.0.
#. The two synthesized netlists are compared endpoint by endpoint: the data input of
   each flip-flop, the enable of each clock gate, each macro input and each output
   port. Every net is evaluated from the cells' Liberty functions over 1,024 patterns,
   with flip-flop outputs, ports and macro outputs as leaves that take the same values
   in both netlists by name. 768 patterns draw each leaf bit alone, and in the other
   256 the bits of equal index mostly agree, so that two registers can be equal, which
   a 21-bit comparison needs. An endpoint whose value differs, or that exists only in
   the patched netlist, is changed, and the list must equal the expected one above.
   Synthesis rebuilds much of the logic differently after any change, so a comparison
   by structure would find thousands of endpoints, while the function finds the 18.
#. The stage starts from the routed and filled 1.0 database and removes the fill first.
   Each changed endpoint is disconnected from its driver. Its cone is copied from the
   patched netlist, gates under new names and flip-flops under the names the patched
   netlist gives them, so that registers match in the equivalence checks. A net of the
   cone whose value equals that of a net of the routed 1.0 netlist is not copied but
   taken from that net's driver, unless its value is 1 in fewer than 32 patterns or 0
   in fewer than 32, where equal values prove little. The other leaves join the
   database's nets of the same flip-flops, ports and macro pins. Synthesized and
   routed flip-flops have only a QN output (``DFFHQN`` and its scan twin ``SDFH``), so
   a leaf keeps its polarity. An input port that release 1.0 left unread
   (``desc_data[40]``) gets a port buffer. The equivalence check of sign-off proves
   the result, so a net taken wrongly cannot pass unseen.
#. Every gate that then drives nothing is removed, back through the old cones of the
   disconnected endpoints, until none is left. The removal stops at flip-flops, clock
   gates, macros and taps, so removed gates lie in the 1.0 cones of the changed
   endpoints.
#. A new flip-flop is a scan flip-flop (``SDFHx1``, LVT). Among the registers of release
   1.0 on the same gated clock net in the patched netlist, it takes the one whose name
   is nearest its own (the tag bit beside it), and shares that register's clock leaf
   and scan enable. It enters that register's chain directly ahead of it. Its chain
   therefore keeps one clock, and the ``axi_clk`` part of chain 15 takes no new
   flip-flop.
#. Every cell of release 1.0 is locked. A new cell starts at the mean position of the
   cells it connects to directly, the driver of each input and the loads of its output,
   in repeated passes, so that cells whose neighbors are all new follow the first ones
   placed. The other loads of a shared input net are left out, because a wide net such
   as a stall copy would pull the cell toward its middle. Cells are then legalized into
   free sites, and no cell of release 1.0 moves. The 1.0 layout has no spare cells, so
   this is a placement ECO and not a metal-only change.
#. The wires of every net whose pins changed are removed, and the nets are routed by
   incremental global routing and detailed routing.
#. Setup and hold are repaired on the routed wires at SS and FF in both modes, with the
   flow's margins of 10 ps setup and 5 ps hold on top of the constraints' uncertainty.
   Repair may buffer any net and size new cells, and does not size or move a cell of
   release 1.0. Release 1.0 repairs hold only after global routing and its last flow
   figure at FF (4.3 ps) is under the margin, so this repair may also buffer paths that
   the change does not touch. The nets it touches are routed again.
#. Fill, supply connection, database, DEF, GDS and the hand-off views follow as in the
   1.0 flow.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration with the limits of release 1.0 unchanged. It
names the patched design, testbench and synthesized netlist, and compares the final
layout with the routed 1.0 database: pins, pin order, outline, placement and clock tree
must be unchanged, except for the removed gates, which leave the placement, and the new
flip-flops, which join the clock tree as sinks. Both lists are named in the
configuration with their reason. Equivalence is proved between the ECO netlist and the
patched synthesized netlist, and the ECO netlist is compared with the patched RTL. The
project's own checks run on the ECO layout as on release 1.0: the scan shift simulation
through every chain, with chains and their inversion read from the ECO netlist, the
four-state reset simulation on the patched RTL and both patched netlists, clock
insertion and skew, the SLVT share, the floorplan and scan check, the stall and
broadcast slack and the register-file pin report.

The layout change is bounded by figures fixed in the configuration before the ECO is
run, derived from the synthesized size of the change. The comparison of the two
synthesized netlists finds 97 gates in the 1.0 cone of the one existing endpoint that
changes, and 146 in the patched cones of all 18. Of these, 43 have no equal in the
routed 1.0 netlist and are copied, with the 17 flip-flops and one port buffer: 61 cells.
Release 1.0 grew by a factor of 1.27 from synthesis to the routed netlist (30,203 to
38,233 cells), by buffering and sizing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells added
     - 775
     - 1.27 x 61 = 78 for the change, and 697 for the hold repair after detailed
       routing, one eighth of the 5,579 hold buffers that release 1.0's own repair
       inserted after global routing
   * - cells removed
     - 123
     - 1.27 x 97, the routed size of the old cone
   * - cells moved
     - 0
     - every cell of release 1.0 is locked

The allowance for hold buffers is a judgement and not a measured figure. The router's
repair raises every endpoint that it reads under its margin, and it reads more of them
than the extracted timing of release 1.0 shows (2 endpoints under 5 ps at FF, 44 under
7.5 ps).

The patched testbench is written from this specification. Every run of release 1.0
stays, with ``same_filter`` drawn for every unit of the workload and backpressure runs.
Directed units have a mixed pair that beats every same-filter pair by one, so that the
bit changes the answer, ties among pairs 0, 4 and 8, a mixed pair tying the best
candidate (pairs 2 and 4 equal and lowest, the answer 4 with the bit set and 2 with it
clear), the bit changing from unit to unit in back-to-back units under stalls, and the
bit set around a core reset. Three planted faults must each fail the testbench: the bit
ignored at the decision, the bit taken from the previous unit, and a tie that takes a
mixed pair while the bit is set.

Release 1.2 speed grade
-----------------------

Release 1.2 is a faster grade of the release 1.1 block for parts whose encoder cores run
at 1.25 GHz. It has the function of release 1.1, the ``same_filter`` bit included, the
same seven register files, and the outline, pins, pin order and ports of the routed 1.1
layout, so that it takes the same place in the core floorplan. It decides one unit every
180 cycles, 144 ns at 800 ps, which is 6.94 million units a second. Releases 1.0 and 1.1
are built and signed off unchanged beside it.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
   * - core clock at SS (0.63 V, 100 C)
     - 889 ps
     - 800 ps
   * - AXI4-Lite clock, ``clk`` divided by 2
     - 1,778 ps
     - 1,600 ps
   * - setup and hold uncertainty
     - 25 ps, 10 ps
     - 25 ps, 10 ps
   * - derates on cells and nets, on the register files
     - 5%, 10%
     - 5%, 10%
   * - input and output budgets of ``desc_*``, ``ref_*``, ``src_*``
     - 355 ps
     - 355 ps
   * - input and output budgets of ``dec_*``
     - 445 ps
     - 445 ps
   * - input and output budgets of ``s_axi_*``
     - 980 ps
     - 980 ps
   * - modes
     - ``func``, ``shift`` at 200 MHz
     - ``func``, ``shift`` at 200 MHz
   * - insertion delay, skew over both clocks
     - at most 350 ps, within 80 ps
     - at most 350 ps, within 80 ps
   * - SLVT share of cells
     - at most 35%
     - at most 35%
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - signals M1 to M7, power M8 and M9
   * - static drop per rail, with per register file
     - 3%, 2 mW
     - 3%, 2.22 mW
   * - cycles per unit with ``dec_ready`` high
     - 180
     - 180
   * - die
     - 133.164 x 102.870 um
     - 133.164 x 102.870 um, pins as release 1.1

The port budgets keep their picoseconds. They are the launch and wire delays of the
neighbors, which do not shrink with this block's clock. The 2 mW that the static drop
assumes in every register file at 1.125 GHz is scaled with the clock to 2.22 mW. The
stall and broadcast rules of the sections Stall and Broadcast nets hold unchanged, and
no multicycle or false path stands on those nets.

Constraints and settings
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's functional constraints (``constraints/func_1250.sdc``) differ from those of
release 1.1 in the two clock periods alone, and its ``shift`` constraints are those of
release 1.1. A check compares the two files line by line and fails on any other
difference. The grade is built from the release 1.1 sources (``rtl/`` with the release
1.1 patch) by the same flow scripts, with one make variable (``GRADE=1250``) that selects
the grade's constraints, sources, settings and build folder for every stage, check and
view. Every check that reads constraints prints the clock periods it read.

Outline and area budget
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage takes the die, core, rows, tracks and pins from the routed 1.1
layout instead of sizing a core of its own. The core is 131.004 x 100.710 um, 13,193 um2.
The register files take 1,609 um2 and the taps 85 um2, so 11,499 um2 are left for
standard cells and routing. Release 1.0 started placement at 54.0% of the core (5,433 um2
of cells at scan size) and was routed at 59.7% without overflow or routing violations.

Buffering and sizing grew the cells of release 1.0 by a factor of 1.138 from placement
start to routing (5,433 to 6,182 um2). The grade is held to a routed utilization of at
most 66% and to a placement start of at most 59% (at most 6,090 um2 of cells at scan
size, 12% more than release 1.0), which grown by the same factor routes at 65.4%.
Utilization counts standard cells, register files and taps, without fill, over the core
area. The routed bound is a judgement from the release 1.0 layout and not a measured
limit of the router, and a grade that misses its clock by more grows by more. The
floorplan and scan check holds the grade to both figures in place of the 54% start.

Macros are placed by the rules of the section Floorplan. For the 1.1 core these give the
1.1 positions. A macro may be moved where the grade's paths call for it, and the run
record then gives the reason.

Decision ready at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~

``dec_ready`` arrives 445 ps after the mean clock arrival, and the stall rule allows no
second register on it, so its logic must fit in what the cycle leaves. To a flip-flop
clocked at the mean arrival that is 800 - 445 - 25 = 330 ps, less the flip-flop's setup
(about 20 ps). The skid's clock gates have less. A gate stands above its bank in the
tree, so its clock arrives about 100 ps before the mean arrival, and its setup at SS is
about 70 ps, which leaves about 150 ps from the pin to the gate's enable.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget
   * - input pin and port buffer
     - 35 ps
   * - buffering to the stall copies and the skid
     - 30 ps
   * - skid logic to a clock-gate enable (``pop``, ``head_load``, ``spare_load``)
     - 85 ps
   * - total to the enable of a skid clock gate
     - 150 ps

The figures carry the 5% derate, and the flow adds its 10 ps margin, so the budget
holds only with the port buffer beside the pin, the skid in the east strip and the
three gates in SLVT. The skid's logic is left to synthesis and repair, which may rebuild
it so that ``dec_ready`` enters late. If placed and routed timing showed these enables
short with every gate already in SLVT, the skid would load its two entries through a
recirculating multiplexer on flip-flops clocked near the mean arrival, which takes
``dec_ready`` off the clock-gate enables. A copy's output reaches its region with a full
cycle. Hold delay goes only on a branch that needs it (the data input of a stall copy,
say), never between the port and its buffer, and the flow keeps the port's own net out
of every hold repair. In release 1.1 a hold buffer stood there and took 44 ps, so its
worst ``dec_ready`` setup at 800 ps would be -55.8 ps.

Repair after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed routing the grade's flow extracts the wires as sign-off does and repairs
setup and hold at SS and FF in both modes, with margins of 10 ps for setup and 5 ps for
hold on top of the uncertainty. Hold buffers go only onto paths whose endpoint the
extracted timing reads under the hold margin. The changed nets are routed again, and
fill follows. The run record gives the endpoints under the margin before and after, the
buffers inserted and the setup slack that the hold repair took from the worst paths.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade has its own sign-off configuration with the grade's limits unchanged. It names
the grade's sources, testbench, netlist, DEF and GDS, and compares the final layout with
the routed 1.1 layout: ports, pins, pin order and outline must be unchanged. The planted
faults of releases 1.0 and 1.1 (stall, broadcast, reset and ``same_filter``) are applied
to the grade's sources, and each must fail the testbench. The grade's abstract and
timing models are committed in a folder of their own and compared with a rebuild. The
project's own checks run on the grade's layout with the grade's constraints: the scan
shift through every chain, the four-state reset, insertion delay and skew, the SLVT
share, the floorplan and scan check, the stall and broadcast slack at SS and FF, the
register-file pin report in both modes and the views read back. An open item of the
grade is listed under the key ``cattail_ifd_1250`` for a check of sign-off, and under
``cattail_ifd_1250_`` followed by the check's name for one of the project's own checks.

Release 1.3 derivative at one column per pass
---------------------------------------------

Release 1.3 is a derivative of the release 1.1 block for parts whose encoder cores need a
1080p60 encode. It has the function of release 1.1, the ``same_filter`` bit included, at
C = 1, at the clocks of release 1.0, in an outline that its first netlist set. It decides
one unit every 360 cycles, 320 ns at 889 ps, which is 3.125 million units a second.
Releases 1.0, 1.1 and 1.2 are built and signed off unchanged beside it.

The sign-off level is ``cattail_ifd_c1``. The RTL module keeps the name ``cattail_ifd``
and every port, because the testbench instantiates the top without a parameter
override. C is set to 1 by a one-line patch of the parameter's default
(``grade/c1/rtl.patch``), applied after the release 1.1 patch, and software reads it in
``CONFIG``. The hand-off views name the top cell ``cattail_ifd_c1`` (section Hand-off
views of the derivative).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.3
   * - columns per pass (C)
     - 2
     - 1
   * - core clock at SS (0.63 V, 100 C), AXI4-Lite clock
     - 889 ps, 1,778 ps
     - 889 ps, 1,778 ps
   * - setup and hold uncertainty
     - 25 ps, 10 ps
     - 25 ps, 10 ps
   * - derates on cells and nets, on the register files
     - 5%, 10%
     - 5%, 10%
   * - input and output budgets of ``desc_*``, ``ref_*``, ``src_*``, ``dec_*``, ``s_axi_*``
     - 355, 445, 980 ps
     - 355, 445, 980 ps
   * - modes
     - ``func``, ``shift`` at 200 MHz
     - ``func``, ``shift`` at 200 MHz
   * - insertion delay, skew over both clocks
     - at most 350 ps, within 80 ps
     - at most 350 ps, within 80 ps
   * - SLVT share of cells
     - at most 35%
     - at most 35%
   * - routing layers
     - signals M1 to M7, power M8 and M9
     - signals M1 to M7, power M8 and M9
   * - static drop per rail, with per register file
     - 3%, 2 mW
     - 3%, 2 mW
   * - cycles per unit with ``dec_ready`` high
     - 180
     - 360
   * - scan
     - 16 chains within 15%
     - 16 chains within 15%
   * - starting utilization, aspect
     - 54%, 1.3:1
     - 54%, 1.3:1

The seven register files keep their sizes, because the reference window, the two planes
and the source buffer hold the same data at either C. The plane handover limits at C = 1
are those of the section Horizontal planes and their handover (326 cycles each way, 34
cycles of margin). The stall and broadcast rules of the sections Stall and Broadcast nets
hold unchanged, and no multicycle or false path stands on those nets.

Sources and build
~~~~~~~~~~~~~~~~~

The derivative is built from the release 1.1 sources by the same flow scripts, with one
make variable (``GRADE=c1``) that selects its sources, C, settings
(``flow/settings_c1.tcl``) and build folder for every stage, check and view. Its
constraints are those of release 1.0. Synthesis and the equivalence reference are given
C explicitly, so the make file sets C to 1 for both as well as patching the default, and
synthesis stops when the value it is given differs from the default of the RTL that it
reads.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the derivative counted 24,426 cells and 5,531 um2 (Liberty areas,
register files included), against 30,188 cells and 6,395 um2 for the release 1.1 sources
under the same script. C = 1 halves the vertical lanes and the products of the
horizontal lanes, while the Hadamard, rate and cost stages, the tables and the port
registers stay as they are and the residual stage grows, so the netlist keeps 81% of the
cells. The planned size of 50,000 cells scales with that ratio to about 40,500 cells,
below the ceiling of 72,000 in the limits.

The outline follows the floorplan rule of release 1.0. At scan size the cells take
4,499.5 um2, the register files 1,608.8 um2 and the taps 80.7 um2 (2,768 tap and end
cells), 6,189.0 um2 in all. At 54% that needs 11,461 um2 of core. A 1.3:1 rectangle on
the row grid (0.27 um) and the site grid (0.054 um) gives the core and die below, and
placement starts at 54.03%. The tap count depends on where the macros stand, so the
figures belong to the macro positions of the next section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - core
     - 131.004 x 100.710 um
     - 122.256 x 93.690 um
   * - die, with a 1.08 um margin on each side
     - 133.164 x 102.870 um
     - 124.416 x 95.850 um
   * - die area
     - 13,698.6 um2
     - 11,925.3 um2
   * - utilization at placement start
     - 54.0%
     - 54.03%

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions of the section Floorplan stand from west to east in the same order. Widths
are those of the logic between the macro columns, and x is a column's west edge on the
die.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.0 and 1.1
     - Release 1.3
   * - input strip
     - 16.2 um
     - 16.2 um
   * - reference macros, first stack (``u_ref_mem0``, ``u_ref_mem1``, abutted)
     - x = 17.28 um
     - x = 17.28 um
   * - channel, then the second stack (``u_ref_mem2``)
     - 14.05 um
     - 14.05 um, x = 39.69 um
   * - horizontal pass
     - 14.04 um
     - 14.05 um
   * - plane macros (abutted), x
     - 62.10 um
     - 62.10 um
   * - lane array
     - 27.84 um
     - 18.91 um
   * - source macros (abutted), x
     - 98.33 um
     - 89.37 um
   * - tail east of the source stack
     - 27.67 um
     - 27.89 um

As in release 1.0, three reference macros make a stack of 102.7 um, higher than the core
less its halos (89.4 um here), so they stand in two stacks, the first two abutted and
the third alone, a row-end rule apart, so that the channel between them keeps its taps.
The plane and source stacks stay whole. The horizontal pass keeps its minimum of
14.05 um.

C = 1 halves the vertical lanes and the products of the horizontal lanes, but the
Hadamard, rate and cost stages keep their logic and the residual stage holds more (792
bits in 24 banks, against 528 in 8 at C = 2, because it keeps three single columns,
against one column pair, until a group of four columns is complete). With the lane array
at two fifths of the logic width, as in release 1.0, the tail east of the source stack
would be 22.4 um wide, a fifth narrower than in 1.0. The lane array therefore takes 0.31
of the logic width, and the tail keeps the width it has in release 1.0. The core is 7%
narrower and 7% lower than that of release 1.0, so the difference falls on the lane
array. The power grid is that of release 1.0 on the new outline: M1 and M2 rails, M5 to
M7 straps, the M5 grid over each macro's pins, and M8 and M9 straps for power alone,
with the supply pins on M9.

Pins stay on their sides and keep the order of release 1.1 along each edge, taken from
the release 1.1 abstract. Each group is mapped from its region of the 1.1 outline onto
the same region of the new one: the west and east edges less 2 um at each corner, and on
the south edge ``clk``, ``rst_n`` and the scan ports west of the source stack and the
AXI4-Lite port with ``axi_clk`` and ``axi_rst_n`` east of it. In the 1.1 abstract the
AXI4-Lite group begins at x = 98.41 um, beside that layout's source stack, and that
point splits the two groups. Positions are then put on the layer's tracks, at least two
tracks apart. The floorplan and scan check compares the order along each edge with the
1.1 abstract.

Interface at one column per pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports, fields, registers and ordering rules are those of release 1.1. ``CONFIG`` reads
C = 1. With ``dec_ready`` held high, a unit takes 360 cycles, so the reference stream
needs one row every 24 cycles at most. The first decision leaves 350 cycles later than
at C = 2, because each pass takes twice as long: in the workload run, on the same
stimulus, it leaves at cycle 745 against 395.

Reset stepping at one column per pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench steps a core reset from 20 to 409 cycles after traffic starts, which is
the first half of a unit at C = 1. The derivative therefore has a run of its own
(``scripts/reset_step_tb.sv``). Each position starts from idle with the three streams at
full rate. A one-cycle core reset is sampled at the P-th rising edge after the first
input transfer, for every P from 0 to 741 with ``dec_ready`` high and from 0 to 744 with
``dec_ready`` low from three cycles before the reset. Two new units follow each reset.
The run requires that the readies and ``dec_valid`` are low while the registered reset
is high, that no decision of a unit sent before the reset leaves after it, that every
unit sent after it is decided once, in order and equal to the model, and that a
transfer offered in the first cycle after the registered reset falls is taken.

From idle, with the streams at full rate and ``dec_ready`` high, the first decision
leaves 735 cycles after the first input transfer, and the same after every reset.

Flow of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative takes the flow of release 1.2: hold repair that stops at its 5 ps margin,
the ``dec_ready`` port net kept free of hold delay, and a repair after detailed routing
on the extraction that sign-off uses (section Repair after detailed routing).

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS, abstract, Liberty models, netlist, SPEF and constraints handed off name the top
cell ``cattail_ifd_c1``, so that no view of another size carries the released cell name.
The sign-off files (netlist, DEF and GDS) keep the RTL's name. The views check proves the
hand-off views equal to the signed-off layout apart from that name.

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has its own sign-off configuration with its limits unchanged. The planted
faults of releases 1.0 and 1.1 are applied to its sources, and each must fail the
testbench. Its abstract and timing models are committed in a folder of their own and
compared with a rebuild. It has no frozen comparison, because its outline is new. The
project's own checks run on its layout as on the grade's, with the reset stepping
added on the RTL and on the synthesized and routed netlists. An open item of the derivative
is listed under the key ``cattail_ifd_c1`` for a check of sign-off, and under
``cattail_ifd_c1_`` followed by the check's name for one of the project's own checks.

Release 1.4 power recovery
--------------------------

Release 1.4 is the release 1.1 block with its register files clocked only in the cycles
in which they read or write. It has the function, clocks, register files, outline, pins,
pin order and ports of release 1.1, so that it replaces release 1.1 in the same place of
every encoder core, and draws less power on the workload. Its views keep the cell name
``cattail_ifd``. Releases 1.0 to 1.3 are built and signed off unchanged beside it.

The sign-off level is ``cattail_ifd_lp``. It is built from the release 1.1 sources and
one patch in its own folder (``grade/lp/rtl.patch``), applied after the release 1.1 patch.
The make variable ``GRADE=lp`` selects its sources, settings and build folder for every
stage, check and view.

Targets
~~~~~~~

Every target of release 1.1 holds unchanged (section Release 1.2 speed grade gives them
beside the grade's). The power recovery adds one: at most 45 mW on the workload at TT,
with the 2 mW per register file that the static drop assumes added to the Liberty power.
Release 1.1 draws 72.82 mW there.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In release 1.1 the register files take 57.29 mW of the 72.82 mW. 14.0 mW of that is the
2 mW added per macro, and 43.3 mW is their Liberty power, nearly all of it on ``rclk``
and ``wclk``, which take the free clock in every cycle. Each macro is read or written in
far fewer cycles. The workload run counts the cycles with each pin's enable high, 48
units over 9,454 cycles.

.. list-table::
   :header-rows: 1

   * - Register files
     - Reads a unit
     - Writes a unit
     - Share of cycles clocked
   * - ``u_ref_mem0..2``, each
     - 15
     - 15
     - 8%, each pin
   * - ``u_plane_mem0..1``, together
     - 180
     - 180
     - 46%, each pin
   * - ``u_src_mem0..1``, each
     - 96
     - 8
     - 49% read, 4% write

Over the run the fourteen pins are enabled in 24% of their cycles, so gated clocks take
the Liberty power of the register files from 43.3 mW to about 11 mW (their leakage of
0.9 mW stays) and the block to about 40.5 mW. The clock tree, flip-flops and logic draw 15.5 mW in release 1.1 and are the
next source.

Gated register-file clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock pin of each register file has its own clock gate (``ifd_clock_gate``) in the
SRAM wrapper, fourteen in all. The read pin's gate is enabled by the read enable that the
macro receives on ``ren_in``, and the write pin's gate by the write enable on ``wen_in``.
Both enables already carry the stall, ``scan_en`` and the core reset, so the stall rule
holds as before: the registered copy of ``dec_ready`` holds every SRAM enable and
clock-gate enable, these fourteen included, in the next cycle, with no exception. The
gates' test enable is tied low. A register file holds no scan state, so it sees no clock
edge in ``shift``. Read data holds while the read pin is not clocked, as it held before
while ``ren_in`` was low.

These gates are the one exception to the rule of the section Stall that the registered
core reset overrides the stall in every clock-gate enable. Their enables are SRAM
enables, which stay low during a core reset, so the register files are not clocked in
reset. A register file has no state to clear, so nothing is lost. The stall and broadcast
report lists the fourteen enables as a class of their own (``rf_gate``).

A gate's clock pin lies ahead of the macro's, so the enable must arrive earlier than it
did at ``ren_in`` or ``wen_in``, and the latch in the gate times it against the gate's own
rising edge. An enable path that does not fit is computed a cycle earlier in the RTL,
never given an exception.

Clock tree at the register files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement puts each gate beside its macro's clock pins. A gate's output drives
one macro pin of about 25 fF, at which the gate alone would give about 115 ps of slew at
TT against sign-off's 60 ps for a clock pin. The tree builder takes each gate's clock pin
as a sink of the core tree and drives the gate's output net through its root buffer
(``BUFx16f``), placed beside the gate. Insertion delay (at most 350 ps) and skew (within
80 ps) are measured over the flip-flops and the fourteen macro pins, and the clock-target
check prints the arrival, slew and driver of each macro pin.

Scan chains by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched after global placement by position alone, before the tree is
built, so consecutive flip-flops of a chain often hang on different leaves. In
``func`` a scan input follows the previous flip-flop's output, and a link between
leaves that are clocked some picoseconds apart needs hold delay at FF, which then
switches with the data. Once the tree is built, the power recovery orders each chain
again by leaf. A chain keeps its flip-flops, so its length and its strip are unchanged,
and the 16 chains stay within their 15% balance. The leaves follow the order in which
the old chain first reached them, and the flip-flops of a leaf follow a nearest-neighbour
walk. The ``axi_clk`` part of the mixed chain, its lockup latch and its ``clk`` part keep
their order, and each part is ordered alone.

Verification
~~~~~~~~~~~~

The ports behave as in release 1.1, so the testbench and the model run on the power
recovery unchanged, and its netlists are proved equal to its own RTL. Two runs of the
project's own cover the register-file clocks, on the RTL in CI and in the level's
sign-off.

``access-compare`` runs the release 1.1 RTL as a shadow on the inputs of the testbench's
design, on the workload, under random backpressure (two seeds) and around core resets,
and compares every register-file access cycle by cycle: whether a read or write happens,
its address, write data and mask, and the read data in every cycle, as well as the
outputs.

``gated-edges`` counts the rising edges at each of the fourteen gated pins on the
workload and requires that they match, cycle by cycle, the cycles with that pin's enable
high. It runs on the RTL and the synthesized netlist in CI, and on the routed netlist in
sign-off. It catches a gate that never closes, which neither the access comparison nor
the power goal can see, since one macro on the free clock costs only about 3 mW.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

The power recovery is laid out anew with the flow of release 1.2 (hold repair that stops
at its margin, the ``dec_ready`` net free of hold delay and the repair after detailed
routing), in the routed 1.1 outline with the 1.1 pins and the same area budget as the
grade (section Outline and area budget). Its sign-off configuration compares ports,
pins, pin order and outline with the routed 1.1 layout, applies the planted faults of
releases 1.0 and 1.1 to its sources, compares its committed abstract and models under
``views/lp/`` with a rebuild, and reads its power against the goal. The project's own
checks run on its layout as on the grade's, with ``access-compare`` and ``gated-edges``
added. An open item is listed under the key ``cattail_ifd_lp`` for a check of sign-off,
and under ``cattail_ifd_lp_`` followed by the check's name for one of the project's own
checks.

Release 1.5 base for metal-only changes
---------------------------------------

Release 1.5 is release 1.4 laid out again with spare cells spread over the standard-cell
area and with a revision field that is set in metal. A later fix can then be made by
changing only metal and vias of the released layout, while every cell stays where it is.
It has the function, clocks, register files, outline, pins, pin order and ports of
release 1.4, so it takes the release 1.1 place in every encoder core as release 1.4
does. Its views keep the cell name ``cattail_ifd``, and releases 1.0 to 1.4 are built and
signed off unchanged beside it.

The sign-off level is ``cattail_ifd_spare``. It is built from the release 1.4 sources and
one patch of its own (``grade/spare/rtl.patch``), applied after release 1.4's. The make
variable ``GRADE=spare`` selects its sources, settings and build folder for every stage,
check and view. Every target of release 1.4 holds, the power goal of at most 45 mW
included.

Revision field
~~~~~~~~~~~~~~

Bits 7:0 of the ``ID`` register are the revision. Each of the eight bits comes from a
revision cell (``ifd_revision_cell``), which holds a high tie cell (``TIEHIx1``) and a
low one (``TIELOx1``). The bit's net is on the cell that gives the value of the base, and
the other cell's output is free. Both cells are instantiated in the RTL, so that synthesis
keeps the net instead of folding a constant into the read multiplexer. The layout places
each pair side by side, the eight pairs together beside the cells that read them, and
keeps them fixed and ``dont_touch``. Release 1.5 reads 0xCA71_0001, the value of releases
1.0 to 1.4, so the testbench runs on it unchanged.

A metal change sets a bit by moving its net from one cell of the pair to the other, a
move of one via stack and a short wire. Every change made in metal on the 1.5 layout
raises the revision by one, so that software tells a fixed block from its base by
reading ``ID``. Bits 31:8 stay 0xCA71_00.

Spare cells
~~~~~~~~~~~

A group of spare cells holds what a small fix is made of: two scan flip-flops
(``SDFHx1``), two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x1``, a ``BUFx2`` and a ``TIELOx1`` that ties the group's inputs,
all LVT as the flow's other flip-flops and gates. The flip-flops and the tie cell take the
lower of two rows and the gates the upper one, 3.62 x 0.54 um in all, with the group's
cells named ``spare_gNN_KIND_I``.

The groups are placed in three passes. A square grid of 13 um pitch covers the core, and
each point that lies clear of the macros and their 2.16 um keep-out takes a group, moved
to the nearest two free rows clear of the taps. The standard-cell rows cover 10,465 um2
of the 13,193 um2 core, and 46 grid points fall among them. A point of such a grid lies
at most half a diagonal (9.2 um) from the nearest grid point, but the channels between
the macro stacks, 14 to 28 um wide, hold none. Next, where the region of the cost stage,
the skid and stall copies, the scheduler or the AXI register block (the box of its named
cells, with 5% cut from each side) holds fewer than two grid points, a group is added at
its median cell. Last, the rows are sampled about every micron, and a group is added at
the farthest sample from every group until all lie within 13 um. The routed layout has 59
groups (46 on the grid, one in the AXI register block, 12 in the channels) and 767 cells,
2.1% of its standard cells, and no site lies farther than 13.4 um from a group, against
the 20 um that the spare check allows. A change of about two flip-flops and twenty gates
in any one unit can then be built from the groups within about 20 um of that unit's
cells.

The groups are added inside the global-placement stage, after placement and before the
scan stitch. They are fixed, so that legalization and repair place the logic around
them. A spare gate has every input on its group's tie cell and its output free, and it
and the tie cell carry ``dont_touch``, so that repair neither sizes, moves nor removes
them. A spare flip-flop cannot carry ``dont_touch``, because the tree builder stops on
one. Its D is tied low, its clock is taken from the port (``clk``, or ``axi_clk`` in the
groups inside the AXI register block's region), so that the tree builder hangs it on an
ungated leaf, and its scan enable from ``scan_en``. The stitch takes it into the chains
by position, and the ordering by leaf treats it as every other flip-flop, so the 16
chains keep their balance. A flip-flop taken into use later is then clocked, balanced
and scanned without a cell move. Its clock pin toggles every cycle, which the power goal
includes.

Sign-off's structure check lists nothing for a tied input or a free output inside the
block, so the spares need no ``allow`` entry. The spare check covers them.

Metal-only change flow
~~~~~~~~~~~~~~~~~~~~~~

A metal change starts from the routed 1.5 layout with its fill in place and every cell
fixed. The stage reconnects the changed nets, routes only those nets while every other
wire is held, and writes the changed layout, its netlist and its GDS. The router
otherwise moves neighbouring wires and clock trunks, so the other nets' wires are read
as fixed shapes and the changed nets' new wires are merged into the routed DEF, whose
other nets stay as they were, line for line.

The stage was tried once on release 1.5 before its release, as the base's acceptance
test, by setting revision 0x02 (bit 0 from the high cell to the low one, bit 1 the other
way). Sign-off's ``frozen`` check against the routed 1.5 layout, with ``base_layers``
(the same cells in the same places, fill included), ``ports``, ``pins``, ``pin_order``
and ``outline``, must pass with ``nets_rerouted`` equal to the two moved nets, because
``base_layers`` reads cells and no wire. Routing, DRC and LVS must pass, and a short
simulation of the changed routed netlist must read 0xCA71_0002 from ``ID``. The trial is
recorded and not released.

Verification
~~~~~~~~~~~~

The ports behave as in release 1.4, so the testbench and the model run on the level
unchanged, and its netlists are proved equal to its own RTL, with the spare flip-flops
unmatched and unobserved in ``func``. The level runs the project's own checks of release
1.4 (``access-compare`` and ``gated-edges`` among them) and one more.

``spare-check`` reads the DEF and the list of spares that the global-placement stage
writes. It reports the spares by kind and clock, each group's position, the farthest
standard-cell site from a group and from a spare flip-flop of each clock, the groups
inside each unit's region and the revision value. It fails when a spare is missing or
outside its group, when a spare gate's output drives anything, when an input is not on
its group's tie cell, when a spare flip-flop's clock passes a clock gate or its scan pins
reach logic, when a site lies farther than 20 um from a group, and when a revision pair
is split or its bit's net sits on both cells or on neither. It runs on the placement in
CI and on the routed layout in the level's sign-off.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

The level is laid out anew with the flow of release 1.4 and the spare stage, in the
routed 1.1 outline with the 1.1 pins, which its sign-off compares with the routed 1.1
layout. It applies the planted faults of releases 1.0 and 1.1 to its sources, compares
its committed abstract and models under ``views/spare/`` with a rebuild, and reads its
power against the goal. An open item is listed under the key ``cattail_ifd_spare`` for a
check of sign-off, and under ``cattail_ifd_spare_`` followed by the check's name for one
of the project's own checks.

AXI reset fix
-------------

In releases 1.0 to 1.5 as released, the table request to the core is COMMIT gated by the
registered AXI reset, so it stays low for the whole reset. The shadow then cannot load the
reset table until ``axi_rst_n`` rises, and every unit that starts its lookups during a long
AXI reset is rated with the old table. A core released from its reset before the first AXI
reset rates units with whatever the shadow copied from the registers' power-up contents.

``grade/axi_reset/rtl.patch`` holds the request low only in the first ``axi_clk`` cycle of
the reset, as section Rate table shadow describes, with one more flip-flop in
``ifd_axi_regs``. It is applied after every other patch of the speed grade, the
derivative and the base for metal changes, so ``GRADE=1250``, ``GRADE=c1`` and
``GRADE=spare`` build those levels with the fix. Releases 1.0, 1.1 and 1.4 keep the fault,
and their sources, testbench and layouts stay as released. So do the layouts of releases
1.2, 1.3 and 1.5 that were released before the fix, which their release commits rebuild.

``grade/axi_reset/tb.patch`` adds two cases to the testbench's ``axi_reset`` run of the
three levels, so the run count stays at twelve. In the first, a core reset from power-up
is followed four cycles later by an AXI reset held while six units pass, and every unit
must carry the reset table. In the second, a committed table of 63s is followed by an AXI
reset of about 1,200 cycles with units at full rate, and of the units decided after the
registered reset only the first, whose lookups were under way, may carry the 63s. With
``dec_ready`` high a unit is decided 9 cycles after its last lookup, and the next unit's
first lookup follows at least 24 cycles later, so no second unit can be in that state.

Each level is laid out anew with its own flow, in its released outline with its released
pins, so its abstract equals the released one. The derivative's settings keep the core
of its first netlist (122.256 x 93.690 um), which the fix would otherwise have widened by
one site step.
