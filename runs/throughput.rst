Throughput under backpressure
=============================

The block completes one unit every 360/C cycles while it runs, and a registered copy of
``dec_ready`` (the stall register) freezes the whole pipeline for every cycle in which
it is low (Cattail-IFD interface, sections Throughput and Rules for the decision
receiver). Two runs of the testbench measure this at C = 2. The workload run holds
``dec_ready`` high. The backpressure run sends the same 48 units, offers every input
stream in every cycle, and drops ``dec_ready`` in random bursts. Every decision of both
runs is checked against the reference model.

Both runs come from the bench check of
``signoff run signoff/cattail_ifd.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench -j 4``,
on the frozen RTL with the testbench and ``design.json`` of the commit that added the
backpressure run. The figures are taken from the run logs in
``build/signoff_bench/bench``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Seed of the units
     - What the seed of the run drives
   * - ``test=workload``
     - ``+test=workload``
     - 1 (default)
     - nothing that changes the traffic, because ``dec_ready`` is held high
   * - ``test=backpressure,seed=4``
     - ``+test=backpressure +seed=4``
     - 1, the workload's
     - ``dec_ready`` bursts and the ignored descriptor bits 63:40

The backpressure run starts a burst in a cycle with ``dec_ready`` high with a
probability of 1/50. A burst is a single cycle (40%), 2 to 8 cycles (30%), 9 to 60
cycles (20%) or 61 to 400 cycles (10%), so it stays within the receiver rule's 512
cycles. The two runs print the same decision digest (``d1195f1831fc54c1``), a
rotate-and-XOR over the decision words in order, so they decided the same units with the
same results.

Signoff runs each entry of the bench's ``plusargs`` from the project's root and adds
``+period_ns`` of ``clk`` last. The command file beside each log holds the line, for
example ``build/signoff_bench/bench/run.test=backpressure,seed=4.log.cmd``::

    cd /work/main && prlimit --fsize=50000000 --core=0 --stack=1000000000 \
      /var/cache/cattail-ifd/build/signoff_bench/bench/obj/bench +verilator+seed+1 \
      +test=backpressure +seed=4 +period_ns=0.889

One run can be repeated alone with ``bash`` on its command file, or by calling the built
bench from the project's root with the same arguments.

Results
-------

The window runs from the edge that takes the first decision to the edge that takes the
last. A stalled cycle is counted at the edge that it holds back, that is at each edge of
the window after a cycle in which the testbench's own register of ``dec_ready`` was low.
The block advances at all the remaining edges of the window, so the net figure counts
the edges at which the block worked.

.. list-table::
   :header-rows: 1

   * - Run
     - Units
     - Cycles, first to last decision
     - Stall register low
     - Cycles per unit
     - Net of stalled cycles
   * - ``test=workload``
     - 48
     - 8,460 (cycle 395 to 8,855)
     - 0
     - 180.00 (``FIGURE cycles_per_unit 180``)
     - 180.00
   * - ``test=backpressure,seed=4``
     - 48
     - 13,136 (cycle 596 to 13,732)
     - 4,676
     - 279.49
     - 180.00 (8,460 over 47)

The log of the backpressure run reads::

    backpressure: 48 units from cycle 596 to 13732 at COLUMNS 2, decision digest d1195f1831fc54c1
    backpressure: 13136 cycles, stall register low in 4676 of them
    backpressure: 279.49 cycles per unit, 180.00 net of stalled cycles (8460 over 47)
    BENCH PASS

The run fails when the stall register is low in less than a fifth of the window, or when
the net figure exceeds 360/C by more than half a cycle. Both checks were seen to fail
once on a copy outside the repository: with the bursts switched off (``dec_ready low in
less than a fifth of the cycles``), and with the scheduler's plane lead (``LEAD``) raised
from 156 to 230, which gave 183.91 net cycles per unit against 184 for the workload run.

Decisions on the window edge
----------------------------

The net figure is the block's own time only when both boundary decisions leave the
pipeline in a cycle with ``dec_ready`` high. The output skid does not stall. A decision
that leaves the pipeline at the last edge before a burst waits in the skid, and the
window then starts or ends one cycle of the block's work away from the workload's.
The same bench binary was run with ``+test=backpressure +seed=N`` for N from 1 to 60.
All 60 runs passed. 59 gave 8,460 net cycles (180.00 a unit), and seed 17 gave 8,461
(180.02). An instrumented copy of the testbench, not committed, showed that in seed 17
the first decision appeared at the port at edge 404 in a cycle with the stall register
already low, and was taken at edge 411. The gross figure over the 60 seeds lay between
243.79 and 351.15 cycles per unit.

Activity for the power figure
-----------------------------

The power check takes its activity from the run named after the workload unless the
configuration names another (``signoff help function``, section gatesim, and ``signoff
help layout``, section power), and ``signoff/cattail_ifd.toml`` names none. The command
file ``build/signoff/activity/run.log.cmd`` of the whole sign-off run at 3ba3109 shows
the final netlist driven with ``+test=workload +period_ns=0.889``, and that run's
``report.json`` gives ``workload_ns`` 8,405.495, the length of the whole run (9,455
cycles of 0.889 ns). The power figure
(72.76 mW) therefore comes from the workload run with ``dec_ready`` held high, and the
backpressure run plays no part in it.
