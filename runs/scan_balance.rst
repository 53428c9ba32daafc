Scan chain balance with a lockup latch
======================================

The layout has 7,951 scan flip-flops, 7,622 on ``clk`` and 329 on ``axi_clk``. With one
clock to a chain, the 15 ``clk`` chains held 508 or 509 flip-flops and the ``axi_clk``
chain 329, 33.8% under the mean of 496.9, so ``scan_chain_balance`` stood in
``signoff/pending``. Chain 15 now holds every ``axi_clk`` flip-flop, then the lockup latch
``scan_lockup_latch`` (``DLLx1_ASAP7_75t_L`` on the ``axi_clk`` port net), then the 168
``clk`` flip-flops nearest to the ``axi_clk`` ones. Chains 0 to 14 share the remaining
7,454 ``clk`` flip-flops in strips as before. All runs below are in ``build/dft`` with the
scripts of commit 01bd379.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Before
     - After
   * - 0 to 14
     - 508 or 509 on ``clk``
     - 496 or 497 on ``clk``
   * - 15
     - 329 on ``axi_clk``
     - 329 on ``axi_clk``, latch, 168 on ``clk``
   * - largest distance from the mean
     - 33.8%
     - 0.2%

Chain 15 lies in the south-east corner (x 87 to 116 um, y 1 to 23 um), where the AXI
slave and tables are placed. Its links add up to 589 um from centre to centre, against
694 to 1,366 um on the strip chains. The latch was placed beside the last ``axi_clk``
flip-flop at (114.21, 8.64).

Floorplan check
---------------

``make place check-floorplan BUILD=build/dft THREADS=6`` passes, and the balance row is
gone from ``signoff/pending``::

          chain 15: 497 flip-flops (329 on axi_clk, latch on axi_clk, 168 on clk)
    PASS  16 chains from scan_in to scan_out, clk alone or axi_clk then clk behind a lockup latch
    PASS  no plain flip-flop or latch left, lockup latches aside (0)
    PASS  7951 of 7951 scan flip-flops on a chain
    PASS  chain lengths 496 to 497, at most 0.2% from their mean 496.9

A copy of the placed DEF had the latch's ``CLK`` moved from the ``axi_clk`` net to the
``clk`` net. The check exits with 1::

          chain 15: 497 flip-flops (329 on axi_clk, latch on clk, 168 on clk)
    FAIL  16 chains from scan_in to scan_out, clk alone or axi_clk then clk behind a lockup latch (chain 15 crosses through DLLx1_ASAP7_75t_L scan_lockup_latch clocked by clk, not a latch open on axi_clk low)

Scan shift simulation
---------------------

``make -f scripts/checks.mk scan-shift BUILD=build/dft STITCHED_NETLIST=build/dft/place/place.v``
passes in 6 s, with both clocks driven from one 5 ns source::

    chains traced: 16, lengths 496, 497, 497, 497, 497, 497, 497, 497, 497, 497, 497, 497, 497, 497, 497, 497, lockup latches 1 (chain 15)
    PASS scan-shift: 16 chains, 7951 flip-flops, lockup latches: 1, 697 shifts at 5 ns, 3201 bits compared

The previous tracer stopped at the latch on this netlist
(``chain 15 ends after 329 flip-flops without reaching scan_out[15]``). The tracer now
counts inversions per stage, so chain 15 is expected inverted 497 times, by its
flip-flops alone. A copy of the placed netlist with the latch's ``CLK`` tied to 1, so
that it never opens, fails::

    chain 15: after shift 497 scan_out is x, expected 0
    chain 15: 200 of 200 bits wrong, length 497
    FAIL scan-shift: 1 of 16 chains shift wrongly

Timing and equivalence
----------------------

Placed timing at SS (``build/dft/place/timing.txt``) is 11.5 ps setup, against 13.5 ps
with the chains of one clock each. Hold before the clock tree is -9.1 ps in both. The
junction in chain 15 was reported on the placed layout with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path
     - Mode
     - Setup (ps)
     - Hold (ps)
   * - last ``axi_clk`` flip-flop to latch
     - shift
     - 2399.9
     - 57.7
   * - latch to first ``clk`` flip-flop
     - shift
     - 2405.3
     - 2527.9
   * - latch to first ``clk`` flip-flop
     - func
     - 794.3
     - 30.0

``make equivalence BUILD=build/dft`` proves the stitched netlist equal to the RTL with
``scan_en`` at 0 (EQUIVALENT, exit 0, 18 s), with no setting added for the latch.

Not checked
-----------

The clock tree, routing and sign-off were not run on this layout, so the junction
margins above rest on ideal clocks. The constraints still time ``scan_out[15]`` against
``axi_clk``, although chain 15 now ends on a ``clk`` flip-flop.
