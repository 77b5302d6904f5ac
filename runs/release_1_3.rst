Release 1.3
-----------

Release 1.3 puts spare cells into the layout (revision 01, RTL unchanged) and makes the first functional change, revision 02, as a metal-only ECO on that layout.
Its figures come from one ``make signoff`` on a clean checkout of commit eb7e318 with 8 threads, which built revision 01, signed it off at both grades, applied the ECO and signed off revision 02 at both grades, and from ``--release`` on the same build.
Revision 01's final DEF of that build has the same sha256 as the one of the earlier run on commit 36ae8b7, and both that run and one on 33bfd72 gave revision 01 the same figures. Their revision 02 came from earlier versions of the ECO, stopped on the patch's slew (33bfd72) or open on 14 pins of it (36ae8b7).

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

The patch (``eco/rev02_gates.tcl``) takes 76 gates and the 6 flops of ``FREE_LOW_MARK``.
``flow/eco_metal.tcl`` places it on free spares within 40 um of the read register, rewires them and routes the changed nets with detailed routing between M2 and M7.
The ECO of the release (commit eb7e318) used 113 spares:

======  ====  ========================================================
Spare   Used  Serving
======  ====  ========================================================
INV     15    inverters and gates of other kinds with inputs tied
AOI22   12
NOR2    11
AOI21   10
NAND2   9
OAI21   9
XOR2    6
XNOR2   4
BUFx4   12    signals of three loads or more, tap buffers
BUFx2   11    signals of three loads or more, tap buffers, slew
TIEHI   8     inputs held high where a gate takes another kind
flop    6     ``FREE_LOW_MARK``
======  ====  ========================================================

The logic lies in 13 clusters between x = 129 and 181 um and y = 4 and 47 um, around the read register at (151, 21) um.
25 gates sit on a spare of another kind, 9 of the 22 tapped design flops drive the patch through a spare buffer beside them, and one net took a slew buffer after routing.
No spare buffer was needed for hold.
The picture below (``make picture-eco``) shows that region of revision 02 with the used spares filled and outlined and the wires of their nets by layer (M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 cyan).

.. image:: release_1_3_eco.png

How the patch's slew came down, from sign-off's electrical check at SS:

=====================================================================  ===========  ==========
ECO                                                                    Pins over    Worst
=====================================================================  ===========  ==========
nearest spare of each kind, no repair                                  176          250 ps
the same, with a spare buffer beside each slow driver (a4813e5)        93           144.4 ps
placed by cost with kind substitution and buffered broadcasts          46           115.8 ps
the same, taps from buffer trees and a heavier tap cost (a00ee2b)      33           97.9 ps
the same, with tap buffers and a BUFx4 on three loads (36ae8b7)        14           77.1 ps
placed against the Liberty model, one seed, moves to any slot (trial)  0            68.6 ps
the same, four seeds and moves mostly within 20 um (eb05a76)           0            67.1 ps, a port
=====================================================================  ===========  ==========

The first mapping spread the gates over 21 clusters up to 60 um apart, because each took the nearest free spare of its own kind, and a cluster holds only one NAND2.
The reset net was worst at 250 ps, one x1 inverter driving seven loads across the block.
A repair that took the nearest free buffer however far used 82 spare buffers and cost 1.5 ns of setup, so it was dropped.

The mapping gives every patch gate the spare kinds that can do its job with inputs tied, and anneals the placement against an estimate of each net's transition at SS.
The core reset is taken from a leaf of its buffer tree beside the patch instead of being made again from the synchronizers.
The compare's stages 2 and 4 took the dual form (NOR2, AOI21) so that two stages share a cluster, and each bit of the mark has one inverter for the compare and one for the read.
A trial without the dual form read 45 pins (93.8 ps), and one with the flops of the mark placed by the annealing read no better in the ECO's own timing, so neither was kept.

Up to 36ae8b7 the estimate was a reach in microns for each spare kind, fitted to earlier ECOs, and a tapped flop was allowed 6 um for the patch whatever it already drove.
The six nets that sign-off still found over 70 ps there showed three faults of that estimate:

- The old read mux's output for bit 3 was placed as if it started at the read register, but the wire starts at the mux's OAI21 at (160.5, 22.3) um, and the AOI21 that reads it sat at (156.1, 47.4) um (72.0 ps).
- ``free_count[1]`` fed two patch gates from its SDFHx1 flop, although a BUFx2 right beside it carries the same value; the tap source was chosen by distance alone (72.0 ps).
- ``acc_wdata[0]`` and one NOR2 of the address decode drove loads 20 to 25 um away, which the reach took as in range (77.1 and 72.6 ps).

Each net's transition is now estimated from its driver's Liberty table at 40 ps input transition, as a straight line in the load between 2 and 6 fF (an x1 NAND2 is 17.5 ps plus 10.7 ps per fF).
The load is the wire at 0.16 fF per um, the input pins and, on a tapped design net, the load that the frozen layout's own extraction gives it.
A net costs its wire and a penalty that grows with the square of its excess over 55 ps; a tap is taken from whichever source of its value gives the lowest transition, and a read-mux output from its driver.
Annealing starts from four fixed seeds and keeps the cheapest result, and most of its moves go to a slot within 20 um. Both variants reached the same model cost, but the local moves read 67.1 ps worst in the ECO's own timing against 69.4 ps, and sign-off's worst patch pin fell below the worst port of revision 01.

The estimate reads a few picoseconds high on tapped flops, whose new load joins their existing wires nearer than their pins, and low on gates fed by a slow input; the 15 ps between 55 ps and the limit covers both in this patch.
Trials judged by the ECO's own timing and not kept: slots within 50 um (81.7 ps, the annealing found a worse placement among more slots), a 50 ps knee (73.0 ps) and annealing twice as long (70.1 ps), against 67.1 ps for the one kept.

