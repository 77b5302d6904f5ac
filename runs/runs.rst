Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C, with the aging derate) unless the column says fast; slack and TNS in ps, area in um2 of standard cells plus macros.
Placement figures use estimated parasitics and ideal clocks; figures from the clock tree on use propagated clocks, and after detailed routing extracted parasitics.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

===========  =======  ==================  =======  =========  ===========  ========  ===  ======  ======  ================================================
Run          Commit   Stage reached       WNS      TNS        Hold (fast)  Overflow  DRC  Area    Cells   Record
===========  =======  ==================  =======  =========  ===========  ========  ===  ======  ======  ================================================
synth-64     9b3784e  synthesis           -259 e   n/a        n/a          n/a       n/a  20,599  42,067  `Window depth from the first synthesis`_
synth-80     bb5b62f  synthesis           -291 e   n/a        n/a          n/a       n/a  21,176  44,796  `Window depth from the first synthesis`_
place-1      9b3784e  detailed placement  -176     -28,868    n/a          n/a       n/a  n/a     n/a     `Placement with RVT repair buffers`_
place-2      5b5e0d3  detailed placement  +53      0          n/a          n/a       n/a  24,667  65,110  `Placement with RVT repair buffers`_
route-1      c98d7f0  sign-off, GDS       +26      0          +7.0         4 edges   44   26,467  90,185  `First whole sign-off`_
route-2      935704f  sign-off, GDS       +28      0          +7.1         5 edges   0    26,320  84,357  `Second whole sign-off`_
route-3      deb5e22  sign-off, GDS       +30      0          +7.1         5 edges   0    26,214  83,474  `Closure of power, IR and clock layers`_
release      745e779  release, hand-off   +30      0          +7.1         5 edges   0    26,214  83,474  `Release 1.0`_
route-4      f16676f  sign-off, GDS       +51      0          +4.8         8 edges   0    25,296  72,046  `Hold-buffer recovery`_
release-1.1  d6d5d54  release, hand-off   +54      0          +4.4         1 edge    0    25,211  71,523  `Release 1.1`_
run-zero     d6d5d54  slack at 1.0 ns     -57 s    -1,850 s   +4.4         1 edge    0    25,211  71,523  `1.0 GHz speed grade`_
grade-1      7be43dd  GDS, flow figures   -16 g    -2,466 g   pass         n/a       n/a  n/a     n/a     `1.0 GHz speed grade`_
grade-2      7be43dd  GDS, flow figures   -6.5 g   -38 g      pass         n/a       n/a  n/a     n/a     `1.0 GHz speed grade`_
grade-3      7be43dd  GDS, slack at both  -0.9 s   -3.3 s     +4.6 s       n/a       n/a  n/a     n/a     `1.0 GHz speed grade`_
grade-4      7be43dd  GDS, flow figures   -10.4 g  -314 g     pass         n/a       n/a  n/a     n/a     `1.0 GHz speed grade`_
grade-5      e00e09e  GDS, flow figures   -21.4 g  n/a        pass         n/a       n/a  n/a     n/a     `1.0 GHz speed grade`_
grade-6      e00e09e  GDS, flow figures   -14.7 g  -1,171 g   pass         n/a       n/a  n/a     n/a     `1.0 GHz speed grade`_
grade-7      e00e09e  GDS, flow figures   -46.7 g  -12,052 g  pass         n/a       n/a  n/a     n/a     `1.0 GHz speed grade`_
grade-8      2b734ee  GDS, slack at 1.0   -2.3 s   -16 s      -6.4 s       n/a       0    n/a     n/a     `1.0 GHz speed grade`_
grade-11     2b734ee  GDS, flow figures   -6.1 g   -171 g     +6.8 g       n/a       0    n/a     n/a     `1.0 GHz speed grade`_
grade-12     58af0e8  GDS, flow figures   -20.5 g  -38 g      0.0 g        n/a       0    n/a     n/a     `1.0 GHz speed grade`_
release-1.2  5c7d35d  release, hand-off   +0.4 s   0          +2.9 s       n/a       0    25,274  72,053  `Release 1.2`_
ir-1         c72200b  slack, power, IR    +4.3 s   0          -6.3 s       32 edges  0    n/a     n/a     `IR drop at the row ends beside the map macros`_
spares-1     b537622  GDS, slack at both  +3.4 s   0          -1.1 s       16 edges  0    n/a     n/a     `Release 1.3`_
spares-2     b537622  GDS, slack at both  -16.9 s  -2,307 s   pass s       20 edges  0    n/a     n/a     `Release 1.3`_
spares-3     b537622  GDS, flow figures   -41.7 g  n/a        pass g       n/a       0    n/a     n/a     `Release 1.3`_
spares-4     b537622  GDS, flow figures   +4.2 g   n/a        +5.6 g       n/a       0    n/a     n/a     `Release 1.3`_
spares-5     b537622  GDS, slack at both  -9.0 s   -9 s       pass s       n/a       0    n/a     n/a     `Release 1.3`_
release-1.3  33bfd72  release at 900 MHz  -26.3 s  -4,425 s   +3.7 s       n/a       0    25,470  73,510  `Release 1.3`_
rev02-eco    a4813e5  sign-off, GDS       -26.7 s  -4,534 s   +3.3 s       n/a       0    25,470  73,510  `Release 1.3`_
rev02-map    a00ee2b  ECO, slew check     n/a      n/a        n/a          n/a       0    25,470  73,510  `Release 1.3`_
release-1.3  36ae8b7  release at 900 MHz  -26.3 s  -4,425 s   +3.7 s       n/a       0    25,470  73,510  `Release 1.3`_
rev02-eco    36ae8b7  sign-off, GDS       -24.2 s  -3,805 s   +5.9 s       n/a       0    25,470  73,510  `Release 1.3`_
rev02-model  eb05a76  ECO, slew check     n/a      n/a        n/a          n/a       0    25,470  73,510  `Release 1.3`_
release-1.3  eb7e318  release at 900 MHz  -26.3 s  -4,425 s   +3.7 s       n/a       0    25,470  73,510  `Release 1.3`_
rev02-eco    eb7e318  sign-off, GDS       -25.1 s  -4,054 s   +5.0 s       n/a       0    25,470  73,510  `Release 1.3`_
corr-1.3     238e04e  path readings       -26.6 s  n/a        +14.7 s      n/a       n/a  n/a     n/a     `Release 1.4`_
ir-2         238e04e  GDS, slack, IR      -19.6 s  -560 s     +4.3 s       31 edges  0    n/a     n/a     `Release 1.4`_
tree-1       238e04e  GDS, slack at 1.0   +7.0 s   0          +4.3 s       n/a       0    n/a     n/a     `Release 1.4`_
tree-2       238e04e  GDS, slack at 1.0   +12.3 s  0          +5.0 s       n/a       0    n/a     n/a     `Release 1.4`_
release-1    b31b6c0  sign-off, GDS       -4.7 s   -238 s     +4.8 s       n/a       0    n/a     n/a     `Release 1.4`_
trial-3      d890f40  GDS, slack at 1.0   +10.0 s  0          +5.2 s       n/a       0    n/a     n/a     `Release 1.4`_
trial-4      ea79406  GDS                 +6.2 o   n/a        n/a          n/a       0    n/a     n/a     `Release 1.4`_
trial-5      1d52818  GDS                 -17.1 o  n/a        n/a          n/a       0    n/a     n/a     `Release 1.4`_
trial-6      1d52818  GDS                 -11.1 o  n/a        n/a          n/a       0    n/a     n/a     `Release 1.4`_
release-2    abc0abc  ECO, sign-off lost  -16.2 o  n/a        n/a          n/a       0    n/a     n/a     `Release 1.4`_
release-3    4e88d58  sign-off, ECO       +14.5 s  0          +2.7 s       n/a       0    25,361  73,864  `Release 1.4`_
trial-7      f4c7d28  slack, slew         +14.5 s  0          +2.4 s       n/a       0    25,361  73,864  `Release 1.4`_
release-4    92f91ea  release             +14.5 s  0          +2.4 s       n/a       0    25,361  73,864  `Release 1.4`_
zone-1       f9297cd  global route        n/a      n/a        n/a          73 edges  n/a  n/a     n/a     `Release 1.5`_
zone-2       228d68b  GDS, slack at 1.0   +1.2 s   0          +5.1 s       17 edges  0    25,543  74,713  `Release 1.5`_
region-1     228d68b  GDS                 -5.9 o   n/a        n/a          21 edges  0    n/a     n/a     `Release 1.5`_
release-1.5  26cac73  sign-off, ECO       +1.2 s   0          +5.1 s       17 edges  0    25,543  74,713  `Release 1.5`_
pins-1       41f45d7  GDS                 +9.0 o   n/a        n/a          18 edges  0    n/a     75,062  `Release 1.6`_
root-1       41f45d7  GDS                 +1.1 o   n/a        n/a          24 edges  0    n/a     73,408  `Release 1.6`_
gate-1       a3186cb  sign-off of rev 01  +15.3 s  0          +2.8 s       17 edges  0    25,491  73,535  `Release 1.6`_
pads-1       a3186cb  GDS                 +15.3 o  n/a        +3.1 o       17 edges  0    n/a     n/a     `Release 1.6`_
pads-2       a3186cb  GDS                 +14.3 o  n/a        +4.4 o       17 edges  0    n/a     n/a     `Release 1.6`_
pads-3       a3186cb  GDS                 +5.1 o   n/a        +6.0 o       17 edges  0    n/a     n/a     `Release 1.6`_
pads-4       ea7244a  GDS                 +15.3 o  n/a        +6.0 o       17 edges  0    n/a     73,663  `Release 1.6`_
release-1.6  ea7244a  sign-off, ECO       +15.3 s  0          +6.0 s       17 edges  0    25,500  73,663  `Release 1.6`_
slew-1       86e2f98  GDS                 n/a      n/a        n/a          18 edges  0    n/a     n/a     `Release 1.7`_
slew-2       86e2f98  GDS                 n/a      n/a        n/a          18 edges  0    n/a     n/a     `Release 1.7`_
slew-3       86e2f98  GDS                 n/a      n/a        n/a          18 edges  0    n/a     n/a     `Release 1.7`_
slew-4       86e2f98  GDS, slack at both  +15.1 o  0          +5.8 s       18 edges  0    n/a     n/a     `Release 1.7`_
release-1.7  5930493  sign-off, ECO       +15.1 s  0          +5.8 s       18 edges  0    25,482  73,842  `Release 1.7`_
===========  =======  ==================  =======  =========  ===========  ========  ===  ======  ======  ================================================

