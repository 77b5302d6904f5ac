Release 1.6
-----------

Release 1.6 lays out revision 01 again with the RTL of release 1.5 and makes revision 02 again on it with the same ECO.
It wins back the setup margin of ``noc_req_ready`` at 1.0 GHz and puts the NoC response registers back inside their clock window, both of which the layout of release 1.5 had lost.
No RTL, constraint or patch changed.

Cause on the release 1.5 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We rebuilt the layout of 26cac73 (its final DEF equals the release run's) and timed every end of ``noc_req_ready`` at SS at 1.0 GHz in the open timer on sign-off's extraction, beside the same ends on the rebuilt 1.4 database.
By x along the north strip:

==============  =====  ==================  ==================  ==================
Request row,    Ends   Worst setup, 1.5    Early clock, 1.5    D arrival, 1.5
x in um
==============  =====  ==================  ==================  ==================
0 to 40         5      +22.1 ps            230.0 ps            1,153.3 ps
40 to 80        83     +9.7 ps             224.9 ps            1,152.6 ps
80 to 120       80     +1.2 ps             223.5 ps            1,153.9 ps
120 to 160      64     +2.9 ps             224.0 ps            1,161.6 ps
160 to 200      45     +6.6 ps             225.2 ps            1,156.7 ps
200 to 240      19     +11.6 ps            225.6 ps            1,158.3 ps
==============  =====  ==================  ==================  ==================

On 1.4 the early clock of the request registers lay within 230.6 to 233.3 ps in every 20 um of the row and their data arrived within 1,153.5 to 1,158.1 ps.
Two things moved on 1.5:

- The 40 address pins had landed at x = 82.9 to 87.6 um, over slice group 1, where on 1.4 they lay at 105.0 to 115.4 um near ``noc_req_ready`` (118.2 um). The pins stage left the NoC control and address pins free on the north edge, though the plan puts them over the tag group. With the address registers gone west, no request register lay between x = 109 and 136 um, the ready tree's group 8 spanned that gap 30 um from its quarter inverter, and the ends from x = 100 to 160 um took their data 8 to 12 ps after those of the west half.
- One leaf clocked 33 of the request registers, the address registers at x = 93 to 104 um among them, about 9 ps ahead of most of the others (late clock 271.2 to 272.3 ps, where 231 of the 296 lay at 281.8 ps on average). The worst end, ``noc_req_addr[16]``, had both.

The response registers hung on twins whose level the clock stage chose from the arrivals before routing. It took a group two levels up whenever one level up left it less than 15 ps ahead of the mean, and two levels up put two groups 64.8 and 53.4 ps ahead at placement and 53.5 and 52.6 ps ahead once routed, over the 50 ps window. Groups one level up that routed under about 15 ps ahead at SS came after the mean at FF (7.5 ps ahead at SS gave 6.9 ps after at FF).

Fixes
~~~~~

- The pins stage keeps the NoC control and address pins within 16 um of the middle of the north edge. The address registers then fill the middle of the request row (x = 40.4 to 167.2 um in all).
- The ready tree's drivers stand midway between its two halves. With the registers' centre now west of the port, the first build below had the west half on 42 um of wire and the east half on 21 um, and the west groups came about 5 ps later.
- The clock stage measures the request registers against the registers' mean at placement. Below 5 ps after it, a BUFx12f after their clock gate, which clocks those 296 registers and no other, delays the subtree by one stage, up to two; on this layout one stage took them from 1.1 ps ahead to 14.5 ps after the mean at placement. A leaf that clocks some of them more than 5 ps ahead of their own mean gives them to the nearest later leaf within 30 um that keeps 40 sinks or fewer; on this layout one leaf was 5.2 ps ahead and no leaf had room, so none moved.
- Each response group takes the twin one or two levels above its leaf, directly or behind a BUFx6f delay buffer, whichever is predicted nearest 36 ps ahead of the mean at SS, and a twin predicted more than 45 ps ahead with the twins in place gets a delay buffer.
- The port's control flops hang on ordinary leaves, not under the request gate, and the hold repairs leave them to the corner rounds, which padded only ends within 2 ps of a miss. On every build of this release the worst end behind ``noc_req_ready`` entered the slow round 3.5 to 10.7 ps short of hold at SS in the router's session, and on gate-1 the control flops left it at 2.9 ps at SS and 2.8 ps at FF in sign-off's timing, under the 3.7 and 4.7 ps kept since release 1.3. The corner rounds now pad every end under 6 ps of hold, where they padded under 2 ps, and an end that meets hold takes a pad only while it keeps 10 ps of setup at SS after it, at 25 ps a pad. The slow round writes that setup for the fast round, because a branch that is short at FF can be the longest at SS: without it a fast-round pad took the control flop ``victim_send`` from +28.7 to +5.1 ps of setup.
- The ECO stage's legalizer runs once more with no cell locked when its placement check fails. A fast-round repair had shrunk a cell, the round gave it its old master back at its old place, where it was counted as unchanged and locked, and it overlapped a neighbour that the repair had moved.

Builds
~~~~~~

Each build ran with 8 layout threads (4 for the corner-round trials) from the stage that its change touches, on the synthesized netlist of 26cac73, which equals this release's.
The ready figures are the worst end of ``noc_req_ready`` at SS at 1.0 GHz, the hold figures the worst of the whole design, both in the open timer on sign-off's extraction; the clock figures are our clock tree check's.

=========  ===============================================  ===========  ===============  ========================  ===========
Build      Change                                           Ready setup  Hold SS / FF     Response window, SS late  Spread SS
=========  ===============================================  ===========  ===============  ========================  ===========
zone-2     release 1.5                                      +1.2 ps      +15.6 / +5.1 ps  10.3 to 57.0 ps           50.2 ps
pins-1     pins in the middle, twins aimed at 36 ps,        +9.0 ps      n/a              26.0 to 45.7 ps           58.9 ps
           request leaves moved at 3 ps with no cap
root-1     drivers midway, leaves moved at 5 ps, capped     +1.1 ps      n/a              14.9 to 43.7 ps           51.9 ps
gate-1     request clock delayed (a3186cb)                  +15.3 ps     +2.9 / +2.8 ps   15.4 to 43.1 ps           47.0 ps
pads-1     control flops padded to 5 ps                     +15.3 ps     +7.5 / +3.1 ps   as gate-1                 as gate-1
pads-2     every end padded to 5 ps                         +14.3 ps     +6.7 / +4.4 ps   as gate-1                 as gate-1
pads-3     every end padded to 6 ps                         +5.1 ps      +8.4 / +6.0 ps   as gate-1                 as gate-1
pads-4     pads held to setup at SS (ea7244a)               +15.3 ps     +8.4 / +6.0 ps   as gate-1                 as gate-1
=========  ===============================================  ===========  ===============  ========================  ===========

- pins-1: the tree's groups now run from x = 44 to 166 um without a gap. Moving the request registers of two leaves 3.9 ps ahead of their mean put 67 more sinks on one leaf, which came 25 ps late and took the register spread to 58.9 ps; the worst ready end (+9.0 ps) sat in the west half, whose data came about 5 ps after the east half's.
- root-1: the west half's lag went (data arrival 1,166.5 to 1,170.2 ps across the row), but the clock tree came out otherwise with the tree cells' new places: the registers' mean rose from 281.0 to 289.1 ps and the request registers came about 3 ps ahead of it, so the worst end read +1.1 ps.
- gate-1: the delay stage put the request registers 6 to 18 ps after the mean once routed (late clock 296.0 to 308.0 ps against 289.9 ps). The worst tree end read +15.3 ps and the nine control flops +17.9 ps or more. The response window and the spread passed at both corners. This is the layout of a3186cb, and ``make signoff`` ran on a clean checkout of it up to revision 01's sign-off (``gate-1`` below).
- pads-1 to pads-3 reran only the corner rounds and the finish on gate-1's ECO database. With 6 ps of margin and no setup budget, a pad that the fast round put on the short branch of ``victim_send`` lay on its longest path at SS.
- pads-4 is the corner rounds of ea7244a. Setup at 1.0 GHz at SS is +15.3 ps on ``noc_req_data[191]``, a tree end, and the worst hold +8.4 ps at SS on a response register and +6.0 ps at FF on a scan path.

==================================  ==============  ==============
Ready path at 1.0 GHz, SS           Release 1.5     pads-4
==================================  ==============  ==============
request row                         38.6 to 208.2   40.4 to 167.2
registers' mean, late clock         273.9 ps        289.9 ps
request clock, early, 40 um means   223.5 to        241.2 to
                                    230.0 ps        245.1 ps
data arrival, 40 um means           1,152.6 to      1,166.4 to
                                    1,161.6 ps      1,167.4 ps
worst end                           +1.2 ps         +15.3 ps
==================================  ==============  ==============

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of ea7244a with 8 layout threads rebuilt both revisions and ran sign-off whole on the four levels and every own check, from 20:34, while a stopped run of gate-1 and the hand-off build shared the machine for a while. Revision 01's two runs ended at 22:10 with ``SIGNOFF PASS manghen_zns: 28 passed`` and ``SIGNOFF PASS manghen_zns_1ghz: 28 passed``. Revision 02's two runs ended at 23:33 with ``SIGNOFF FAIL manghen_zns_eco1 (not signed off): 27 passed; failed: electrical; open: goals`` and the same for ``manghen_zns_eco1_1ghz``; the goals are open on ``cells_added`` 6 (at most 0), the tie-high count of the pending list.

=====================================  ==============  ==============  ==============  ==============
Sign-off figure                        Rev 01, 900     Rev 01, 1000    Rev 02, 900     Rev 02, 1000
=====================================  ==============  ==============  ==============  ==============
setup SS                               +126.3 ps       +15.3 ps        +125.3 ps       +14.3 ps
hold SS / FF                           +8.4 / +6.0     +8.4 / +6.0     +7.5 / +6.0     +7.5 / +6.0
setup, mode ``shift``, SS              +943.1 ps       +832.1 ps       +943.0 ps       +832.0 ps
slew at SS                             pass            pass            no pin over     no pin over
IR VDD / VSS                           1.40 / 1.01%    1.55 / 1.12%    1.39 / 1.01%    1.55 / 1.12%
power on the workload                  147.8 mW        164.0 mW        147.8 mW        164.0 mW
=====================================  ==============  ==============  ==============  ==============

Sign-off's worst setup at 1.0 GHz is the ready path, +15.263 ps on ``noc_req_data[191]``, where the open timer on sign-off's extraction read +15.3 ps on pads-4, whose final DEF equals this one. Gate-1's revision 01 runs gave +15.265 ps and hold +2.8 ps.
Revision 02's patch takes 98 gates, 6 flops, 6 slew buffers and 6 tie-high cells (116 spares, 122 in 1.5), changes 164 nets (110 new) and no cell, and touches M1 to M7 and V1 to V6.

Own checks on both revisions, beside release 1.5: register spread at SS 47.0 ps (50.2), NoC response registers 15.4 to 43.1 ps ahead of the mean at SS late and 4.1 to 21.3 ps at FF early (10.3 to 57.0 and -5.3 to 23.8), ready tree branch spread at SS 5.6 ps (14.6), SLVT share 13.16% (17.13%), our IR script 1.39 / 1.36% and 1.55 / 1.51% on revision 01 (1.44 / 1.46% and 1.60 / 1.62%), 675 clock trunks all on M5 to M7 (714).
The hold buffer count of ea7244a read 1,741; with the corner rounds' pads, which the count of 5a0636e takes too, it is 1,871 on both revisions (2,344 in 1.5 without pads).
Revision 02's electrical check at both grades found no pin over a limit and failed only because the checkout's ``signoff/pending`` still listed 1.5's patch slew (``fail pending/*: nothing fails under the pending row manghen_zns_eco1:electrical: remove the row``); with that row removed, ``signoff run signoff/manghen_zns_eco1.toml --only electrical`` on the same build gave 13 of 13 passed. The patch's worst net by the placement model is ``_00135_`` at 67.5 ps.
The own checks above ran on the release build beside ``make signoff``, from the same make targets; the scan shift, four-state reset, SDC and floorplan checks and revision 02's IR check ran inside ``make signoff`` after this record and are not reported here.
``make handoff`` on this build wrote revision 02's views, and ``check-handoff-lef`` and ``check-handoff-liberty`` passed (149 PASS lines, none failing). ``check-handoff-sdc`` needs revision 02's whole runs and was not run.
Not done on this build: ``--release`` on any level, and ``make mutant-proofs`` (the RTL is that of release 1.5, on which it ran).