Sign-off's electrical check of revision 02 now passes at every corner; its worst pin at SS is an output port whose slew revision 01 has too:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   slew/func/SS         0 pins over; worst app_data[93] 0.06708 ns (at most 0.07)
   capacitance/func/SS  0 pins over; worst spare_85_aoi21/Y 4.04 fF (at most 23.04)

``make eco-layers`` compares the two DEFs shape by shape::

    nets changed       159, of them new 107 and removed 0
    special nets changed 0
    layers touched     M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    cells added 0, removed 0, resized 0, moved 0

Sign-off's frozen check passed against revision 01's DEF for base layers, pins, pin order, outline and the M8, M9, V7 and V8 layers, and the ECO's goals read 0 cells removed, resized or moved and 159 nets rerouted (cells added: see below).
Revision 02 therefore costs the masks of M1 to M7 and V1 to V6; the router reaches the cells' pins on M1.

===========================  ==================  =======================
Sign-off figure              Revision 01         Revision 02
===========================  ==================  =======================
setup, SS, 900 MHz           +84.7 ps            +85.9 ps
setup, SS, 1.0 GHz           -26.3 ps, 300 ends  -25.1 ps, 295 ends
hold, SS / FF                +3.7 / +4.7 ps      +5.0 / +4.7 ps
shift setup, SS, 900 / 1000  +951.4 / +840.4 ps  +951.3 / +840.3 ps
data slew over 70 ps at SS   none                none
power, 900 MHz workload      147.08 mW           147.06 mW
IR, VDD / VSS, 900 MHz       1.42 / 1.05%        1.42 / 1.05%
===========================  ==================  =======================

In the ECO's own timing at 1.0 GHz the patch's ends meet setup by 248 ps or more and hold at FF by 7.3 ps or more; the miss at 1.0 GHz stays on ``noc_req_ready``.

Sign-off's goals count 8 cells added on revision 02.
They are the eight spare tie-high cells whose outputs the change connects: revision 01 holds each of them at the same place with the same master, and the frozen check's own list of instances is equal for both layouts, so the count takes a cell with no connection for a missing one.
The count followed the tie-high cells through three ECOs: 9 at 36ae8b7, 7 on a trial ECO that connected seven, and 8 at eb7e318.
The item stands on the pending list as a fault of the command, and ``make eco-layers`` compares the COMPONENTS of both DEFs in its place (0 cells added, removed, resized or moved; ``make eco-layers-bad`` sees a copy with one tie-high cell moved by a site refused).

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
sign-off, revision 01    1.42 / 1.05%  1.58 / 1.17%
sign-off, revision 02    1.42 / 1.05%  1.58 / 1.17%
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

One ``make signoff`` on a clean checkout of eb7e318 with 8 threads (234 minutes, with the ``--release`` runs of the 900 MHz levels beside it).
``--release`` of the two 1.0 GHz levels ran later on the same build, side by side with 3 jobs each (98 and 94 minutes), with the pending list of eb7e318:

=========================  ==================================================  =========================================
Level                      Whole run                                           ``--release``
=========================  ==================================================  =========================================
``manghen_zns``            SIGNOFF PASS, 28 passed                             SIGNOFF PASS, 29 passed
``manghen_zns_1ghz``       SIGNOFF OPEN, 27 passed, slack open (-26.3 ps)      SIGNOFF FAIL, 28 passed, slack
``manghen_zns_eco1``       SIGNOFF OPEN, 28 passed, goals open                 SIGNOFF FAIL, 29 passed, goals
``manghen_zns_eco1_1ghz``  SIGNOFF OPEN, 27 passed, slack and goals open       SIGNOFF FAIL, 28 passed, slack and goals
=========================  ==================================================  =========================================

The goals are open only on the tie-high cells that sign-off counts as added (see `Revision 02`_), a pending row with a ``tool:`` reason, and ``--release`` takes that row as a failure.
The 1.0 GHz ``--release`` runs repeat the whole runs' figures: setup -26.3 ps (300 ends) and -25.1 ps (295 ends) on ``noc_req_ready``, and 8 cells added on revision 02, so the tie-high count was tried once more with the same sign-off version (1.6d) and gave the same figure. Their record check passed, and nothing else failed.
Equivalence of revision 02 against its resynthesized and its patched RTL, gate simulation, the frozen check, the slew limit, DRC, LVS and mutants (100% of all, 85% of control) passed at both grades.
At 1.0 GHz revision 02 misses setup by 25.1 ps on the same ``noc_req_ready`` path (295 ends, -4.05 ns in all), so the patch did not take margin from it.

The own checks passed on both revisions: SDC and floorplan (revision 01, whose constraints and placement revision 02 keeps), clock layers, scan shift through 16 chains, four-state reset, SLVT share (12.65%, 12.38% with spares), register spread (49.1 / 42.3 ps) and response window, IR drop at both grades (1.57 / 1.41% and 1.74 / 1.56%), hold-buffer count (2,301, with 23 spare buffers used apart), the spare check (113 spares used in revision 02) and the layer and cell comparison (0 cells added, removed, resized or moved, 159 nets changed).
``make handoff`` then wrote revision 02's views on that build, and the LEF, Liberty and SDC checks passed, the SDC check at both grades against the whole runs' reports.

Not checked
~~~~~~~~~~~

- The row-end grid was not taken on, so its IR gain is not in the release.
- The ECO's trials were judged by its own timing and, for the two kept as candidates, by sign-off's electrical check alone; only the ECO of eb7e318 went through the whole sign-off.
