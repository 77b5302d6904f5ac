Release 1.3
-----------

Release 1.3 puts spare cells into the layout (revision 01, RTL unchanged) and makes the first functional change, revision 02, as a metal-only ECO on that layout.
Revision 01's figures come from one ``make signoff`` on a clean checkout of commit 33bfd72 with 8 threads, and from ``--release`` on the same build.
That run was stopped in revision 02, whose sign-off failed the slew limit on the patch's nets; revision 02's figures come from the ECO with slew repair (commit a4813e5) on the same revision 01 layout, rebuilt in the working build.

Spare cells
~~~~~~~~~~~

The spare stage (``flow/spares.tcl``) places 110 clusters after global placement: 67 on the lattice, 16 to close the gaps that the macros leave, and 27 over control logic.
They take 178.0 um2, 1.5% of the cell area.
The farthest row point from a cluster is 14.7 um on the final database (``make check-spares``), at (221.2, 172.9) in the north strip.

=========================  ========
Unit nearest the cluster   Clusters
=========================  ========
``u_window``               30
``u_zone_alloc``           15
``u_map_pipe.u_dispatch``  14
``u_regs``                 13
``u_map_pipe``             11
``u_map_pipe.u_gc_port``   9
``u_hold_queue``           7
``u_map_pipe.u_noc_if``    5
``u_reorder``              4
``u_intake``               2
=========================  ========

The first build with spares gave sign-off +3.4 ps of setup at 1.0 GHz, but failed hold at SS by 1.1 ps on two request valid flops and the clock slew limit on two NoC response twins (75.4 ps).
Both failures came from the new placement, not from the spares themselves.
Five twins hung on one leaf net whose driver stood at the west edge, 76 um from the farthest of them, and the slow round of the ECO read the valid flops' hold 1.8 ps above sign-off.

1.0 GHz attempts
~~~~~~~~~~~~~~~~

Every build below ran the whole flow with 8 threads; "s" is sign-off's slack check and "g" the flow's own extraction.
The slack at 900 MHz is 85 to 115 ps in every build, so only the 1.0 GHz grade is at stake.

========  ===================================================================  =========  ==============  ===================================
Build     Change                                                               Setup 1.0  Hold SS         Other
========  ===================================================================  =========  ==============  ===================================
spares-1  spare stage, one NAND2 and one NOR2 in a cluster                     +3.4 s     -1.1 s, 2 ends  twin feed slew 75.4 ps
spares-2  two NAND2 and two NOR2 in a cluster                                  -16.9 s    pass            pass
spares-3  spares-1, twins never fed from a driver 40 um away; hold margin      -41.7 g    pass g          not signed off
spares-4  spares-1, far loads of the twin feed split onto a buffer in the ECO  +4.2 g     pass g          register spread 73.7 ps (own check)
spares-5  spares-1, far twins onto a clone of their feed's driver in the ECO   -9.0 s     pass            9 data pins at 79 ps slew at SS
spares-6  spares-1, far twins onto a clone of their feed's driver at the tree  -26.3 s    pass            pass: release layout
========  ===================================================================  =========  ==============  ===================================

- spares-2: the paired mix moved the placement, and ``noc_req_ready`` into the request flops came out 20 ps slower. The single mix was kept, and the ECO fits it (see below).
- spares-3: twins that would hang on a feed whose driver stands more than 40 um away took one level less. Setup on ``noc_req_ready`` fell to -41.7 ps, because every later repair ran differently, not because of the twins.
- spares-4: the buffer also took a clock tree buffer 41 um from the driver, whose registers then came 20 ps late (own clock tree check, 73.7 ps spread), and the twins behind the buffer came after the mean (-2.6 ps).
- spares-5: the clone kept the twins' stage count, and the tree checks passed. But the clone came after the tree, so the ECO's slow round made 211 changes for setup and the fast round 225 for hold, and the fast round left nine data pins over the slew limit at SS and ``disp_ready`` 9 ps short at 1.0 GHz, which neither single-corner round can see.
- spares-6 makes the same clone when the tree is built, so that every repair sees it. Sign-off passes everything at 900 MHz and misses setup at 1.0 GHz by 26.3 ps on ``noc_req_ready`` (300 ends, -4.43 ns in all).

