Ready path estimate at 1.0 GHz
==============================

The 1.0 GHz grade of release 1.3 misses setup at SS by 26.3 ps on ``noc_req_ready`` into the NoC request flops.
We estimated three ways of closing it on the release database, with timing sessions and hand calculation only, and built no layout.
Every figure below is an estimate unless it is named as a session reading.

Method
------

The sessions read the release database, the SS or FF Liberty of the flow's corner, sign-off's SPEF of the 1.0 GHz level and the SDC after the parasitics, as sign-off does.
The SS session reads the worst path at -26.6 ps, the figure that the correlation sessions gave before.
``scripts/ready_estimate.tcl`` finds the loads of the port by query, reads their places and clock arrivals, and times a proposed tree from the kit's NLDM tables and the layer RC of ``setRC.tcl``.
It was run once a corner:

.. code-block:: sh

   DESIGN=manghen_zns BUILD_DIR=build/estimate PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
   RELEASE_DB=.../release/build/manghen_zns/final.odb SDC_FILE=constraints/manghen_zns.sdc SPEED_GRADE=1000 \
   CORNER=SS SPEF=.../signoff/manghen_zns_1ghz/parasitics/SS.spef OUT_DIR=build/estimate/SS2 \
   SETUP_OCV=71 HOLD_OCV=79 SETUP_TIME=22.6 HOLD_TIME=8.8 PORT_LATE=4.2 PORT_EARLY=2.6 \
   laypnr -threads 2 -no_splash -exit scripts/ready_estimate.tcl

At FF it takes ``CORNER=FF``, the FF SPEF, ``SETUP_TIME=14.9 HOLD_TIME=5.8 PORT_LATE=2.3 PORT_EARLY=1.7``, and the OCV measured in its own session.
The setup and hold times and the port's own delay are the ones the release sessions report for these flops.

A branch is timed as a chain of cells, each at its input transition and its whole load (pins and wire), with the worst of a cell's conditions when late and the best when early.
A wire adds its Elmore delay and degrades the transition as the square root of the sum of squares.
Cells take 1.134 late and 0.95 early at SS, and 1.05 and 0.95 at FF. Nets take 1.05 and 0.95.
Setup slack is 250 ps less the setup OCV, the flop's setup time and the latest derated branch.
Hold slack is the earliest derated branch less the hold OCV, 10 ps of uncertainty and the flop's hold time.

Loads of the port
-----------------

The port reaches 305 flops through 1,085 cells in the release.

=====================================================  =====  =============================  ==============
Flops                                                  Count  Clock                          SS setup, hold
=====================================================  =====  =============================  ==============
``u_map_pipe.u_noc_if.noc_req_data[*]$_DFFE_PP_``      256    ``u_request_gate``, 8 leaves   -26.6, +18.3
``u_map_pipe.u_noc_if.noc_req_addr[*]$_DFFE_PP_``      40     ``u_request_gate``, 3 leaves   (included above)
valid, write, their twins, ``fill_pending``,           9      ungated ``clk``, leaves        -11.3, +15.3
``victim_send``, ``victim_unsent[*]``,                        128 to 130
``request_taken_q``
=====================================================  =====  =============================  ==============

The 296 request flops lie between x = 40.6 and 192.7 um and y = 165.2 and 173.3 um, and the port is at (121.4, 175.7) um.
Their clock at SS arrives 255.4 to 259.3 ps early and 321.6 to 326.4 ps late, against the reference at 327.6 ps late and 259.0 ps early and a register mean of 327.1 ps late.
So the measured OCV of these flops is 68.3 to 72.2 ps on setup and 62.6 to 67.4 ps on hold.
The nine control flops arrive 333.2 to 344.4 ps late, which gives 74.2 to 85.4 ps on hold.
At FF the request flops take 23.9 to 28.2 ps of OCV on hold.

Cause
-----

The path has to fit a window, not a delay.
With 71 ps on setup and 79 ps on hold, 30 ps and 10 ps of uncertainty, 22.6 ps of setup and 8.8 ps of hold, the latest derated branch must stay under 126.4 ps and the earliest above 97.8 ps, a window of 28.6 ps.
With the OCV measured on the request flops the window is 43 ps.
A branch of 110 ps nominal spreads by 20 ps between 1.134 late and 0.95 early alone, before any difference between branches, edges or legs.
The window is so narrow because the two OCV terms add up to about 140 ps of a 250 ps share, and both grow with the clock's insertion delay.

Option 1, a designed tree
-------------------------

The 296 request flops are split by place into 16 groups of 18 or 19 along x.
Each group has a pair beside it, a BUFx6f giving ``open`` and an INVx5 giving its complement, both fed from the same net.
The kit has no 2:1 mux, so each flop's select is an AOI22x1 (``open`` and the next word, ``open`` inverted and the flop's QN).
The AOI22 inverts, and the SDFH keeps D and drives QN, so the flop's output keeps the register's polarity with no inverter after the select.
The root ORs the port buffer's output with the valid flop's complement, which a twin of the valid flop gives on its QN.

=======  ====================================  ====================  ==========================
Level    Cells                                 Wire (M6)             Loads
=======  ====================================  ====================  ==========================
port     BUFx4f_SL beside the pin              5 um (M5)             root
root     OR2x6_SL at x = 119.5 um              none                  upper buffer
upper    BUFx16f_SL                            46.0 and 22.6 um      4 middle buffers
middle   BUFx12f_SL at x = 53.9, 99.1,         14.3 and 7.5 um       4 group pairs each
         139.9 and 179.8 um
