Own checks on the placed layout
===============================

The five checks of ``scripts/checks.mk`` ran on the placed and stitched layout in
``build/place`` (43,115 standard cells, 8,798 scan flip-flops, seven register files),
on the synthesized netlist in ``build/synth`` and on the RTL, all from the scripts of
commit 82f9984. Each check was also run once on a bad input made under
``build/checks/bad`` and not committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
     - Run time
   * - ``scan-shift``
     - pass
     - 16 chains (15 of 564 or 565, one of 330), 765 shifts at 5 ns, 3,442 bits compared
     - 7 s
   * - ``reset-x``
     - pass
     - nine control outputs known in 46 cycles on the RTL, the synthesized and the placed
       netlist
     - 3 s
   * - ``stall-slack``
     - pass
     - worst setup 14.0 ps (``bcast_coef``, SS), worst hold 20.8 ps (``stall_run_q*``, FF),
       ideal clocks
     - 2 min 15 s
   * - ``clock-targets``
     - fail
     - no clock tree in ``build`` yet
     - about 3 min once a tree exists
   * - ``slvt-share``
     - pass
     - SLVT 5,252 of 43,115 cells (12.2%), every flip-flop LVT
     - 7 s

``make -f scripts/checks.mk own-checks`` took 1 min 54 s and failed on
``clock-targets`` alone::

    FAIL clock-targets: missing input build/cts/cts.def
    FAIL own-checks: clock-targets

The placed layout has no clock tree, so the stall and broadcast slack was taken with
ideal clocks and wires estimated from placement, and the check says so. These figures
are not the ones the specification asks for. They are replaced by the routed layout's,
with propagated clocks and extracted parasitics at each corner (``TIMING_DEF``,
``SPEF_SS`` and ``SPEF_FF``).

.. list-table:: Stall and broadcast slack, placed layout, ideal clocks (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``stall_run_q*``
     - 11
     - 186.0
     - 90.1
     - 401.5
     - 20.8
   * - ``bcast_coef_*``
     - 768
     - 14.0
     - 52.3
     - 387.3
     - 21.1
   * - ``bcast_lambda_q*``
     - 12
     - 68.8
     - 150.4
     - 446.0
     - 68.7
   * - ``bcast_step_*``
     - 51
     - 96.6
     - 98.7
     - 449.6
     - 48.1
   * - ``bcast_plane_*``
     - 64
     - 18.2
     - 86.3
     - 385.2
     - 36.0

The slack is that of paths starting at a group's registers. The step group takes
``bcast_step_bin_q`` (39 registers) beside ``bcast_step_q`` (12), since the thresholds
derived from the step fan out with it. The worst setup paths of the broadcasts end in the
vertical lanes' products (``u_vpass.v4_product_q``), and the stall's worst hold paths end
at a clock-gate enable (SS) and a reference macro's read enable (FF).

A first run counted the chain links from each register's QN to the next SI, which gave
holds of 11.4 to 15.3 ps at FF. Those links are shift-mode paths, which sign-off times in
``shift``, so the check now leaves paths to SI out.

Failures on bad inputs
----------------------

*Scan shift.* An inverter was put before the SI pin of the 200th flip-flop of chain 5
(``u_vpass.bcast_coef_vlane_q[91]``). The chain keeps its length, and its output comes
out inverted::

    chain 5: after shift 565 scan_out is 1, expected 0
    chain 5: 200 of 200 bits wrong, length 565
    FAIL scan-shift: 1 of 16 chains shift wrongly

*Four-state reset.* The D input of ``u_desc_fifo.count_q[2]``, a register that the core
reset clears, was tied to X in a copy of the placed netlist. ``desc_ready`` turns
unknown once ``dec_ready`` rises::

    cycle 22: desc_ready is x
    FAIL reset-x: build/checks/bad/reset_x.v, 30 of 418 samples unknown

*Stall and broadcast slack.* A copy of the placed DEF had ``bcast_plane_`` renamed, and
a copy of ``func.sdc`` cut the period of ``clk`` to 700 ps::

    FAIL stall-slack SS (ideal clocks, parasitics estimated from placement): stall setup slack -3.0 ps, bcast_coef setup slack -175.0 ps, bcast_lambda setup slack -120.2 ps, bcast_step setup slack -92.4 ps, bcast_plane matches no register
    FAIL stall-slack FF (ideal clocks, parasitics estimated from placement): bcast_plane matches no register

*Clock targets.* The placed DEF was given as the tree's database. The check finds no
clock buffer behind either port::

    clk      SS  pins  8482  buffers    0  insertion 1791.7 to 5661.2 ps  latest u_vpass.v4_product_q[1][6][22]$_DFF_P_/CLK
    FAIL clock-targets SS: clk has no tree, clk insertion delay 5661.2 ps over 350, axi_clk has no tree, axi_clk insertion delay 571.4 ps over 350, skew 5282.4 ps over 80

*SLVT share.* Every flip-flop and 10,826 inverters, full adders, AO32 and XOR2 cells of a
copy of the placed netlist were made SLVT, and one SLVT buffer was put on ``clk``::

    flip-flops 8798, 8798 not LVT; clock buffers 1, 1 not LVT
    FAIL slvt-share: SLVT share 57.7% over 35%, 8798 flip-flops not LVT, 1 clock buffers not LVT

A netlist line that the reader does not know (an ``always`` block) and a missing netlist
each failed ``scan-shift`` and ``slvt-share``.

Not checked
-----------

Insertion delay and skew wait for the clock tree. Before routing, the timing sessions
estimate wires with the platform's RC values, so figures on an unrouted tree are
estimates. The insertion delay and skew are taken from late arrivals with the SDC's 5%
derate, which makes them about 5% larger than arrivals without derate. The reset
check drives no stream transfer, and the scan shift check does not look at the register
file enables while ``scan_en`` is high.