In the worst path of spares-6 the input is referred to a register at 329.2 ps, the request flop is clocked at 257.6 ps with the early delays, and the path inside the block takes 183.5 ps over ten stages that the setup repair built.
The request flops' late arrival is 3 ps from the register mean, so the 71 ps between reference and capture is mostly clock OCV on 330 ps of insertion, which every build pays.
What moves from build to build is the repair's buffering of the ready net (158 to 184 ps), which no single change above steers.
After six builds the 1.0 GHz grade stays on the pending list with the figure of the release layout, and release 1.3 is signed off at 900 MHz only.

Revision 02
~~~~~~~~~~~

The patch (``eco/rev02_gates.tcl``) takes 72 gates and the 6 flops of ``FREE_LOW_MARK``.
``flow/eco_metal.tcl`` placed each gate on the nearest free spare of its kind to the pins it joins, rewired them and routed the changed nets with detailed routing between M2 and M7.

=====  ====  ===================
Kind   Used  Free in revision 01
=====  ====  ===================
NAND2  18    110
INV    16    220
NOR2   14    110
AOI21  7     110
AOI22  6     110
OAI21  6     110
XOR2   5     110
flop   6     110
=====  ====  ===================

The gates lie in 21 clusters between x = 103 and 196 um and y = 4 and 54 um, around the register block, whose read register stands at (151, 21) um.
The farthest are the reset gates beside the reset synchronizers and the compare beside the free count in the zone allocator.
No spare buffer was needed for hold: the patched ends met hold by 9.2 ps at FF and setup by 32.6 ps at SS at 1.0 GHz in the ECO's own timing.

The first ECO had no slew repair, and sign-off found 176 pins of the patch over the 70 ps transition at SS, the worst at 250 ps on the reset net (``eco_rst``), which one x1 inverter drove to seven loads across the block.
The gates are spread up to 60 um apart, because each took the nearest free spare of its kind to the pins it joins, and x1 gates can't drive that.
A repair that took the nearest free buffer however far used 82 spare buffers and cost 1.5 ns of setup, so it was dropped.
The ECO now gives a net over 55 ps a spare BUFx4 (or BUFx2) within 12 um of its driver for the loads the patch added, in two rounds: 32 buffers (20 BUFx4, 12 BUFx2), which brought the pins over the limit from 176 to 93 and the worst from 250 to 144.4 ps.
The rest has no free buffer near its driver.
A mapping that keeps the patch within a few clusters of the read register, and buffers each tapped flop beside it, would be the next step.

``make eco-layers`` compares the two DEFs shape by shape::

    nets changed       164, of them new 104 and removed 0
    special nets changed 0
    layers touched     M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

Sign-off's frozen check passed against revision 01's DEF for base layers, pins, pin order, outline and the M8, M9, V7 and V8 layers, and the ECO's goals read 0 cells added, removed, resized or moved and 164 nets rerouted.
Revision 02 therefore costs the masks of M1 to M7 and V1 to V6; the router reaches the cells' pins on M1.

===========================  ==================  =======================
Sign-off figure              Revision 01         Revision 02
===========================  ==================  =======================
setup, SS, 900 MHz           +84.7 ps            +84.3 ps
setup, SS, 1.0 GHz           -26.3 ps, 300 ends  -26.7 ps
hold, SS / FF                +3.7 / +4.7 ps      +3.3 / +4.7 ps
shift setup, SS, 900 / 1000  +951.4 / +840.4 ps  +951.4 / +840.4 ps
data slew over 70 ps at SS   none                93 pins, worst 144.4 ps
power, 900 MHz workload      147.08 mW           147.06 mW
IR, VDD / VSS, 900 MHz       1.42 / 1.05%        1.42 / 1.05%
===========================  ==================  =======================

