Release 1.5 sign-off
====================

Release 1.5 is commit 9acba6a: releases 1.0 to 1.4 unchanged in effect and the base for
metal-only changes as a level of the same flow (``GRADE=spare``) with its locked limits,
its spare stage, its own checks, its sign-off configuration and its committed views
under ``views/spare/``. The commit was cloned into a fresh folder beside the lock, with
an empty build folder and an empty home directory, and ``make signoff THREADS=8`` was
run there. It built the six layouts, checked the routed 1.0 to 1.4 DEFs against
``runs/released_layouts.sha256``, then ran the six sign-offs in four streams side by side
(four jobs each), each with its floorplan and scan check, own checks, views check,
register-file pin reports and input hold report, and for release 1.5 the spare check
with its planted layouts. It exited 0 after 9,922 s (2 h 45 min)::

    final/final.def: OK
    eco/final/final.def: OK
    grade_1250/final/final.def: OK
    grade_c1/final/final.def: OK
    grade_lp/final/final.def: OK
    SIGNOFF PASS cattail_ifd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cattail_ifd_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_1250: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_c1: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS cattail_ifd_lp: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_spare: 32 passed; not applicable: antenna, levels

Every own check passed on all six layouts, and for release 1.5::

    PASS own-checks: scan-shift reset-x stall-slack clock-targets slvt-share access-compare gated-edges
    PASS spare-check: 59 groups of 13 cells tied and stitched, farthest site 13.36 um from a group, every unit holds a group, revision 0x01
    PASS spare-check-cases: 3 planted layouts failed, build/grade_spare/final/final.def passed

The four streams with four jobs each kept the machine's 15 cores at a load of 12 to 25,
so it was somewhat oversubscribed while all four sign-offs ran.

``signoff run signoff/cattail_ifd_spare.toml --release --out
build/grade_spare/signoff_release -j 4`` in the same clean checkout, started when the
level's own sign-off had passed and run beside the other streams, judged the level
against the release bars in 3,085 s and exited 0::

    SIGNOFF PASS cattail_ifd_spare: 32 passed; not applicable: antenna, levels

with ``power_mw`` read as 40.191 (at most 45). The clean run's sign-off figures of
release 1.5 equal those of ``make GRADE=spare level-signoff`` at 226b9b3 apart from the
simulator's run time.

Release 1.5's routed DEF has SHA-256
d1aa5a7f0c98257d66d2a7a10eb71db96f602eae000e5947d776d5567825c2ab, the second layout of
``runs/spare_layout.rst``, which the clean run built again byte for byte.

CI
--

``.ci/run`` on a clean clone of 8eb984a, with the machine otherwise idle, passed its six
steps in 729 s (12 min 9 s) against 1,150 s at release 1.4. The commits after 8eb984a up
to the release change documents and records only. The first group holds release 1.0's
sign-off steps beside its flow, the release 1.1 checks and the routed 1.1 layout, and
the four levels then ran side by side::

    ci: ci-signoff passed
    ci: ci-base passed
    ci: ci-grade passed
    ci: ci-c1 passed
    ci: ci-lp passed
    ci: ci-spare passed
    6 passed, 0 failed

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - power on the workload at TT (at most 45 mW)
     - 39.801 mW
     - 40.191 mW
   * - clock tree and gates, flip-flops, logic, register files (mW)
     - 3.277, 6.779, 4.708, 25.036
     - 3.606, 7.131, 4.417, 25.037
   * - setup, ``func``, SS / TT / FF (ps)
     - +26.1 / +166.4 / +222.9
     - +37.1 / +176.8 / +235.6
   * - hold, both modes, SS / TT / FF (ps)
     - +13.8 / +10.8 / +5.1
     - +19.6 / +10.3 / +4.7
   * - setup, ``shift``, SS / TT / FF (ps)
     - +2,300.0 / +2,357.7 / +2,388.3
     - +2,279.5 / +2,346.5 / +2,381.5
   * - latest clock pin SS / FF, skew SS / FF (ps)
     - 264.9 / 157.7, 51.8 / 40.2
     - 263.6 / 153.5, 51.7 / 34.8
   * - hold buffers: scan links, data paths, ports, other
     - 485, 1,226, 615, 2
     - 412, 659, 658, 0
   * - standard cells placed
     - 35,286
     - 35,552, 767 of them spares in 59 groups
   * - static drop, worst rail
     - 0.97%
     - 0.99%

The figures of release 1.5 come from ``make GRADE=spare level-signoff`` at 226b9b3 on
the same DEF (``runs/spare_layout.rst``), which the clean run repeated.
