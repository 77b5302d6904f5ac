Release 1.0
-----------

Release 1.0 is commit 745e779.
A clean checkout of it, with an empty build folder, ran ``make signoff``, ``make -j4 handoff``, the three hand-off checks and ``signoff run signoff/manghen_zns.toml --release`` in that order, on 8 threads.

=====================================  ==========  ======  ================================================
Step                                   Result      Time    Note
=====================================  ==========  ======  ================================================
``make signoff``, flow and sign-off    pass        1485 s  SIGNOFF PASS, 28 passed, every own check passes
``make -j4 handoff``                   pass        168 s   every view of the hand-off written
``make check-handoff-sdc``             pass        170 s   8 worst slacks within 0.02 ps of sign-off
``make check-handoff-liberty``         pass        84 s    every port group within +1 / -8 ps
``make check-handoff-lef``             pass        0 s     1066 pins on their edges
``signoff run ... --release``          pass        1462 s  SIGNOFF PASS, 29 passed
=====================================  ==========  ======  ================================================

The layout equals that of run route-3: the run wrote a ``runs/signoff.csv`` equal to the committed one, and the release run's record check passed on it::

    PASS  ir           2 of 2 items passed, 1148 s
    PASS  drc          3 of 3 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1280 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS manghen_zns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable in both runs, as sign-off states: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels (no hardened block) and faults (no fault is listed). The record check was not applicable in ``make signoff``, which writes the figures itself.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.