On the way:

- The first ``make signoff`` from a clean checkout recursed without end: the synthesis rule of revision 02 called make for the same file, which found the rule again. It now stands only in the outer call (commit 33bfd72).
- The project's own equivalence script, run on the ECO netlist against the patched RTL, ended undecided (exit 2): it takes its hints from a synthesis, and neither revision's synthesis matches a netlist made from revision 01 by hand. Sign-off's equivalence and RTL checks decided it, and those are the checks that count.

IR drop
~~~~~~~

The record `IR drop at the row ends beside the map macros`_ explains why our script and sign-off moved apart between 1.1 and 1.2.
The script gives the cells six times the workload's power and the SRAMs only the specification's IR figures, so it follows cell current, while sign-off follows the SRAMs' current.
On the 1.2 layout its worst point was the north end of slice channel 0, whose rows hang on one M5 pair; an M5 pair at every row end beside a map macro took it from 1.83% to 1.42%.
That grid change moved the placement, and the rebuilt layout failed hold at SS by 6.3 ps on ``noc_req_ready``, so release 1.3 does not carry it.
On the release 1.3 layout, whose placement moved with the spares, both analyses read under 1.8% on VDD at both grades without it:

=======================  ============  ============
Analysis, VDD / VSS      900 MHz       1.0 GHz
=======================  ============  ============
sign-off, revision 01    1.42 / 1.05%  1.59 / 1.17%
sign-off, revision 02    1.42 / 1.05%  not run
own script, revision 01  1.57 / 1.41%  1.74 / 1.56%
own script, revision 02  1.57 / 1.41%  1.74 / 1.56%
=======================  ============  ============

The script's worst VDD point is now ``sram_clock_buffer_5`` at (32.8, 161.2), in the same north end of slice channel 0, so its margin rests on this placement and not on a fixed cause.
The block's share stays 1.8% on VDD at both grades.

Mutation
~~~~~~~~

The window run now catches mutant 101, which survived the 1.0 GHz draw of release 1.2; `Mutant 101`_ gives the case.

Sign-off
~~~~~~~~

=========================  ========================================================  =======================
Level                      Whole run                                                 ``--release``
=========================  ========================================================  =======================
``manghen_zns``            SIGNOFF PASS, 28 passed (clean checkout of 33bfd72)       SIGNOFF PASS, 29 passed
``manghen_zns_1ghz``       SIGNOFF OPEN, 27 passed, slack open                       not run
``manghen_zns_eco1``       SIGNOFF FAIL, 28 passed, electrical failed (now pending)  not run
``manghen_zns_eco1_1ghz``  slack, electrical and clocks only: setup and slew open    not run
=========================  ========================================================  =======================

The own checks passed on both revisions: clock layers, scan shift through 16 chains, four-state reset, SLVT share, register spread and response window, IR drop at both grades, hold-buffer count and the spare check (110 spares used in revision 02, 32 of them buffers); the SDC and floorplan checks ran on revision 01, whose constraints and placement revision 02 keeps.
``make handoff`` built revision 02's views from the ECO of commit a4813e5. The LEF and Liberty checks passed, and the SDC check passed every item at 900 MHz and failed at 1.0 GHz, because revision 02 at 1.0 GHz has no whole sign-off report to compare with.

Not checked
~~~~~~~~~~~

- ``--release`` was not run on the 1.0 GHz levels or on revision 02, because their pending rows keep the release bar closed whatever else passes.
- ``make signoff`` did not complete on one checkout for all four levels: it was stopped in revision 02, and revision 02's runs and own checks ran in the working build.
- Revision 02 at 1.0 GHz ran only the slack, electrical and clock checks.
- The row-end grid was not taken on, so its IR gain is not in the release.