group    BUFx6f_SL and INVx5_SL                8 to 22 um (M2, M3)   18 or 19 AOI22x1 each
=======  ====================================  ====================  ==========================

Each level's segments have one length, the longest the places need, and shorter ones are made up in the router.
The horizontal runs take M6 (11.9 ohm/um, 0.176 fF/um), which has half the resistance of M4 (20.3 ohm/um, 0.189 fF/um) and M5 (19.3 ohm/um, 0.172 fF/um).
M6 is shared with the clock trunks of the north strip, so the 182 um of the upper level need tracks beside them.

==================================  ==================  ==================
Figure                              SS                  FF
==================================  ==================  ==================
Branch, nominal, late               159.0 to 191.4 ps   107.1 to 134.2 ps
Branch, nominal, early              155.0 to 185.4 ps   105.0 to 130.1 ps
Latest derated branch               214.7 ps            140.9 ps
Earliest derated branch             147.3 ps            99.7 ps
Leg mismatch, BUFx6f against INVx5  up to 14.9 ps       up to 12.6 ps
==================================  ==================  ==================

The same procedures, run on the flop table of the SS session outside laypnr, gave an inverter tree with a NAND2 root (INVx3, NAND2x2, INVx11, INVx8, then the pair with an INVx4) 166.8 to 195.8 ps nominal late and a leg mismatch of 9.2 ps at SS, so it is slower by about 5 ps.
A true and a complement tree was not timed, and its mismatch is at least one inverter and the difference of two roots.

The designed tree is about 60 ps too slow at SS.
Five cell stages from the port to D cost about 30 ps each at SS with their loads, which is more than the ten stages the setup repair built, because the repair uses large SLVT inverters close together.
Even if its delay could be trimmed freely, its spread of 67 ps between the latest and earliest derated branch exceeds the 28.6 ps window.
No root hold pad is needed, since hold keeps about 50 ps at both corners.

Option 2, clock gates at the leaves
-----------------------------------

One clock gate per group (an ICGx1 or larger, LVT, no DC gate) right above its flops takes the request flops off the gated subtree, so they hang on the ungated tree at about the register mean.
At SS that moves their early clock from 255.4 ps to about 259.4 ps (the register mean, early) and their late clock from 326.4 ps to about 327.1 ps.
Setup gains about 4 ps and hold loses about 1 ps.
The window stays as it is, because the OCV sum depends on the insertion delay, not on where the gate sits.

The gate's enable (``send_any``) reaches the release gate's ENA at 541.2 ps late at SS against 51.6 ps of setup, 572.6 ps of slack.
A leaf gate's clock comes about 60 ps later than the release gate's, and a buffer tree to 16 gates costs about 30 to 40 ps, so the enable keeps about 590 ps.
This option is an RTL change (one gate per group in ``zns_noc_if``).

Option 3, a shallower clock tree
--------------------------------

The reference and the request flops each lose about 68 ps between their late and early clock on about 330 ps of late insertion at SS, 0.41 ps of window for every picosecond of insertion.
A tree of 250 ps insertion would give back about 33 ps, about 17 ps on setup and 16 ps on hold.
From the south pin the trunk crosses 176 um to the north strip, and 15,691 registers need about 630 leaves, so we expect about 7 stages at larger fan-out in place of 10 or 11.
That costs a full rebuild, stage transitions nearer the 45 ps clock limit, a register spread already at 49.1 ps of its 50 ps, the SRAM clock offsets, which are counted in stages, and every hold repair again.
A shallower tree to the north strip alone would capture ahead of the mean that the port budget counts from, so it is not an option.

Results
-------

=====================================  ================  ==============  ==============
Option                                 Setup, SS         Hold, SS        Hold, FF
=====================================  ================  ==============  ==============
release 1.3 (session reading)          -26.6 ps          +18.3 ps        +20.1 ps
1, designed tree                       -58.3 ps          +49.5 ps        +55.7 ps
2, leaf gates, release ready net       about -22.6 ps    about +17 ps    about +20 ps
3, 250 ps insertion, release ready     about -9.6 ps     about +2 ps     not estimated
2 and 3                                about -6 ps       about +1 ps     not estimated
1 and 3                                about -41 ps      about +33 ps    not estimated
=====================================  ================  ==============  ==============

Option 1 uses 71 ps and 79 ps of OCV at SS and the 28.2 ps measured at FF.
Options 2 and 3 start from the release session's readings and shift them by the estimated change of the clock.
The release's hold figures are those of the request flops; the control flops read +15.3 ps at SS and +14.7 ps at FF.

The largest estimated margin comes from option 3 with option 2, and it still misses setup by about 6 ps.
No option closes the grade by these estimates.

Not estimated
-------------

- The extraction rules (``rcx_patterns.rules``) were not read, so wires use the ``setRC.tcl`` values, which may differ from sign-off's SPEF.
- The nine control flops were left out of the tree; they need ``noc_req_ready`` itself through two or three gates.
- Routing detours, crosstalk and placement legality of the tree were not estimated.
- The true and complement tree was not timed.
- Option 3 rests on scaling the measured OCV by insertion delay, not on a tree built from the kit's tables, and its FF hold was not estimated.
