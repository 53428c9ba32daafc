Release 1.3 sign-off
====================

Release 1.3 is commit 2c0c967: the release 1.1 sources and ECO and the speed grade
unchanged in effect, and the derivative at C = 1 as a level of the same flow
(``GRADE=c1``) with its locked die-area goal, its reset-stepping run, its sign-off
configuration and its committed views under ``views/c1/``. The commit was cloned into a
fresh folder beside the lock, with an empty build folder and an empty home directory,
and ``make signoff THREADS=8`` was run there. It built the four layouts from synthesis
to GDS and views, checked that the routed 1.0, 1.1 and 1.2 DEFs equal
``runs/released_layouts.sha256``, and ran the whole sign-off of each with its floorplan
and scan check, own checks, views check, register-file pin reports and input hold
report. It exited 0 after 13,646 s (3 h 47 min)::

    final/final.def: OK
    eco/final/final.def: OK
    grade_1250/final/final.def: OK
    SIGNOFF PASS cattail_ifd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cattail_ifd_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_1250: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_c1: 31 passed; not applicable: frozen, antenna, levels

Every own check, views check and floorplan check after each of the four passed, and
all sixteen register-file pin reports (four layouts, two modes, two corners) and the
four input hold reports were written. The derivative's own checks added the reset
stepping on the RTL, the synthesized and the routed netlist::

    PASS own-checks: scan-shift reset-x stall-slack clock-targets slvt-share reset-step

The reset stepping took 1.8 s on the RTL, 35.9 s on the synthesized and 43.8 s on the
routed netlist at 3 threads, each passing all 1,487 positions.

The derivative's routed DEF has SHA-256 eda34480f878c767, the layout of
``runs/derivative_c1.rst``, and its built abstract and models equal the committed ones.

``signoff run signoff/cattail_ifd_c1.toml --release --out
build/grade_c1/signoff_release -j 6``, on the build of the working tree at the same
commit with the same routed DEF, judged the derivative against the release bars in
2,481 s with ``release`` true and nothing left out, and exited 0::

    SIGNOFF PASS cattail_ifd_c1: 31 passed; not applicable: frozen, antenna, levels

Its ``goals`` item read ``bench_cycles_per_unit`` 360 (at most 360) and
``die_area_um2`` 11925 (at most 11930), and ``record`` found the derivative's rows.
It ran beside the clean ``make signoff``.

Figures of the derivative beside release 1.1, from the clean run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - C, cycles per unit
     - 2, 180
     - 1, 360
   * - die
     - 133.164 x 102.870 um, 13,698.6 um2
     - 124.416 x 95.850 um, 11,925.3 um2
   * - cells at synthesis (sign-off's count)
     - 30,181
     - 24,419
   * - worst setup, ``func``, SS / TT / FF
     - +20.3 / +155.7 / +219.5 ps
     - +33.8 / +160.1 / +216.6 ps
   * - worst hold, both modes, SS / TT / FF
     - +25.3 / +13.5 / +7.2 ps
     - +16.4 / +9.2 / +5.1 ps
   * - power on the workload at TT
     - 72.82 mW
     - 66.52 mW
   * - static drop, worst rail
     - 1.75%
     - 1.48%

The other three layouts gave the figures of their earlier records: release 1.0 +37.0 ps
setup at SS and +5.9 ps hold at FF, 72.76 mW; release 1.1 +20.3 and +7.2 ps, 72.82 mW;
release 1.2 +32.2 and +5.0 ps, 80.74 mW.

A commit after this one adds the derivative's routed DEF to
``runs/released_layouts.sha256`` and makes ``released-layouts`` route the derivative
too, so that later releases keep it. On the working build, ``make THREADS=4
released-layouts`` with that change found all four DEFs equal.
