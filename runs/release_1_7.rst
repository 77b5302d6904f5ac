Release 1.7
-----------

Release 1.7 lays out revision 01 again with the RTL and constraints of release 1.6 and makes revision 02 again on it with the same ECO.
It brings every clock pin under the specification's 45 ps clock transition at SS, TT and FF.
No RTL, constraint or patch changed.

Clock pins over 45 ps on the release 1.6 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC states the clock limit as ``set_max_transition -clock_path 45`` on both clocks.
The timer's own slew report does not apply that limit, and sign-off's electrical check passed release 1.6 at both grades of both revisions.
We rebuilt the layout of ea7244a (final DEF sha256 92b7861e..., equal to the release run's) and read the slew at every pin of the clock network in the open timer on sign-off's extraction, with each corner's Liberty:

===============================  =============  ==========  ==========  ==========
Pin                              Cell           SS          TT          FF
===============================  =============  ==========  ==========  ==========
``response_clock_feed_2/A``      BUFx16f        57.83 ps    55.14 ps    55.12 ps
``sram_clock_buffer_9/A``        BUFx12f        49.91 ps    47.66 ps    48.25 ps
``sram_clock_buffer_4/A``        BUFx12f        49.58 ps    47.29 ps    47.83 ps
``clkbuf_6_10_0_clk/A``          BUFx12f        48.29 ps    44.85 ps    44.18 ps
``clkbuf_7_4__f_clk/A``          BUFx8          45.25 ps    42.47 ps    42.49 ps
===============================  =============  ==========  ==========  ==========

The same five pins read the same in both modes. Two nets carry them:

- ``clknet_5_13__f_clk`` is driven from (166, 65) um. The clone ``response_clock_feed_2``, which the clock stage makes for a response twin more than 40 um from its feed, stood at the twin's centre at (153, 168) um, 103 um from that driver, and its branch also slowed the net's other far pin, ``clkbuf_6_10_0_clk/A``.
- ``clknet_leaf_10_clk`` is a BUFx24 net of the tree builder from (25, 163) to a BUFx8 at (96, 169) um. The tag buffers of ways 0 and 1 are fed two levels above their nearest leaf, which is this net, and stood at their macro pins at x = 120 and 124 um, 25 um beyond its far end.

Fixes
~~~~~

- A buffer that the clock stage hangs on a tree net stands beside the pin of that net nearest to its macro pin and drives the rest of the way itself, or at the macro pin when such a pin lies within 20 um. The tag buffers of ways 0 and 1 now stand beside ``clkbuf_7_4__f_clk`` and drive 30 and 40 um to their macros (34.0 and 38.2 ps at the macro pins), and the tag buffers of ways 2 and 3 and one data macro's buffer moved the same way.
- The response twins' clones stand beside the buffer they copy. ``response_clock_feed_2/A`` reads 34.4 ps.
- On the first build of these two changes (slew-1) the gated trees of the dispatch FIFO came over instead. Their roots stand side by side near x = 130 um (23 of them between 121 and 141 um) and reach 46 to 70 um to their farthest leaves, all in one corridor of trunks, and the far leaves of two of them read 47.62 and 45.70 ps at SS. The routed trunks jog between M6 and M7 around the grid's via stacks, and where sign-off's extraction read those pins over 45 ps, the router's extraction in the ECO stage had them at 40 ps or less, after it had sized their roots up to BUFx24. A second driver given there (slew-2) therefore went only to a net under the limit (40.60 ps on slew-1), and the two that were over stayed at 46.4 and 47.2 ps.
- The slow corner round, which reads sign-off's extraction, now sizes up the drivers of clock nets with a pin over 40 ps and gives a clock net whose BUFx24 still slews over 40 ps a second BUFx24 beside it, fed from the first one's input net, for its worst pin and the other pins over 40 ps within 30 um of it. On slew-3 the second driver took every pin over 40 ps, the leaves on both sides of one root, and that net kept a 1.3 um jog on M4 after the trunk reroute, which the clock layer report refused. Taking one side alone (slew-4), the four new nets also came out of the ECO route below M5, and one round of the trunk reroute, which gives up the trunk rule's spacing, brought all four onto M5 to M7.

Builds
~~~~~~

Each build ran with 8 layout threads from the stage that its change touches, on the synthesized netlist of ea7244a, which equals this release's.
Clock slew is our clock slew check's, on sign-off's extraction (the open timer's for release 1.6); the ready figure is the worst end of ``noc_req_ready`` at SS at 1.0 GHz in the open timer on sign-off's extraction, and the spread and response window are our clock tree check's.

=========  =================================================  ============================  ===========  ===========  ========================
Build      Change                                             Worst clock pin SS / TT / FF  Ready setup  Spread SS    Response window, SS late
=========  =================================================  ============================  ===========  ===========  ========================
1.6        release 1.6 (ea7244a)                              57.83 / 55.14 / 55.12 ps      +15.3 ps     47.0 ps      15.4 to 43.1 ps
slew-1     SRAM buffers and clones beside their feed          47.62 / 44.34 / 43.87 ps      n/a          46.3 ps      23.2 to 47.0 ps
slew-2     second driver in the ECO stage                     47.2 ps at SS (2 pins over)   n/a          n/a          n/a
slew-3     second driver in the slow round, both sides        39.71 / 37.29 / 37.60 ps      n/a          n/a          n/a
slew-4     one side only (86e2f98)                            39.71 / 37.29 / 37.60 ps      +15.1 ps     46.3 ps      23.3 to 47.1 ps
=========  =================================================  ============================  ===========  ===========  ========================

Slew-2's figure comes from a path report of the two nets, not from the whole check.
Slew-3 failed the clock layer report on one trunk (``clock_split_net_0``, 1.3 um outside M5 to M7); slew-4 passes it, 679 trunks of 679.
On slew-4 the worst clock pin is ``sram_clock_buffer_9/A``, still on ``clknet_leaf_10_clk`` beside ``clkbuf_7_4__f_clk/A`` (39.38 ps), and the far leaves that took a second driver read 29.1 to 32.5 ps.
The tag-to-data path keeps +63.6 ps at SS at 1.0 GHz, as on release 1.6, and the NoC response inputs +56.6 ps.

The SLVT share went from 13.16% on release 1.6 to 17.13%, spares left out.
We rebuilt release 1.6's clock tree and global route stages (the scripts of 905b776) on this release's database after the ready tree, which the same scripts and inputs as 1.6's produce, to see why.
On 1.6 the setup repair at global route ended worse than it began once timed in full and was taken back whole, which left 12.94% SLVT after that stage.
On 1.7 it was kept, with 5,337 cells resized, 1,575 of them to another threshold voltage, which left 16.79%.
The clock tree stage itself moved the share from 12.76% to 13.24%. Release 1.5 had 17.13% as well.

Our clock slew check (``make check-clock-slew``) now runs in ``make signoff`` on both revisions, at SS, TT and FF in both modes. It failed on slew-1 at SS in both modes with the two dispatch leaves, and ``make check-clock-slew-bad`` takes one register's clock pin off its net and makes the leaf buffer with the most loads a BUFx2, and sees both refused (16,169 of 16,170 register clock pins reached, 51 pins over 45 ps).

A review of these changes from the plan, this record and the scripts gave DR-50 to DR-55: the SRAM buffer rule now ignores buffers placed for other macros, the slow round leaves the nets of the SRAM buffers, the request clock stage and the response twins alone and sizes the clock drivers again after adding second drivers, the trunk reroute reports what its last round leaves below M5, and the check's fault twin plants a cut clock pin and a weak leaf buffer.
Rebuilt from the floorplan with the flow of f194a91, the layout gives the same final DEF as slew-4 and the release run (sha256 cc16231f...).

Release run
~~~~~~~~~~~

``make signoff`` on a clean checkout of 5930493 with 8 layout threads rebuilt every stage (final DEF sha256 cc16231f..., equal to slew-4's) and ran the sign-off command whole on both grades of both revisions:

======================  ======================  ==========  ==============  ==========  ===================
Level                   Verdict                 Setup SS    Hold SS / FF    Power       IR VDD / VSS
======================  ======================  ==========  ==============  ==========  ===================
manghen_zns             SIGNOFF PASS, 28        +126.1 ps   +7.0 / +5.8 ps  147.8 mW    1.40 / 0.98%
manghen_zns_1ghz        SIGNOFF PASS, 28        +15.1 ps    +7.0 / +5.8 ps  164.0 mW    1.55 / 1.09%
manghen_zns_eco1        SIGNOFF OPEN, 28        +126.7 ps   +7.6 / +5.8 ps  147.8 mW    1.40 / 0.98%
manghen_zns_eco1_1ghz   SIGNOFF OPEN, 28        +15.7 ps    +7.6 / +5.8 ps  164.0 mW    1.55 / 1.09%
======================  ======================  ==========  ==============  ==========  ===================

Revision 02 is open only on its goals, on sign-off's count of the 7 tie-high spares that the change connects as added cells (``cells_added 7 (at most 0)``), the listed ``tool:`` row; ``make eco-layers`` finds no cell added, removed, resized or moved, and 169 nets changed, 114 of them new.
Every level's electrical check passed 13 of 13 items, and sign-off's clock check read the register clock pins at TT at 33.14 ps at most.
Sign-off's own items do not reach the buffer and gate pins of the clock network, where the pins over 45 ps had been, so our clock slew check stands in for them: ``corner SS, mode func: 19954 clock network pins, worst 39.71 ps at sram_clock_buffer_9/A``, and the same at TT (37.29 ps) and FF (37.60 ps) and in mode shift, on both revisions.
Our other checks passed on both revisions, inside ``make signoff`` for revision 01 and, from the same make targets, on the same build beside it (see below for revision 02): register spread 46.3 ps at SS and 29.0 ps at FF, response registers 23.3 to 47.1 ps ahead at SS and 7.8 (7.9 on revision 02) to 21.7 ps early at FF, ready tree spread 5.4 ps, 679 clock trunks on M5 to M7, SLVT share 17.13%, 1,858 hold buffers with the pads, revision 02 using 120 of its 120 spares, and our IR script at 1.45 / 1.52% (900 MHz) and 1.61 / 1.69% (1.0 GHz) on revision 01 and the same on revision 02.
``make handoff`` on the restored ECO wrote revision 02's views, and ``check-handoff-lef``, ``check-handoff-liberty`` and ``check-handoff-sdc`` passed with 5, 144 and 48 PASS lines and none failing. ``--release`` was not run on any level, and ``make mutant-proofs`` was not run again (the RTL is that of release 1.5, on which it ran).

While revision 02's first sign-off runs of this release were going, ``make picture-route`` with the ECO's folder as ``BUILD_DIR`` laid out revision 02's RTL there from synthesis and wrote over the ECO's final database, DEF and netlist, which those runs, revision 02's own checks in ``make signoff`` (two failed: the scan shift and the layer comparison) and our IR script then read.
We laid the ECO again from revision 01's final database (``make eco-layout``; its GDS equals the first byte for byte apart from the dates of its records), ran the sign-off command on both grades of revision 02 again and ran revision 02's own checks again; every revision 02 figure here is from those runs. The picture was then drawn from the ECO's DEF with ``flow/picture.tcl`` alone.