An "e" marks the synthesis tool's own estimate, which leaves high-fanout nets unbuffered.
From run-zero on, WNS and TNS are at the 1.0 GHz grade: "s" marks sign-off's slack check and "g" the flow's extraction of the final database (``make timing-classes``).
The grade runs were built from the working tree of the commit named, with the trial's change; grade-1 to grade-3 are the changes of commits c5b0c9f and 517bff3 in the order they were made. Grade-8 and later read hold at SS, where sign-off also checks it. The spares rows, release-1.3 and rev02-eco give setup at 1.0 GHz; at 900 MHz release-1.3 has +84.7 ps, rev02-eco of 36ae8b7 +86.8 ps and of eb7e318 +85.9 ps. Rev02-map ran only sign-off's electrical check (33 patch pins over the slew limit), and so did rev02-model, on two trial builds of the transition model from the working tree (no pin over; the second build's DEF equals the release ECO's); the ECO's trials are compared in the record. Corr-1.3 is the path report on the 1.3 release layout after the correlation fix (``noc_req_ready`` only). Tree-1 and tree-2 were built from the working tree after 238e04e with the ready tree, the row-end pairs and, on tree-2, SLVT clock buffers; their WNS is sign-off's at 1.0 GHz and their hold the worst at FF, and their tree figures are too good, see the record. Release-1 gives revision 02 at 1.0 GHz, the one level of that run that ran whole; trial-3 was built from release-1's placed database with the flow of d890f40. Trial-4 to trial-6 were built the same way, trial-5 from the working tree before 1d52818 and trial-6 with 1d52818's flow; their WNS ("o") is the worst path from ``noc_req_ready`` at SS at 1.0 GHz in the open timer on sign-off's extraction. Release-2 was a clean checkout of 0c7acd5 that went on with abc0abc from global route; the machine was replaced while its sign-off ran. Release-3 and release-4 were clean checkouts of the commit named, built and signed off whole by ``make signoff`` with 8 layout threads; their WNS and hold are sign-off's at 1.0 GHz on revision 01, and their area is sign-off's standard cell area (12,063 um2) plus the macros. Trial-7 rebuilt the fast corner round and the finish stage of release-3 with the fast round of f4c7d28 and ran sign-off's slack and electrical checks at both grades; its final DEF equals release-4's. Zone-1 and zone-2 were built from the working tree with the RTL of f9297cd, zone-1 with the flow of 9e90150 and the new clock feeds, zone-2 with the flow of 228d68b; zone-2's final DEF equals release-1.5's. Region-1 was zone-2's flow with the NoC request registers held to a region in global placement, from the working tree, not committed; its figures are the open timer's on sign-off's extraction. Release-1.5 was a clean checkout of 26cac73 built and signed off whole by ``make signoff`` with 8 layout threads; its WNS and hold are sign-off's at 1.0 GHz on revision 01, and its area is sign-off's standard cell area (12,245 um2) plus the macros. Pins-1 and root-1 were built from the working tree after 41f45d7 with the flow changes that the record names; gate-1 was a clean checkout of a3186cb, whose ``make signoff`` was stopped after revision 01's two sign-off runs, and its WNS, hold and area are sign-off's at 1.0 GHz. Pads-1 to pads-4 reran only the corner rounds and the finish on gate-1's ECO database, pads-1 to pads-3 with the working tree's rounds and pads-4 with those of ea7244a; their WNS and hold ("o") are the open timer's on sign-off's extraction at 1.0 GHz, and pads-4's final DEF equals release-1.6's. Release-1.6 was a clean checkout of ea7244a built and signed off whole by ``make signoff`` with 8 layout threads; its WNS and hold are sign-off's at 1.0 GHz on revision 01, and its area is sign-off's standard cell area (12,202 um2) plus the macros. Slew-1 to slew-4 were built from the working tree before 86e2f98 with the clock changes that the record names, slew-1 from the clock tree stage and the others from the ECO stage or the slow corner round; slew-4's flow is that of 86e2f98, its final DEF equals release-1.7's, its WNS ("o") is the open timer's on sign-off's extraction at 1.0 GHz and its hold sign-off's slack check at both grades, which passed with its electrical check. Release-1.7 was a clean checkout of 5930493 built and signed off whole by ``make signoff`` with 8 layout threads; its WNS and hold are sign-off's at 1.0 GHz on revision 01, its area is sign-off's standard cell area (12,184 um2) plus the macros, and its cells are sign-off's placed cells.

.. include:: synth_depth.rst
.. include:: place_rvt.rst
.. include:: route_signoff.rst
.. include:: route_signoff2.rst
.. include:: route_closure.rst
.. include:: release.rst
.. include:: mutants.rst
.. include:: hold_recovery.rst
.. include:: release_1_1.rst
.. include:: speed_grade.rst
.. include:: ir_1ghz.rst
.. include:: release_1_2.rst
.. include:: ir_row_ends.rst
.. include:: release_1_3.rst
.. include:: ready_estimate.rst
.. include:: release_1_4.rst
.. include:: release_1_5.rst
.. include:: release_1_6.rst
.. include:: release_1_7.rst
