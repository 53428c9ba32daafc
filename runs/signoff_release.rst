Release sign-off
================

Release 1.0 is commit c5c183f, the frozen RTL of commit 03cdd40 with the flow, the
constraints and the sign-off configuration that carry the die-area goal, the five planted
faults and the backpressure run. The commit was cloned into a fresh folder with an empty
build folder, and two runs were made there, with an empty home directory:

* ``make signoff THREADS=8`` built the layout from synthesis to GDS and views (about
  four minutes), ran the whole sign-off into ``build/signoff``, then the floorplan and
  scan check, the own checks, ``check-views`` and the register-file pin report of both
  modes. It took 45 min 48 s and exited 0.
* ``signoff run signoff/cattail_ifd.toml --release --out build/signoff_release -j 6``
  judged the same build against the release bars, beside the first run. It took
  37 min 26 s and exited 0. Its ``report.json`` has ``release`` true and nothing left
  out.

Both runs ended with the same verdict::

    SIGNOFF PASS cattail_ifd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The routed DEF has the same SHA-256 (``f39eaefd...``) as the layout of the earlier
sign-off at commit 3ba3109, so the flow repeated exactly at eight threads. Every figure
of the sign-off report equals that run's, apart from the simulator's time, and the
timing reports are the same byte for byte. The worst paths in ``runs/timing_paths.rst``
therefore stand for this run.

The release run's summary, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 126 s
    PASS  crossings    4 of 4 items passed, 193 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  placement    4 of 4 items passed, 238 s
    PASS  parasitics   3 of 3 items passed, 266 s
    PASS  electrical   13 of 13 items passed, 266 s
    PASS  corners      11 of 11 items passed, 267 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  macros       11 of 11 items passed, 329 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  routing      6 of 6 items passed, 423 s
    PASS  bench        16 of 16 items passed, 658 s
    PASS  exceptions   3 of 3 items passed, 704 s
    PASS  constrained  19 of 19 items passed, 704 s
    PASS  clocks       16 of 16 items passed, 704 s
    PASS  sdc          21 of 21 items passed, 705 s
    PASS  drc          3 of 3 items passed, 708 s
    PASS  gatesim      24 of 24 items passed, 727 s
    PASS  power        4 of 4 items passed, 752 s
    PASS  mutants      2 of 2 items passed, 793 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  rtl          7 of 7 items passed, 2175 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 57 s
    PASS  record       15 of 15 items passed, 0 s

Goals and faults
----------------

The goals are the workload's 180 cycles per unit (``180 (at most 180)``) and the die
area of the outline (``13699 (at most 13700)``, 13,698.6 um2 exactly). Each planted
fault was applied to a copy of the project and failed the bench on its own.

.. list-table::
   :header-rows: 1

   * - Fault
     - What it breaks
     - First run that failed
   * - ``stall_plane_read``
     - plane macro 0 reads while ``stall_run_q_vpass`` is low
     - ``+test=backpressure +seed=4``, unit 0
   * - ``stall_src_read``
     - source macro 0 reads while ``stall_run_q_src`` is low
     - ``+test=backpressure +seed=4``, unit 3
   * - ``stall_row_gate``
     - the clock gate of the horizontal row register ignores the stall
     - ``+test=backpressure +seed=4``, unit 7
   * - ``bcast_coef_h_late``
     - the horizontal coefficient broadcast loads with the previous unit's taps
     - ``+test=workload``, unit 0
   * - ``reset_desc_gate``
     - the core reset is dropped from the descriptor queue's clock-gate enable
     - ``+test=core_reset``, unit 14

None of the faults needed a new test. Before the backpressure run existed, the first
three were caught by the ``stalls`` runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - SS
     - TT
     - FF
   * - worst setup slack, ``func``
     - +37.0 ps
     - +181.7 ps
     - +237.0 ps
   * - worst hold slack, ``func``
     - +20.9 ps
     - +11.3 ps
     - +5.9 ps
   * - worst setup slack, ``shift``
     - +2,269.5 ps
     - +2,341.3 ps
     - +2,378.9 ps
   * - worst hold slack, ``shift``
     - +20.9 ps
     - +11.3 ps
     - +5.9 ps
   * - ``clk`` mean insertion
     - 227.7 ps
     - 166.8 ps
     - 133.0 ps
   * - ``axi_clk`` mean insertion
     - 234.9 ps
     - 172.9 ps
     - 137.9 ps
   * - latest clock pin (own check ``clock-targets``)
     - 258.1 ps
     -
     - 152.1 ps
   * - skew over both clocks and the macros (own check)
     - 24.6 ps
     -
     - 19.5 ps

The die is 133.164 x 102.870 um, with 38,233 standard cells after routing (SLVT 9.3%),
59.7% of the core area with the macros. Power on the workload at TT is 72.76 mW, and the
static drop 1.65% on VDD and 1.75% on VSS, taken with the specification's 2 mW added to
each register file's own Liberty power. Coverage is 100% of lines and 99.3% of
branches, and the mutants were all caught (30 of 30 and 20 of 20). The worst figure of
every check against its bar is listed in ``runs/timing_paths.rst``.

Flow and sign-off hold at FF
----------------------------

The flow's last hold slack (``build/final/timing.txt``) is 4.3 ps in both modes at FF,
against 5.9 ps in sign-off. The difference, 1.6 ps, lies within the flow's hold margin of
5 ps. The two name different endpoints: the flow's worst is ``dec_ready`` into
``stall_run_q_ref``, which sign-off times at 6.8 ps with its own extraction, and
sign-off's is a scan link, which the flow's parasitics put at 6.4 ps.

Own checks and views
--------------------

``check-floorplan`` passed (54.02% at placement start, aspect 1.301, 525 of 525 pins on
their edge, chains of 496 and 497 flip-flops). The own checks printed::

    PASS scan-shift: 16 chains, 7951 flip-flops, lockup latches: 1, 697 shifts at 5 ns, 3201 bits compared
    PASS reset-x: build/final/final.v, control outputs known in 46 cycles (418 samples, 4 with a response), dec_ready high from cycle 8 after reset
    PASS stall-slack: stall and broadcast groups met at SS and FF, every reached endpoint constrained, no exception on their paths
    PASS clock-targets SS: insertion at most 258.1 ps, skew 24.6 ps
    PASS clock-targets FF: insertion at most 152.1 ps, skew 19.5 ps
    PASS slvt-share: SLVT 9.3% of 38233 standard cells, flip-flops and clock buffers LVT
    PASS check-views

The stall and broadcast figures equal those in ``runs/stall_broadcast_slack.rst``, the
views check those in ``runs/views_check.rst``, and the register-file pin report (worst
hold 14.9 ps at ``u_src_store.u_src_mem1.u_macro/raddr_in[3]`` at FF, an estimate) that
in ``runs/timing_paths.rst``.

Not checked
-----------

``antenna`` has nothing to judge on this kit and ``levels`` nothing in a flat design.
The DRC deck ran on 36 of the die's 154 windows, and LVS traced metal to the cells' pins
without extracting devices. The ``rtl`` check left 729 of 8,033 register next states to
random simulation, which found no difference. Every figure through a register-file pin
rests on a typical view and is an estimate. The router printed one warning while it read
the ``shift`` constraints a second time in the clock-tree stage (an input delay on
``scan_en`` that replaces the ``axi_clk`` one until the next line adds it back). The
constraints as read once, which sign-off uses, give ``scan_en`` both clocks.
