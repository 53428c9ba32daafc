Release 1.4 sign-off
====================

Release 1.4 is commit 4280448: releases 1.0 to 1.3 unchanged in effect and the power
recovery as a level of the same flow (``GRADE=lp``) with its locked power goal, its own
checks, its sign-off configuration and its committed views under ``views/lp/``. The
commit was cloned into a fresh folder beside the lock, with an empty build folder and an
empty home directory, and ``make signoff THREADS=8`` was run there. It built the five
layouts, checked the routed 1.0 to 1.3 DEFs against ``runs/released_layouts.sha256``,
then ran the five sign-offs in three streams side by side, each with its floorplan and
scan check, own checks, views check, register-file pin reports and input hold report.
It exited 0 after 8,506 s (2 h 22 min)::

    final/final.def: OK
    eco/final/final.def: OK
    grade_1250/final/final.def: OK
    grade_c1/final/final.def: OK
    SIGNOFF PASS cattail_ifd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cattail_ifd_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_1250: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS cattail_ifd_c1: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS cattail_ifd_lp: 32 passed; not applicable: antenna, levels

Every own check passed on all five layouts, for release 1.4 with its two own runs::

    PASS own-checks: scan-shift reset-x stall-slack clock-targets slvt-share access-compare gated-edges

Release 1.4's routed DEF has SHA-256
f94936923708f66e85ac9c1d90e4cf3fad0b67f51580f17bb5c163b8c9579fdd, the third layout of
``runs/power_lp.rst``, and the clean run gave the figures of that record (39.801 mW,
setup +26.1 ps at SS, hold +5.1 ps at FF).

``signoff run signoff/cattail_ifd_lp.toml --release --out build/grade_lp/signoff_release
-j 4``, on the working build (same DEF) at ae7f79b, whose sources and scripts equal
4280448's, judged the level against the release bars in 2,666 s and exited 0::

    SIGNOFF PASS cattail_ifd_lp: 32 passed; not applicable: antenna, levels

with ``power_mw`` read as 39.801 (at most 45). It ran beside the clean ``make signoff``.

CI (``.ci/run`` on a clean clone of 4280448, beside the release run) passed its six
steps, the power recovery's included, in 1,150 s.
