First whole sign-off
--------------------

Run route-1 took the WINDOW_DEPTH = 80 RTL of commit 6587710 through the flow of commit c98d7f0 to GDS and ran ``make signoff`` whole, in both modes, with every own check.
The flow reached GDS in about 3 minutes on 8 threads with no router marker, so timing was judged on extracted wires.
Sign-off ended in SIGNOFF FAIL with 19 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  bench        15 of 16 items passed
    FAIL  structure    4 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    ERROR power        0 of 1 items passed
    FAIL  drc          3 of 4 items passed
    run/test=flush fail | BENCH FAIL, after: ERROR: cycle 2747: STATUS 00000042 shows IDLE while the flush is busy
    power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    rule/M9.W.5 fail | 44 of 'Max. width of M9 : 2000nm'

The flush fault was in the RTL: STATUS.IDLE ignored a busy flush, against the interface's register table.
It was fixed in commit a90a7d1, after which the bench passes 12 of 12 runs; the whole sign-off has not been rerun since.
The M9 straps had been widened to 4.4 um for IR drop, past the 2.0 um maximum. A mesh of 2.0 um straps every 5.4 um broke 88 routing rules at the grid stage and was set aside.
The power and IR checks stop because the specification's macro power names the 64x64 register file, which this window depth replaces.
Our IR script reads 1.46% on VDD and 1.59% on VSS with the same bump feed points.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
router markers         251          0
setup slack, SS        +26.3 ps     +26.4 ps
hold slack, FF         +7.9 ps      +7.0 ps
IR drop VDD / VSS      3.6 / 3.0%   1.46 / 1.59%
=====================  ===========  ===========

"Before" is the previous routed layout at the same window depth, whose sign-off was run in part only.
