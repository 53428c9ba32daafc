Release 1.2 sign-off
====================

Release 1.2 is commit c78c9ba: the release 1.1 sources and ECO unchanged in effect, the
speed grade as a level of the same flow (``GRADE=1250``), its sign-off configuration and
its committed views under ``views/1250/``. The commit was cloned into a fresh folder
beside the lock, with an empty build folder and an empty home directory, and
``make signoff THREADS=8`` was run there. It built the three layouts from synthesis to GDS
and views, checked that the routed 1.0 and 1.1 DEFs equal ``runs/released_layouts.sha256``,
and ran the whole sign-off of each with its floorplan and scan check, own checks, views
check and register-file pin reports. It exited 0 after 8,409 s (2 h 20 min)::

    final/final.def: OK
    eco/final/final.def: OK
    SIGNOFF PASS cattail_ifd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cattail_ifd_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_1250: 32 passed; not applicable: antenna, levels

Every own check, views check and floorplan check after each of the three passed, and all
twelve register-file pin reports (three layouts, two modes, two corners) were written.
The grade's floorplan check read 55.66% at placement start (at most 59%) and 60.26%
routed (at most 66%), and its constraints check printed the periods 889 to 800 ps and
1,778 to 1,600 ps with nothing else changed. The grade's routed DEF has SHA-256 167be779,
the layout of ``runs/grade_1250.rst``, and its built abstract and models equal the
committed ones (``rebuilt`` 5 of 5).

``signoff run signoff/cattail_ifd_1250.toml --release --out
build/grade_1250/signoff_release -j 6``, on the build of the working tree at the same
commit with the same routed DEF, judged the grade against the release bars in 2,214 s
with ``release`` true and nothing left out::

    SIGNOFF PASS cattail_ifd_1250: 32 passed; not applicable: antenna, levels

The same release run on the clean clone's build, after its ``make signoff``
(``--out build/signoff_release_1250 -j 8``), ended with the same line in 1,939 s, exit 0.

Figures of the three layouts from the clean run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - period at SS
     - 889 ps
     - 889 ps
     - 800 ps
   * - worst setup (SS)
     - +37.0 ps
     - +20.3 ps
     - +32.2 ps
   * - worst hold (FF)
     - +5.9 ps
     - +7.2 ps
     - +5.0 ps
   * - power on the workload at TT
     - 72.76 mW
     - 72.82 mW
     - 80.74 mW
   * - of it leakage
     - 0.958 mW
     - 0.958 mW
     - 0.957 mW
   * - static drop, worst rail
     - 1.75%
     - 1.75%
     - 1.94%

The grade's power rises with the clock, by 11%, close to the 12.5% of the clock ratio.
Its leakage stays the same, because it has fewer cells (38,692 against 38,928) and a
lower SLVT share (8.3% against 9.1%).

``make ci`` on a clean clone of the commit after this one, which changes only records,
passed its four steps (the lock, design, bench, coverage and mutant checks of 1.0, its
flow through global placement with its checks, the 1.1 ECO's lock, design and bench
checks, and the grade's lock, design and bench checks with its flow through global
placement, equivalence and early sign-off) in 456 s while the clean sign-off ran beside
it::

    4 passed, 0 failed
