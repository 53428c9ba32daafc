Hold repair against its margin
==============================

The ECO stage of release 1.1 ran the router's hold repair after detailed routing with a
margin of 5 ps and inserted 653 hold buffers, while the stage's own extraction at the
start had two endpoints under that margin at FF and 44 under 7.5 ps. One of the buffers
stood between ``dec_ready`` and its port buffer. The cause was found with a small case on
the routed 1.0 database, without the ECO's edits, and the speed grade of release 1.2
repairs by what was found.

Small case
----------

The case loads the routed 1.0 database as the ECO stage loads it (fill removed, both modes
at SS and FF as four scenes, wires extracted), lists the endpoints under the margin in
each scene, runs the hold repair, and counts and classifies the buffers it inserts. One
thing was changed in each run. Each run took 15 to 40 s on four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Changed
     - Under 5 ps at FF before
     - Buffers inserted
     - Worst hold FF after (ps)
   * - base
     - nothing, as the ECO stage
     - 2
     - 578
     - 7.64
   * - incremental
     - incremental global route started, wires extracted again
     - 2
     - 578
     - 7.64
   * - fast_func, fast_shift
     - one scene loaded
     - 2
     - 578
     - 7.64
   * - estimate
     - parasitics estimated from the global routes
     - 0
     - 482
     - 6.49
   * - spef
     - OpenROAD's extraction of the same layout, as sign-off makes it
     - 0
     - 574
     - 7.37
   * - margin 0
     - margin 0 ps
     - 0
     - 306
     - 7.15
   * - margin -0.001
     - margin just below 0
     - 0
     - 0
     - 4.32
   * - margin 10
     - margin 10 ps
     - 304
     - 871
     - 10.01
   * - to margin
     - the repair's own setting that stops once every endpoint meets the margin
     - 2
     - 1
     - 6.36

The wires are not the cause: a repair with nothing to do left every scene's slack and the
load of sample nets unchanged, and the repair's first reading (4.3 ps) is the extracted
worst hold. Neither the incremental route, nor the scenes loaded, nor the way the margin
is counted changed the count. The repair reaches 7.64 ps after 142 buffers, and its next
five passes add 436 more while the worst slack stays there. By default it keeps padding
endpoints that already meet the margin: of the 578 buffers, 1 serves an endpoint under
5 ps, 42 serve endpoints between 5 and 7.5 ps, and 534 serve endpoints that had 7.5 to
16.7 ps. The router's setting that stops at the margin (named in ``tools/README.rst``)
inserted one buffer, and after routing and extraction the worst hold at FF read 6.36 ps
and the worst setup at SS was unchanged at 29.76 ps. That buffer stood between
``dec_ready`` and its port buffer, which is why the grade also keeps the port's net out
of every hold repair.

What the buffers cost release 1.1
---------------------------------

The 653 buffers did not move the worst setup at SS of release 1.1 (+13.0 ps after the
ECO's setup repair, +13.5 ps after the hold repair and routing, in the stage's own
timing). They took slack from the paths behind it. Timed again on the released 1.1
layout, 10 of the 174 endpoints under 60 ps of setup slack at SS pass through a hold
buffer, and three of those buffers are the ECO's:

.. list-table::
   :header-rows: 1

   * - Endpoint (setup at SS)
     - 1.0 (ps)
     - 1.1 (ps)
     - Hold buffer, its delay at SS
   * - ``u_vpass.g_type[2].g_lane[1].g_eight.chain_q[3][21]``
     - +53.3
     - +22.5
     - ECO, 37.8 ps
   * - ``u_vpass.g_type[2].g_lane[0].g_eight.chain_q[3][21]``
     - +68.0
     - +38.8
     - ECO, 37.1 ps
   * - ``u_out_skid`` clock-gate enables from ``dec_ready``
     - 
     - +46.9, +51.2
     - ECO, about 43 ps

Both sum-chain endpoints had 13.1 and 16.1 ps of hold at FF in 1.0, far over the margin,
and lost about 30 ps of setup each, three times the 10 ps first estimated. The first is
now the second-worst setup endpoint of 1.1. The 1.1 layout stays as released.

Hold buffers by class
---------------------

``scripts/hold_buffers.py`` counts the hold buffers of a routed netlist by what their
chains end on: a scan flip-flop's scan input (scan links), a port (an input port starts
the chain or an output port ends it), a flip-flop's data input, a clock-gate enable or a
macro input (data paths), or a gate in the middle of a path (other). It was seen to fail
on a netlist with one comma removed. Counts below are from the routed netlists of the
releases (1.0 and 1.1 as released, the grade from the run of
``runs/grade_1250.rst``).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1
     - 1.2 grade
   * - scan links
     - 2,918
     - 3,389
     - 1,586
   * - data paths
     - 2,004
     - 2,129
     - 1,445
   * - ports
     - 652
     - 709
     - 637
   * - other
     - 5
     - 5
     - 7
   * - total
     - 5,579 of 38,233 cells
     - 6,232 of 38,928 cells
     - 3,675 of 38,469 cells

Each class needs hold delay for its own reason. A scan link joins a flip-flop's output to
the next one's scan input with no logic between, so any clock skew between the two, plus
the hold time, the 10 ps uncertainty and the 5 ps margin, must be made up by buffers at
FF. A port input carries a minimum delay of 0 from the mean clock arrival, so every path
from an input port to a flip-flop clocked later than the mean needs delay. Data paths
with little logic, such as a register copied to the next stage or a broadcast register
beside its source, need it where the capturing clock arrives later than the launching
one. The grade carries 34% fewer hold buffers than release 1.0 because its repairs stop
at the margin.
