Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through
it. Each finding below was shown with a failing case, and the specification carries its
fix. The last column names the test or run that covers it. The same_filter change of
release 1.1 and its ECO plan were reviewed in the same way, against the requirements,
the specification and the plan alone, and gave R14 to R18. The plan of the release 1.2
speed grade was reviewed twice: once in its request, which gave G1 to G5, and once as
written in the specification, by a reviewer who read only the requirements, the
specification, the grade's limits and its constraints, which gave G6 to G9. The plan of
the release 1.3 derivative at one column per pass was also reviewed twice: in its request,
which gave D1 to D4, and as written in the specification, by a reviewer who read the
requirements, the plan, the specification, the derivative's limits and the released
sources, which gave D5 to D9. That second review was made after the first layout of the
derivative had been routed, and its fix to the floorplan (D5) went into the second. The
plan of the release 1.4 power recovery was reviewed against the requirements, the plan,
the level's limits and the released project, and gave P1 to P3. The plan of the release
1.5 base for metal-only changes was reviewed in the same way and gave S1 to S4. S5 gives
the reason for its revision field.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The horizontal pass started a unit only after the previous occupant of its buffer
       was fully read, and the vertical pass only after the whole plane was written. Two
       units took 360 + L cycles, about 181.5 a unit, against the target of 180.
     - high
     - Ownership per access at the plane ports, counted from each pass's first access,
       with one 180-cycle step for both passes.
     - Workload run (``cycles_per_unit``) and the plane assertions in the RTL, active in
       every run.
   * - R2
     - ``rst_n`` fell while ``dec_ready`` was low. Every clock-gate enable was 0, so the
       gated banks never saw their synchronous reset, and stale valid bits resumed when
       ``dec_ready`` rose.
     - high
     - The registered core reset overrides the stall in every clock-gate enable. SRAM
       enables and input readies stay low during reset.
     - Testbench run with a core reset while ``dec_ready`` is low, and the four-state
       reset simulation with ``dec_ready`` held low on the RTL, the synthesized and the
       routed netlist. The sign-off fault that drops the reset from the descriptor
       queue's clock-gate enable fails that testbench run.
   * - R3
     - A shadow that loaded whenever the rate stage was idle loaded in a gap inside a
       unit, so one pair was rated partly with the old table and partly with the new.
     - medium
     - The shadow loads only while no unit lies between its first and last lookup, as a
       unit-level busy flag keeps it.
     - Testbench run with table commits at random times during traffic.
   * - R4
     - With ``axi_clk`` divided from the scan clock, the ``axi_clk`` chains got half the
       shift edges and loaded every pattern wrongly.
     - medium
     - The chip drives both clock ports from its scan clock in ``shift``. The integration
       notes state it.
     - Scan shift simulation of the routed netlist with both clocks at 5 ns, integration
       notes.
   * - R5
     - With ``scan_en`` held at 1, the timer saw no clock edge through the clock gates,
       so the chains and scan ports got no hold repair in the flow.
     - medium
     - The ``shift`` constraints leave ``scan_en`` free with an input delay, and ``func``
       holds it at 0.
     - Sign-off timing in ``shift`` at SS, TT and FF on the routed layout, and the flow's
       hold report in ``shift`` after the tree and after routing.
   * - R6
     - The core was sized from the synthesized area with plain flip-flops, which the scan
       swap then made 25% larger, so placement started at 56 to 58%.
     - medium
     - Utilization is computed with each flip-flop at its scan twin's area and the taps
       included.
     - Floorplan check on the placed, scan-swapped design.
   * - R7
     - Three reference macros with halos between them left an 8 to 12 um gap to the core
       edge, which broke the rule for short rows.
     - medium
     - The three macros are abutted in one stack with a halo around the stack. The 14 um
       rule applies on the sides where rows end.
     - Floorplan check (macro sides against core edges and neighbours), sign-off's tap
       check.
   * - R8
     - A receiver that waits for ``dec_valid`` before it raises ``dec_ready`` keeps
       every stage frozen, so no decision is ever made and both sides wait.
     - high
     - The interface states that ``dec_ready`` must not wait for ``dec_valid`` or for
       input acceptance.
     - Receiver rule in the interface description and the integration notes, with a
       testbench assertion on the port.
   * - R9
     - Software replaced a table spread over several registers during traffic. The
       shadow loaded between two register writes, so the next unit was rated with a
       table that was neither the old nor the new one.
     - medium
     - A COMMIT bit. The shadow loads only while it is set and clears it. Software writes
       the table only while it reads 0. An AXI reset sets it.
     - Testbench run with multi-register table updates during traffic, each followed by
       a commit.
   * - R10
     - The handover limits were derived per sample. Row 14 of type 0 was read at cycle
       169, while the second sample pair of the same 64-bit word was written, which is
       the same-address read and write that must not happen.
     - medium
     - Both limits derived per 64-bit word, 156 cycles at C = 2 and 326 at C = 1, with
       the write order row, type, column. Margins are 24 and 34 cycles.
     - Plane assertions and the wrappers' same-address assertion, in every run.
   * - R11
     - After a core reset in the middle of a unit, a sender that continued with
       reference row 7 had it stored as row 0, and every later window was misaligned.
     - medium
     - Senders withdraw valid during a core reset, discard undecided units and restart
       with a new unit on all three streams.
     - Testbench run with a core reset in the middle of a unit's reference rows.
   * - R12
     - After the taps and products were sized to their widths, the design fell to about
       30,000 cells. A 1.3:1 core at 54% is then 100.7 um high, lower than the 102.7 um
       stack of three reference macros, and the floorplan stopped with the stack outside
       the core.
     - high
     - The reference macros stand in two stacks side by side, 14 um apart, whenever the
       core is too low for one. The aspect ratio and the utilization stay as specified.
       The change was reviewed in the same way as the plan. The review found only that
       the 14 um channel must be 14.05 um on the 0.054 um site grid, which the floorplan
       uses, and that the 0.96 um slot inside an abutted stack must hold no row, which
       the stack's keep-out ensures.
     - Floorplan stage (a stack outside the core stops it) and the floorplan check
       (aspect, 14 um rule, keep-outs).
   * - R13
     - With 7,951 flip-flops, 329 of them on ``axi_clk``, sixteen chains of one clock
       each leave the ``axi_clk`` chain 34% under the mean of 497, against 15%. A first
       fix joined the domains in chain 15 through a lockup latch clocked by ``clk``. The
       review showed that such a latch closes on the capturing edge and gains nothing: at
       FF with ``axi_clk`` 80 ps early the junction still misses hold by 64 ps.
     - medium
     - Chain 15 holds every ``axi_clk`` flip-flop, then a lockup latch clocked by
       ``axi_clk`` and transparent while it is low, then about 170 ``clk`` flip-flops
       near them. The latch changes its output on the falling edge, which leaves about
       2.4 ns of hold and setup at the junction in ``shift``.
     - Floorplan check (chain lengths, one domain crossing in chain 15 through the
       latch) and the scan shift simulation.
   * - R14
     - New flip-flops were to enter the chain after their nearest chained flip-flop,
       before placement had fixed what is nearest. A rate or cost bit whose nearest
       neighbor is a table flip-flop at the head of chain 15 would put a ``clk``
       flip-flop between two ``axi_clk`` ones, two domain crossings without a lockup
       latch.
     - medium
     - A new flip-flop enters the chain directly ahead of the 1.0 register on its own
       gated clock whose name is nearest its own, and shares its clock leaf and scan
       enable. No new flip-flop can reach the ``axi_clk`` part of chain 15.
     - Scan shift simulation on the ECO netlist, with chains read from it, and the
       floorplan and scan check on the ECO layout.
   * - R15
     - The ECO's sign-off named the configuration, the frozen comparison, equivalence
       and the testbench, but not the project's own checks. Every chain that gains a
       flip-flop changes its length and inversion, which a description taken from 1.0
       would get wrong.
     - medium
     - ``make signoff`` runs the own checks on the ECO layout too: scan shift through
       every chain, the four-state reset simulation on the patched RTL and netlists,
       clock targets, SLVT share, the floorplan and scan check, stall and broadcast
       slack and the register-file pins.
     - ``make signoff`` from a clean checkout.
   * - R16
     - The layout bounds and the exception lists were to be measured by the ECO run
       itself. An unrelated endpoint whose cone synthesis had rebuilt differently would
       be replaced, and the bounds and lists would grow with it. The factor of 1.5 did
       not follow from the figures given.
     - medium
     - The changed endpoints are stated in the plan (the 17 new flip-flops and the
       best-pair clock-gate enable) and the comparison stops on any other. Endpoints are
       compared by function over random and matched patterns, not by structure. Removed
       gates can only come from the 1.0 cones of changed endpoints. The bounds are
       derived from the synthesized size of the change and fixed in the configuration
       before the run.
     - The ECO stage's comparison against the expected list, and the goals and
       ``[frozen]`` exceptions of the ECO's sign-off configuration.
   * - R17
     - With the bit set and J2 equal to J4 below J0 and J8, a cost stage that restricts
       only the lower-cost term takes pair 2 on the tie, a mixed pair. None of the
       planned tests reached that case.
     - medium
     - The tie term is restricted by the bit as the lower-cost term is. A directed unit
       has pairs 2 and 4 equal and lowest, with answer 4 when the bit is set and 2 when
       it is clear, and a third planted fault leaves the tie term unrestricted.
     - Testbench directed unit, and the sign-off fault that takes a mixed pair on a tie.
   * - R18
     - The ``ID`` register reads 0xCA71_0001 in both releases, so software cannot tell
       whether bit 40 is honoured. A 1.0 sender was free to drive the ignored bit 40 with
       any value, which changes decisions under 1.1.
     - low
     - The ``ID`` register is kept, because release 1.1 changes nothing in the function
       but the bit. The integration notes require senders to drive bit 40 to 0 unless
       they use it, and give the release of each set of views.
     - Integration notes; no test.
   * - G1
     - ``dec_ready`` had +76.8 ps of setup at SS at 889 ps on release 1.0 and +39.1 ps
       on release 1.1, where a hold buffer sits between the port and its port buffer.
       At 800 ps that is -12.2 and -49.9 ps, and the stall rule forbids a second
       register on the port.
     - high
     - The specification budgets the logic from the port to the stall copies and the
       skid, hold delay goes only on a branch that needs it, never on the port's own
       net, and the skid stands near the east pins.
     - Sign-off's slack check on the port at SS and FF, and the stall report of the
       grade, which also fails if the port drives more than its port buffer or a hold
       buffer stands on its setup paths.
   * - G2
     - The floorplan stage sized the core from the netlist at 54% and placed pins
       itself, so an 800 ps netlist got another outline and other pins and no longer
       dropped into the 1.1 place.
     - high
     - The floorplan reads die, core, rows, tracks and pins from the routed 1.1 layout.
       The specification derives the cell area that this core takes, and the floorplan
       check holds the grade to it. The locked limits bound the die's width and height.
     - Sign-off's ``frozen`` check against the 1.1 layout (ports, pins, pin order,
       outline), the die goals, and the floorplan check.
   * - G3
     - The worst 1.1 path runs through lines that two planted ``same_filter`` faults
       change, so an RTL patch of the grade there would leave a fault that no longer
       applies.
     - medium
     - A grade that changes a planted line plants the same fault again in a patch of
       its own, and any RTL patch gets a review first. The grade needed no RTL change.
     - The grade's ``faults`` check, one entry for each planted fault of 1.0 and 1.1.
   * - G4
     - With a locked pending list, a row without a colon was refused, so a miss of the
       grade's own checks could not be listed.
     - medium
     - The locked list has a second row, ``cattail_ifd_1250_*``, for the grade's own
       checks. The released configurations have none.
     - ``signoff lock`` on a copy of the project with a row ``cattail_ifd_1250_stall_slack``
       (passed) and with ``cattail_ifd_stall_slack`` (refused).
   * - G5
     - Six scripts named the constraint files by path, so synthesis, repair, the stall
       report and the hand-off SDC would have used 889 ps and passed.
     - high
     - One make variable, ``GRADE``, selects the grade's constraints, sources, settings
       and build folder for every stage, check and view, and every stage and check
       prints the periods it read.
     - The grade's early sign-off in CI, and the periods printed by each stage and
       check.
   * - G6
     - The skid's clock gates take their clock about 100 ps before the mean arrival and
       have about 70 ps of setup, so the enables that ``pop`` drives had -11.8 ps at
       800 ps on the 1.1 structure even without the hold buffer, and -7.5 ps by the
       specification's budget with the 5% derate. Before the tree the clocks are ideal,
       so placement sees about 100 ps more.
     - high
     - The grade is laid out with no RTL change first and the path read after the tree
       and after routing, where the repair rebuilt the skid logic, and the skid would
       take a recirculating load on flip-flops clocked near the mean if it did not
       close.
     - Sign-off's slack at SS on the skid gates' enables, the stall report at SS and FF,
       and the grade's run record of these paths after the tree and after routing.
   * - G7
     - Nothing in the flow kept hold delay off the ``dec_ready`` port net. The hold
       repair after global routing had put the 44 ps buffer there in 1.1, and copies
       near the pin need more hold.
     - medium
     - The grade's settings leave the port's net out of every hold repair, so delay goes
       onto the branches after the port buffer.
     - The stall report's port check: ``dec_ready`` drives exactly one port buffer and
       no hold buffer stands on its setup paths.
   * - G8
     - The cells of release 1.0 grew by a factor of 1.138 from placement to routing, not
       by a fixed 5.7 points, so a grade that started at the allowed 60% and grew as 1.0
       did would route at 66.5%, over its own 66% bound.
     - medium
     - The placement start is held to 59%, which grown by the same factor routes at
       65.4%.
     - The floorplan check on the floorplan and on the routed DEF of the grade.
   * - G9
     - The grade's floorplan needs the routed 1.1 layout, so CI has to lay out release
       1.0 and run the 1.1 ECO before it reaches the grade's global placement.
     - low
     - None to the plan. On this machine the 1.0 flow and the ECO take a few minutes,
       so CI builds them first and keeps within its time.
     - CI's grade step and its run time.
   * - D1
     - The make file sets ``COLUMNS ?= 2`` and synthesis and the equivalence reference
       pass it explicitly, so a derivative that only patches the RTL default is
       synthesized at C = 2, passes the gate-level bench at 180 cycles and equivalence
       against a C = 2 reference, and fails only the RTL check at the end.
     - high
     - The derivative's make file sets C to 1 for synthesis and the reference as well as
       patching the default, and synthesis stops when the value it is given differs
       from the default of the RTL it reads.
     - Synthesis at C = 2 on the derivative's sources, seen to stop; CONFIG read as 1
       and 360 cycles a unit in the gate-level bench; the derivative's equivalence and
       RTL checks.
   * - D2
     - Every released abstract declares ``MACRO cattail_ifd`` at 133.164 x 102.870 um.
       A derivative of about 124 x 96 um under the same cell name, with pins at other
       heights, would be found in a swapped view folder only by chip-level LVS.
     - medium
     - The RTL module keeps its name for the testbench and sign-off, and the hand-off
       views (GDS, LEF, Liberty, netlist, SPEF, SDC) name the top cell
       ``cattail_ifd_c1``.
     - The derivative's views check (every view names the new cell and equals the
       layout apart from it, seen to fail on a GDS with one shape removed and on a LEF
       with the old name) and the rebuilt entries for ``views/c1/``.
   * - D3
     - Without a routed outline to copy, the floorplan stage places pins by side and
       orders only the scan ports, and the derivative has no frozen comparison, so
       nothing holds bus order along an edge.
     - low
     - The derivative places its pins in the order of the release 1.1 abstract along
       each edge, spread over its own edges.
     - The floorplan and scan check, which compares the order along each edge with the
       1.1 abstract (seen to fail with two west pins swapped).
   * - D4
     - The plan gave 155 and 323 cycles for the handover limits where the
       specification and the RTL use 156 and 326. At row 14 of type 0 a read 323 cycles
       after the writes start comes before the word's last write.
     - low
     - The plan gives the specification's figures.
     - The plane assertions in the RTL, which fired in none of the derivative's bench,
       gate-level and fault-free sign-off runs.
   * - D5
     - The logic columns kept the shares of release 1.0 (lane array two fifths of the
       logic width). At C = 1 the lanes are halved, while the tail keeps its logic and
       the residual stage grows (792 held bits in 24 banks against 528 in 8), so the
       tail lost a quarter of its area (27.7 to 22.4 um wide) and the lane array kept
       most of its own.
     - medium
     - The derivative's settings give the lane array 0.31 of the logic width, which
       leaves the tail as wide as in release 1.0. The pin order takes the split of the
       south edge from where the 1.1 abstract's AXI4-Lite pins begin, not from the
       column rule.
     - The two layouts of the derivative's run record (placed timing, whose worst path
       lay in the rate stage, global-route overflow and the routed figures).
   * - D6
     - The derivative's views folder also holds the extraction under the layout's name
       (``cattail_ifd_ss.spef``, ``cattail_ifd_ff.spef``), and the sign-off GDS keeps
       ``cattail_ifd``, so a folder handed off whole carries the released name.
     - medium
     - The integration notes list the hand-off files by name, and the views check
       proves that each of them names ``cattail_ifd_c1`` and none the released name.
       The intermediate files stay in the build folder, which is not handed off.
     - The derivative's views check. A check of the whole folder is not made.
   * - D7
     - The testbench steps a core reset from 20 to 409 cycles after traffic starts,
       which spans a whole unit at C = 2. At C = 1 the first decision leaves about 730
       cycles in, so resets during the last vertical reads, the rate and cost lookups
       and the decision's entry into the skid are not tried by that run.
     - low
     - None to the testbench, which stays as released. The derivative has a
       reset-stepping run of its own (``reset-step``) that takes a one-cycle core reset
       at every cycle from the first input transfer until after the first decision has
       left the skid (positions 0 to 741 with ``dec_ready`` high, 0 to 744 with it low
       around the reset), on the RTL and on the synthesized and routed netlists.
     - ``reset-step`` in CI (RTL and synthesized netlist) and in the derivative's
       sign-off (all three). It failed on a planted fault that no testbench run
       catches (the cost stage's pending decision loaded outside its reset branch) at
       position 732, three cycles before the first decision.
   * - D8
     - The documents were silent or wrong at C = 1: clocks and resets were said to
       stand west of the source stack although ``axi_clk`` and ``axi_rst_n`` go with the
       AXI4-Lite pins, the interface gave one transfer every 12 cycles, and no document
       gave the longer latency.
     - low
     - The specification places ``axi_clk`` and ``axi_rst_n`` with the AXI4-Lite pins,
       the interface gives 24 cycles at C = 1, and the specification and integration
       notes give the latency at C = 1 (350 cycles longer to the first decision).
     - The floorplan check's pin order, and the workload runs (first decision at cycle
       745 at C = 1 against 395 at C = 2).
   * - D9
     - The plan and the limits' comment give 29,373 against 40,581 cells and about
       36,000 planned, from an early synthesis; the specification gives 24,426 against
       30,188 and about 40,500. With 40,500 the ceiling of 72,000 is 1.78 times the plan,
       not twice.
     - low
     - The specification states the figures of the derivative's own first synthesis.
       The locked ceiling still holds.
     - Sign-off's cell count at synthesis and after routing.
   * - P1
     - Each of the fourteen gated register-file clock nets has one sink. If the tree
       builder left such a net unbuffered, the gate (``ICGx2``) would drive the macro's
       25 fF clock pin at about 115 ps of slew at TT (188 ps at SS) against sign-off's
       60 ps for a clock pin, with about 111 ps of gate delay outside the tree's
       balance.
     - high
     - Each gated macro pin is driven through a clock buffer after its gate. The tree
       builder of this flow drives each gated net through its root buffer
       (``BUFx16f``) beside the gate, so no extra buffer is inserted. Slew, insertion
       delay and skew are read at the macro pins, and the clock-target check prints
       each macro pin's arrival, slew and driver.
     - Sign-off's ``clocks`` and ``electrical`` checks of ``cattail_ifd_lp`` and the
       clock-target check at the macro pins, from the clock-tree stage of the first
       layout on (``runs/power_lp.rst``).
   * - P2
     - Function is unchanged, so the access comparison with release 1.1 cannot see a
       gate stuck open, and one plane macro on the free clock (about 3.3 mW more) still
       meets the power goal.
     - medium
     - A check on the workload run counts the rising edges at each of the fourteen
       gated pins and requires them to match the cycles with that pin's enable high.
     - ``gated-edges`` on the RTL and synthesized netlist in CI and on the routed
       netlist in the level's sign-off. It failed on a read gate planted open
       (``tests/cases/lp/read_gate_open.patch``), which ``access-compare`` and the
       testbench pass.
   * - P3
     - Core reset taken while ``dec_ready`` is low: the pipeline's gate enables are
       ``run | reset``, so 1, but the new gates' enables are SRAM enables, forced low in
       reset, so 0. The specification's rule that the core reset overrides the stall in
       every clock-gate enable no longer holds.
     - low
     - The specification states the exception and its reason (a register file holds
       no state to clear), and the stall and broadcast report lists the fourteen
       enables as a class of their own (``rf_gate``).
     - The ``rf_gate`` class of ``stall-slack``, ``access-compare`` around core resets
       (``core_reset``, ``reset_stall``), and the four-state reset run on the level's
       RTL and netlists.
   * - S1
     - The global-placement stage places and then stitches the chains, and the ordering
       by leaf after the tree keeps each chain's members. Spare cells added in a later
       stage leave about 120 scan flip-flops with SI undriven, which the floorplan
       check's chain count and sign-off's structure check fail and the scan shift
       never reaches.
     - medium
     - The spare cells are added inside the global-placement stage, after placement and
       before the stitch, so the stitch takes the spare flip-flops into the chains by
       position.
     - The floorplan and scan check's chain count, the scan shift through every chain
       and ``spare-check``, on the level's placement in CI and on its routed layout in
       sign-off (``runs/spare_layout.rst``).
   * - S2
     - The structure check's findings that could apply to a tied input or a free output
       (constant output, unread input) apply to ports only. Spares give no finding, and
       an ``allow`` entry that matches no finding fails the check.
     - low
     - No ``allow`` entry is written for the spares. ``spare-check`` covers tied inputs
       and free outputs.
     - Sign-off's ``structure`` check of ``cattail_ifd_spare`` and ``spare-check``.
   * - S3
     - CI took 19 min 10 s at release 1.4, about 6 minutes of it the power recovery's
       step. A seventh step in series takes it to about 25 minutes against its
       20-minute aim.
     - medium
     - CI builds the routed 1.1 layout beside the release 1.0 sign-off steps, and then
       runs the four levels' steps side by side, each on a share of the cores.
     - CI's time in the release 1.5 record (``runs/signoff_release_1_5.rst``).
   * - S4
     - ``base_layers`` compares each instance's cell and place, fill included, and reads
       no wire. An ECO round of incremental global and detailed routing reroutes
       neighbouring nets and clock trunks, and the trial still passes ``base_layers``,
       routing, DRC, LVS and the read of 0xCA71_0002, so release 1.6 would reuse a stage
       whose main claim was never shown.
     - medium
     - The trial passes only with the frozen check's ``nets_rerouted`` equal to the
       revision nets moved, and the stage holds every other wire.
     - The trial's frozen figures in ``runs/metal_change_trial.rst``.
   * - S5
     - A block fixed in metal and its base read the same ``ID`` (0xCA71_0001), because
       synthesis folds the identifier's constants into the read multiplexer. Software
       cannot tell a fixed block from the one before it.
     - medium
     - Bits 7:0 of ``ID`` come from revision cells, each a pair of tie cells with the
       bit's net on one of them, which a metal change can move. Each metal change raises
       the revision.
     - The testbench's ``ID`` read on the level's RTL and netlists (0xCA71_0001), the
       revision read of ``spare-check``, and the trial's routed netlist reading
       0xCA71_0002 (``runs/metal_change_trial.rst``).
