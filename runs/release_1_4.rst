Release 1.4
-----------

Release 1.4 gives ``noc_req_ready`` a distribution of its own, so that the 1.0 GHz grade no longer rests on whatever the setup repair builds on the ready net, and puts the row-end M5 pairs into the supply grid.
Before any of that, the flow's timing was brought in line with sign-off's on this input.

Correlation
~~~~~~~~~~~

On the row-end grid trial of release 1.2 the flow read the ready path's SS hold 11.8 ps above sign-off and its setup 13 ps below (`IR drop at the row ends beside the map macros`_).
We took the release 1.3 database and timed the worst ready path in single-corner sessions, changing one thing at a time, against sign-off's own figures for the same layout (1.0 GHz level, ``timing/func/*/sta.tsv``).

Two causes were found:

- The corner rounds (``flow/eco_corner.tcl``), the path report and the class report read the constraints before the parasitics. The constraints choose the port's reference register, the one nearest the mean clock arrival, when they are read, so the flow chose it on unloaded clock wires. Sign-off reads its parasitics first. The register chosen that way is clocked a few picoseconds away from the mean once the wires are loaded, and every input path moves with it.
- The router's own extraction gives the layout 110.9 pF in all where sign-off's extraction gives 101.4 pF, 9% more, so the flow's data paths read slow on setup and fast on hold. Sign-off extracts the DEF with the open engine and the platform's via resistances. Our extraction script ``flow/extract.tcl`` does the same (``make BUILD_DIR/STAGE.spef``), and on the release DEF its SPEF equals sign-off's line for line below the header.

The corner rounds, ``make worst-paths`` and ``make timing-classes`` now read the stage's SPEF from that script, then the constraints.
The figures below are the worst path from ``noc_req_ready`` at 1.0 GHz on the release 1.3 layout:

=================================================  ==========  =========  ==========  =========
Reading                                            Setup SS    Hold SS    Setup FF    Hold FF
=================================================  ==========  =========  ==========  =========
sign-off                                           -26.3 ps    +14.9 ps   +105.5 ps   +15.3 ps
flow of 1.3 (constraints, then own extraction)     -29.6 ps    +22.4 ps   +105.8 ps   +11.4 ps
own extraction, then constraints                   -25.9 ps    +18.0 ps   +102.6 ps   +14.7 ps
sign-off's extraction, then constraints (kept)     -26.6 ps    +15.3 ps   +102.7 ps   +14.7 ps
=================================================  ==========  =========  ==========  =========

The first row after sign-off is what the slow ECO round of 1.3 reported (``after: setup -29.6 ps``).
With the change the flow reads setup at SS and hold at both corners within 0.6 ps of sign-off.
Setup at FF stays 2.8 ps low: the router's session takes its reference register by its own copy of the same rule, which ranks the many registers that lie within a femtosecond of the mean in another order, and it chose ``u_window.g_entry[52].mask[1]`` where sign-off chose ``u_window.g_entry[78].key[23]``. The two differ in their late clock at FF. That path has 100 ps of slack, and we left it.
Sign-off's Liberty (with the clock gates' conditional arcs removed) changed none of these figures.

With the path report in the open timer the flow's reading of the first tree build below equals sign-off's to a tenth of a picosecond (setup +7.0 ps, hold +6.6 ps at SS, hold +8.8 ps at FF on ``noc_req_ready``), where the router's session had read setup -7.4 ps and hold +4.3 ps.
The corner rounds still run in the router and choose their reference register by its copy of the rule, so their own figures can lie that far from sign-off's; their repairs now start from sign-off's parasitics, and their reports are no longer the readings that decide a build.

Estimates
~~~~~~~~~

`Ready path estimate at 1.0 GHz`_ estimated the three options on the 1.3 database before any build.
It put the designed tree 32 ps below the release's net, because its cells came to about 30 ps a stage, and ranked a shallower clock tree with split clock gates highest, still 6 ps short.
The first build below read the tree's stages at 15 to 33 ps each with their real loads and the tree about 20 ps faster than the release's net, so the estimate was pessimistic by about 50 ps on the tree; we did not look further into the estimate's stage delays.
We built the tree first anyway, because it is the only option that fixes the spread between branches, and then took the clock tree's OCV down with SLVT buffers, the cheapest form of a shallower tree. Split clock gates were not built: their estimated gain was 4 ps.

Builds
~~~~~~

Every build ran the whole flow with 8 threads from synthesis (tree-1) or from the placed database of tree-1 (tree-2), and sign-off ran ``--only slack,clocks`` at 1.0 GHz on it.

=======  ==================================================  ==============  ==============  ===============  ==============
Build    Change                                              Tree setup SS   Tree hold SS    Control flops    Hold FF
=======  ==================================================  ==============  ==============  ===============  ==============
1.3      repair-built net, OA331 and inverter per register   -26.3 ps        +14.9 ps        (in the net)     +4.7 ps
tree-1   AOI22 selects, ready tree, row-end pairs            +14.5 ps        +7.9 ps         +7.0 / +6.6 ps   +4.3 ps
tree-2   tree-1 with SLVT clock buffers                      +30.4 ps        +3.7 ps         +12.3 / +8.6 ps  +5.0 ps
=======  ==================================================  ==============  ==============  ===============  ==============

Tree setup and hold are the worst of the 296 request registers at SS at 1.0 GHz; the control flops are the nine valid, write and count flops of the port, which take the port buffer over a side buffer, setup and hold at SS. Hold at FF is the worst of the whole design.
Sign-off's clock checks passed on tree-1 (16 of 16, the response registers listed apart).

- tree-1: the tree's branches read 14.5 to 20.2 ps of setup, a spread of 5.7 ps over 592 select pins, against 158 to 184 ps of repair-built net in 1.3. The worst ready path moved to the control flops (+7.0 ps), and the worst hold at FF to ``reg_wdata[24]`` (+4.3 ps), below 1.3's +4.7 ps. The first sizing at placement, with LVT buffers at every level, read 47 ps short at placement before the clock tree and was replaced by SLVT inverters before this build.
- tree-2: the insertion to the registers' mean at SS fell from about 303 to 254 ps, and the tree gained 16 ps of setup; its hold fell to +3.7 ps, because the reference register that sign-off chose lies elsewhere in the clock tree. The control flops met setup by 12.3 ps.
- The first release build added a BUFx6f pad ahead of both roots, which moved about 16 ps from the tree's setup to its hold at placement, to keep its hold above the 3.7 ps of 1.3 with setup to spare.

The tree figures of tree-1 and tree-2 are too good.
The tree script named each net as its driving cell, and in the SPEF a node of such a net (``ready_tree_group7_true:38``) reads as a pin of the cell: the timer dropped those nodes with warning STA-1652 and timed the tree's nets without most of their wire.
Sign-off read the same SPEF and passed with the same gap, and the first release build then stopped in sign-off's netlist reader, which refuses a net and a cell of one name.
The nets now take the driver's name with ``_net`` added, and the SPEF of the next build read without a warning.
On that build (``release-1`` below) the tree took about 20 ps more than the trials showed: setup at 1.0 GHz -3.2 to +10.0 ps and hold +31.9 to +43.6 ps at SS, so the pad that the trials asked for cost the grade.
The control flops met setup by 9.2 ps behind a side buffer that a repair had shrunk to a BUFx2.

Release build
~~~~~~~~~~~~~

One ``make signoff`` ran on a clean checkout of b31b6c0 with 8 layout threads and the two grades of a revision side by side (``release-1`` in the run table).
It did not give the four verdicts:

- The two revision 01 runs stopped at once (SIGNOFF ERROR): an earlier run of the same checkout, stopped on the net names above, had written tracebacks into their output folders after the checkout was made again. Revision 01 at 900 MHz was then run whole by hand on the same build; revision 01 at 1.0 GHz was not run whole.
- The revision 02 run at 900 MHz was killed by the kernel for memory, at 9.5 GB, while five sign-off runs and a layout build shared the machine's 47 GB. It was not run again.
- Revision 01 at 900 MHz, run whole by hand: SIGNOFF FAIL, 27 passed, failed only on the slew limit at SS (one pin, ``rebuffer33082/Y`` at 92.4 ps, a buffer of the setup repair). Setup +107.9 ps, hold +7.4 ps at SS and +4.7 ps at FF, cell area 11,953.4 um2 (1.3: 12,172.6), workload power 147.0 mW, IR 1.43% on VDD and 1.00% on VSS, mutants 100% / 85%, coverage 99.8% / 99.6%, 0 router markers and DRC errors.
- Revision 02 at 1.0 GHz ran whole: SIGNOFF FAIL, 26 passed, failed on slack (-4.7 ps on ``noc_req_ready``, the tree behind its pad) and on the patch's slew, goals open on the listed tie-high count. Frozen, equivalence, gate simulation, DRC, LVS, clocks, IR and mutants passed.

The ECO of 1.3 placed revision 02's patch on the new layout's spares without a change, and sign-off's slew check found 61 pins over 70 ps at SS, worst ``spare_2_buf2/A`` at 167.9 ps and ``u_reg_bridge.acc_wdata[8]`` at 166.7 ps, against none on the 1.3 layout.
The mapper's transition model was fitted on the 1.3 placement and was not looked into again.
Revision 02 kept every cell of revision 01 in place (``make eco-layers`` passed) and its tree reached every select (``make check-ready-tree`` passed on both revisions).

Own checks of the same run on revision 01 and 02: the SDC, floorplan, clock layers, scan shift, four-state reset, SLVT share, hold-buffer count, spare, layer comparison and tree checks passed.
The clock tree check failed at FF on both: the NoC response registers, which must be clocked at or before the registers' mean, came up to 5.2 ps after it, because the SLVT buffers moved the mean earlier at FF than the twins' branches; sign-off's own clock check passed.
Our IR analysis passed at both grades on revision 01 (VDD 1.37% at 900 MHz and 1.52% at 1.0 GHz, VSS 1.27% and 1.42%), and the IR check failed on sign-off's figure for want of the revision 01 reports; on revision 02 it read revision 01's folders, which ``IR_SIGNOFF_LEVEL`` now corrects.

Trial without the pad
~~~~~~~~~~~~~~~~~~~~~

On the release build the tree met hold at SS by 31.9 ps and missed setup at 1.0 GHz by 3.2 ps, so the pad came out, and the side buffer of the nine control flops became a kept BUFx6f (SLVT).
The trial (``trial-3``) was built from the release build's placed database with the flow of d890f40, and sign-off's slack check passed at 1.0 GHz::

    figures: period_ns=1 setup_slack_ns=0.009975 hold_slack_ns=0.00524

==========================================  ====================  ====================
Sign-off at 1.0 GHz, trial-3                Worst                 End
==========================================  ====================  ====================
setup SS                                    +9.975 ps             ``noc_req_data[45]`` from ``noc_req_ready``
hold SS                                     +6.3 ps               ``request_valid_q`` from ``noc_req_ready``
setup FF                                    +112.7 ps             ``noc_req_data[24]`` from ``noc_req_ready``
hold FF                                     +5.2 ps               ``u_reg_bridge.held_wdata[22]`` from ``reg_wdata[22]``
==========================================  ====================  ====================

In the open timer the 296 tree ends read +10.0 to +23.4 ps of setup and +17.6 to +31.1 ps of hold at SS, and the control flops +12.6 and +6.3 ps.
The tree check passed: all 296 selects reached through one cell a level, two roots, two drivers, four halves, eight quarters and 32 groups, and a branch delay at SS from the port to the select pins of 122.4 to 136.9 ps, a spread of 14.5 ps.
``READY_TREE_BREAK=1`` on the same database failed it on all three planted faults (a group inverter resized, a buffer between a group and a select, a select fed from the port).
Sign-off's electrical check passed on the trial (13 of 13, no pin over the slew limit at any corner), and so did its clock checks (16 of 16, the response registers listed apart), both run with the 900 MHz configuration.
The setup figure is 0.03 ps short of the 10 ps that the ready path should keep, and the FF window of the response registers fails our clock tree check on this trial too (3.6 ps after the mean).

Row-end pairs
~~~~~~~~~~~~~

The row-end pairs were first built alone, on the release 1.3 layout, to see what they cost (build ir-2 in the run table: synthesis to macros of release 1.3, the new pdn stage and everything after it).

The pdn stage now gives every row end beside a map macro an M5 pair of its own, as the rows east of the completion macro already had.
The stage finds the data and tag macros by master and the rows by their extent, and centres the near strap of each pair 2.3 um from the macro edge, as for the completion pair.
That gives twelve positions across the block, five channels with two ends each and the two core edges, and each position carries one pair in each macro row, so 24 pairs in all.
Blockages held only while pdngen runs keep every pair to the rows that end beside the macro, so the map channel, the north strip and the logic band keep their grid.
A first version also blocked M5 over the issue record and took that macro's own straps out, so the blockages now stop at the halo of every macro that a pair crosses.
The feed points and the M8 and M9 straps are unchanged.

We compared the new pdn DEF with the release one.
No shape was removed, and all 19,848 new shapes lie on the twelve positions inside the two macro rows (y = 56.4 to 102.3 um and 116.7 to 162.6 um).
The stage's own check passed::

    check_power_grid VDD: pass
    check_power_grid VSS: pass
    grid markers: 0

The IR check now also holds VDD to the block's share of 1.8% (MANGHEN-ZNS integration notes, section Supply) at both grades.
It applies the share to our own figure and to sign-off's VDD drop, which it reads from the report of each sign-off level.
A level without a readable report fails.



The trial started from the release 1.3 build, with synthesis, floorplan, pins and macros kept, and reran the pdn stage and everything after it at 4 threads (15.6 minutes).
The router left 0 markers after detailed routing and after every ECO round.
Sign-off ran ``--only power,ir`` and ``--only slack`` at each grade on the new layout.
The workload drew 147.2 and 163.4 mW, against 147.1 and 163.2 mW on the release.

==========  =====  ====  =================================================  ==================================================
Analysis    Grade  Rail  Release 1.3                                        Row-end pairs
==========  =====  ====  =================================================  ==================================================
own         900    VDD   1.57%, 10.98 mV, slice channel 0 (32.8, 161.2)     1.22%, 8.54 mV, north strip (44.6, 173.1)
own         900    VSS   1.41%, 9.84 mV, north strip (44.6, 173.3)          1.35%, 9.42 mV, north strip (44.6, 173.3)
own         1000   VDD   1.74%, 12.20 mV, slice channel 0 (32.8, 161.2)     1.36%, 9.49 mV, north strip (44.6, 173.1)
own         1000   VSS   1.56%, 10.93 mV, north strip (44.6, 173.3)         1.49%, 10.46 mV, north strip (44.6, 173.3)
sign-off    900    VDD   1.42%, 9.96 mV, completion macro (225.8, 29.9)     1.42%, 9.95 mV, completion macro (225.8, 29.9)
sign-off    900    VSS   1.05%, 7.35 mV, slice channel 3 (216.4, 160.9)     0.96%, 6.72 mV, data macro D1.3 (227.4, 139.6)
sign-off    1000   VDD   1.58%, 11.06 mV, completion macro (225.8, 29.9)    1.58%, 11.05 mV, completion macro (225.8, 29.9)
sign-off    1000   VSS   1.17%, 8.16 mV, slice channel 3 (216.4, 160.9)     1.07%, 7.46 mV, data macro D1.3 (227.4, 139.6)
==========  =====  ====  =================================================  ==================================================

Our script's worst VDD point was ``sram_clock_buffer_5`` at the north end of slice channel 0, and it is now ``rebuffer31181`` in the north strip.
At 1.0 GHz the north end of slice channel 0 fell from 12.20 to 8.09 mV, and the rows west of D0.0 from 11.47 to 8.16 mV.
The north strip, whose grid this change leaves alone, read 9.86 mV on the release and 9.49 mV now, so it sets the figure.
On VSS the script's worst point stays in the north strip.

Sign-off's VDD figure stays at the completion macro, whose pair came with release 1.2, so it did not move.
On VSS the north end of slice channel 3 (``sram_clock_buffer_8``) fell from 8.16 to 6.09 mV at 1.0 GHz, and the worst point is now on the supply pins of D1.3, which read 7.46 mV on both layouts.
Every figure is under 1.8% on VDD at both grades.



=======================  ====================  ====================  ====================  ====================
Sign-off slack           Release, 900 MHz      Row-end, 900 MHz      Release, 1.0 GHz      Row-end, 1.0 GHz
=======================  ====================  ====================  ====================  ====================
setup SS                 +84.7 ps              +91.4 ps              -26.3 ps, 300 ends    -19.6 ps, 147 ends
hold SS                  +3.7 ps               +2.6 ps               +3.7 ps               +2.6 ps
setup FF                 +216.5 ps             +224.9 ps             +105.5 ps             +113.9 ps
hold FF                  +4.7 ps               +4.3 ps               +4.7 ps               +4.3 ps
=======================  ====================  ====================  ====================  ====================

``noc_req_ready`` is the worst setup path at SS and FF at both grades and now also the worst hold path at SS::

    fail setup/func/SS: -0.019634 ns (at least 0), noc_req_ready to u_map_pipe.u_noc_if.request_write_twin$_DFFE_PP_/D; 147 of 33457 endpoints miss, by 0.5597 ns in all
    pass hold/func/SS 0.002595 ns (at least 0), noc_req_ready to u_map_pipe.u_noc_if.noc_req_data[172]$_DFFE_PP_/D

The worst hold path at FF is ``u_map_pipe.s2_count[2]`` to ``u_map_pipe.s3_count[2]``.
Unlike the trial on the 1.2 layout, hold passes at both corners, but the SS margin is 1.1 ps below the release.
The 1.0 GHz grade is still open on setup.

=============================================  ================  ================
Flow figure (1.0 GHz constraints)              Release 1.3       Row-end pairs
=============================================  ================  ================
global route overflow                          15 edges          31 edges
post-route ECO, cells / nets                   124 / 249         115 / 266
setup / hold SS after the slow ECO             -29.6 / +7.6 ps   -17.0 / +0.6 ps
setup / hold FF after the fast ECO             +105.8 / +5.1 ps  +111.9 / +5.3 ps
router markers / grid markers                  0 / 0             0 / 0
clock trunks, all on M5 to M7                  716               706
=============================================  ================  ================



``make ir-drop-bad`` failed every rail at both grades with the bumps 80 um apart, VDD's share among them (4.37% and 4.85%).
It also failed sign-off's figure on a level without a report, on a report cut short, and on a copy whose VDD drop was set to 1.9% with sign-off's own check passed.
To see the share fail while the limit passes, we ran the script once by hand with the bumps 56 um apart::

    PASS 1000 VDD worst drop 13.47 mV (1.92 % of 0.70 V) at u_map_pipe.u_noc_if.noc_req_data\[43\]$_DFFE_PP_ VDD M1 49.8960 171.9900, 216 feed points
    FAIL 1000 VDD share 1.92 % (at most 1.8 %)

The same check failed on the new layout's sign-off folders before sign-off had written them.



- No whole sign-off ran on the new grid, so DRC, LVS, equivalence, gate simulation, the scan chains, the electrical and clock checks and the hand-off views are unchecked.
- Of our own checks only the IR drop and the clock layers ran.
- Revision 02 was not rebuilt on the new grid.
- Current density is not judged.

These points hold for that trial alone. The ready tree builds above carry the same grid, and the release ran the whole sign-off on it.

Held tree cells, later twins and hold at the ready port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial-3 left three faults: the tree's setup 0.03 ps under the 10 ps that the path should keep, the response registers up to 3.6 ps after the mean at FF, and the revision 02 patch slew.
The builds below were made from the placed database of release-1 with the flow of the commit named, at 8 threads, and read in the open timer on the extraction that equals sign-off's (`Correlation`_), at SS and FF at 1.0 GHz.

- trial-4 (flow of ea79406). The legalizer had moved group cells of the tree up to 17 um from the points that the script chose, and the select side had an OR2x6 that the complement side did not.
  The select side now has a NOR2x2 gate and an INVx4, the groups are INVx11, and every tree cell is held (FIRM) on the legal site next to its point.
  The tree's ends went from +10.0..+23.4 to +18.1..+24.5 ps of setup at SS, the group arrivals from a 9.3 to a 4.8 ps spread, and the true and complement trees met within 0.5 ps.
  The worst ready path moved to the control flop ``victim_unsent[1]`` at +6.2 ps, behind a hold BUFx2 (``hold53407``, 22.6 ps at SS) at its data pin, where FF hold without the pad read about +1.3 ps.
  The response registers on a clone of their feed driver still came 1.3 to 4.3 ps after the mean at FF.
- trial-5. Response registers that stay less than 20 ps ahead of the mean once hung move to a clone one level up. A clone placed at the registers' centre had 49 ps of input transition at the clock tree stage, over the 45 ps clock limit. The control flops read -17.1 ps, behind a hold BUFx2 at a data pin (``hold58907``) and one after the side buffer (``hold49508``).
- trial-6 (flow of 1d52818). The clone now stands beside the upper buffer. The moved registers came 40 to 45 ps ahead of the mean at SS and 14 to 20 ps at FF; two groups that read 15 ps or more ahead at the clock tree stage came 8.4 to 9.6 ps ahead at SS and -0.1 to +1.0 ps at FF once routed, so the threshold became 20 ps, with a guard that no moved register comes more than 45 ps ahead. The control flops read -11.1 ps, behind a hold buffer after the side buffer (``hold54216``). The hold repair then held every net behind the port except those into data pins, and a global route step made a hold BUFx2 at such a pin SLVT where it left under 15 ps of setup.

Release-2 ran ``make signoff`` on a clean checkout of 0c7acd5 with 8 layout threads; it stopped at global route on a property name and went on from there with abc0abc.
The flow and the ECO completed. On revision 01 the tree's ends read at least +17.8 ps of setup at SS and the response registers 9.2 to 47.9 ps ahead of the mean at SS and 0.5 to 22.0 ps at FF, so our clock tree check's window would pass.
The control flops missed: ``request_write_twin`` -16.2 ps and ``noc_req_write`` -15.7 ps of setup at SS, behind two hold BUFx2 at the data pin (``hold57266``, ``hold57273``) and one after the side buffer (``hold53224``), while FF hold without the data-pin pads read -4.4 ps on a short branch (``rebuffer21586`` to ``_1365_``) that the port's long path does not take.
The machine was replaced while its sign-off runs were under way, and its verdicts were lost with the build.

So every hold repair now holds the whole fan-out of ``noc_req_ready``, data nets included, and the corner rounds pad an end behind the port on the first pin of its shortest path that its longest path does not take, or at the data pin where the two share every pin but the start. The SLVT step went (4e88d58).

The ECO mapper of 1.3 had stopped on the release-1 layout with no free spare for an AOI21.
It now places first the gates that fit the fewest spare kinds, and spare buffers within 15 um of a tapped flop count as slots (50c6ff1).
On the d890f40 layout its cost fell from 63,412 to 14,566, but its own model still put 77 patch pins over 60 ps of transition, since the taps come from register bridge flops at x = 121 to 147 um while the read register sits at x = 47 um.
A tap radius of 25 um and a slew radius of 20 um left 84 to 87 pins over and were not kept.

Release-3 and the fast round's resizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release-3 ran ``make signoff`` on a clean checkout of 4e88d58 with 8 layout threads, on a new machine, so every stage was built again.
Both revision 01 levels gave SIGNOFF FAIL with 26 passed, failed on the electrical check alone::

    fail slew/func/SS: 2 pins over; worst rebuffer3045/A 0.0835 ns (at most 0.07), rebuffer3044/Y 0.08003 ns (at most 0.07)

``rebuffer3044`` was a BUFx12f of the setup repair driving 69 um to ``rebuffer3045``.
The fast corner round made it a BUFx2 to add hold delay elsewhere, in a session that loads only the FF library and so cannot see the transition at SS.
The hold repair of that round now runs as before, and every cell that it resized gets its master back; the pads that follow cover what that leaves (f4c7d28).
Rebuilding only the fast round and the finish stage on release-3's databases (``trial-7``), the cell kept its BUFx12f, and sign-off's slack and electrical checks passed at both grades.

At 1.0 GHz the ready path met its target on release-3, and trial-7 read the same:

=================================  ==========  ==========  ==========
Sign-off at 1.0 GHz, release-3     Setup SS    Hold SS     Hold FF
=================================  ==========  ==========  ==========
whole design                       +14.5 ps    +7.3 ps     +2.7 ps
296 tree ends (open timer)         +18.7 ps    +21.9 ps    n/a
``victim_send``                    +14.5 ps    +27.0 ps    +11.9 ps
``victim_unsent[1]``               +16.4 ps    +7.3 ps     +4.5 ps
``noc_req_write``                  +29.2 ps    +15.1 ps    +2.7 ps
``request_write_twin``             +29.0 ps    +15.5 ps    +3.0 ps
=================================  ==========  ==========  ==========

The control flops now keep 14.5 ps or more of setup at SS, so the hold change of 4e88d58 did what it was meant to, but two of them keep less hold at FF than the 4.7 ps of 1.3.
Their shortest and longest paths from ``noc_req_ready`` are one and the same path (through the side buffer, ``remap33543``, ``rebuffer10120``, a hold buffer that the setup repair placed at global route, and two AO32 gates), so any delay added there costs setup at SS about twice over.
We measured two remedies in the open timer on sign-off's parasitics: a BUFx2 SLVT pad at the data pins of ``noc_req_write`` and ``request_write_twin`` gave +10.8 and +11.0 ps of FF hold for +11.2 and +10.9 ps of setup, too close to the 10 ps floor, and LVT twins of the last gates of four control flops gave only +1.3 ps of hold for 7.3 ps of setup on ``noc_req_write``.
Neither went into the flow; the FF hold of the control flops stays open against the figure of 1.3.

Revision 02 on release-3 kept the 1.0 GHz setup (its pending row found nothing failing under it) and left 48 patch pins over the slew limit at SS, worst ``spare_90_aoi22/A2`` at 148.2 ps.
Its 900 MHz run was killed by the kernel for memory while a layout build and two trial sign-offs shared the machine.

The slew stage of the ECO took the nearest spare buffer within 12 um of a slow net's driver and moved every patch load to it.
Near the read register the nearest buffers were taken by the mapping itself, and a BUFx2 beside the driver then drove the whole length.
We changed the choice on release-3's revision 01 database and judged each variant with sign-off's electrical check:

==========================================================================  ===============  ===========
ECO slew stage                                                              Pins over 70 ps  Worst
==========================================================================  ===============  ===========
nearest buffer within 12 um of the driver (1.3)                             48               148.2 ps
free buffer with the lowest estimate over both halves, all loads move       33               84.7 ps
the same, only loads nearer to the buffer than to the driver move           27               87.7 ps
the same, or two free inverters of one cluster (kept, 92f91ea)              12               84.6 ps
the same, and each buffer may take all loads                                not judged       n/a
==========================================================================  ===============  ===========

Two of the 12 pins were the revision 01 pair above, which the fast round's change removes.
The last variant put 47 buffers into the patch and the mark comparison then missed setup by 24.7 ps at 1.0 GHz in the ECO's own timing, so it was dropped before sign-off.
What remains is two nets that the placement of the patch left long: ``sel0``, an AOI22 that drives an XOR2 28 um away with no free buffer or inverter pair between them (84.6 ps), and the broadcast of the load enable from one BUFx4 to five AOI22 inputs spread over 54 by 40 um (70.1 to 75.5 ps).

Release-4
~~~~~~~~~

Release-4 ran ``make signoff`` on a clean checkout of 92f91ea with 8 layout threads: the flow to GDS, sign-off of revision 01 at both grades, the ECO, sign-off of revision 02 at both grades, and every own check on both revisions.
Revision 01's final DEF has the same sha256 as trial-7's.
The verdicts::

    manghen_zns              SIGNOFF PASS manghen_zns: 28 passed
    manghen_zns_1ghz         SIGNOFF PASS manghen_zns_1ghz: 28 passed
    manghen_zns_eco1         SIGNOFF OPEN manghen_zns_eco1 (not signed off): 27 passed; open: electrical, goals
    manghen_zns_eco1_1ghz    SIGNOFF FAIL manghen_zns_eco1_1ghz (not signed off): 26 passed; failed: slack; open: electrical, goals

Revision 02 at 1.0 GHz failed its slack check only on a pending row that nothing failed under any more (``fail pending/setup/func/SS: nothing fails under the pending row``); its setup at SS was +13.6 ps.
Its electrical check is open on 10 patch pins over the slew limit at SS (worst ``spare_93_xor2/A``, 84.6 ps), as on the trial above, and its goals on the 8 connected tie-high cells that sign-off counts as added (the ``tool:`` row, tried again with the same result).

=====================================================  ===================  ===================  ===================  ===================  ===================
Figure                                                 Rev 01, 900 MHz      Rev 01, 1.0 GHz      Rev 02, 900 MHz      Rev 02, 1.0 GHz      1.3, rev 01
=====================================================  ===================  ===================  ===================  ===================  ===================
setup at SS                                            +125.5 ps            +14.5 ps             +124.6 ps            +13.6 ps             +84.7 / -26.3 ps
hold at SS / FF                                        +7.3 / +2.4 ps       +7.3 / +2.4 ps       +6.5 / +2.7 ps       +6.5 / +2.7 ps       +3.7 / +4.7 ps
sign-off IR, VDD / VSS                                 1.43 / 1.05%         1.59 / 1.17%         1.43 / 1.05%         1.59 / 1.17%         1.42 / 1.05%, 1.58 / 1.17%
own IR, VDD / VSS                                      1.40 / 1.53%         1.56 / 1.69%         1.42 / 1.53%         1.57 / 1.70%         1.57 / 1.41%, 1.74 / 1.56%
workload power                                         147.4 mW             163.6 mW             147.4 mW             163.6 mW             147.1 / 163.2 mW
=====================================================  ===================  ===================  ===================  ===================  ===================

On the ready path at 1.0 GHz, in the open timer on sign-off's parasitics of revision 01, the 296 tree ends read +18.7 to +26.5 ps of setup at SS and +21.9 to +28.6 ps of hold at SS, +19.0 to +29.1 ps at FF.
The worst setup is the control flop ``victim_send`` (+14.5 ps) and the worst hold at FF of the whole design is the control flop ``noc_req_write`` (+2.4 ps), then ``request_write_twin`` (+2.7 ps) and ``victim_unsent[1]`` (+4.3 ps); every end that ``noc_req_ready`` does not reach keeps at least +5.3 ps at FF.
The tree check passed on both revisions with a branch delay at SS of 134.5 to 140.7 ps from the port to the select pins, a spread of 6.2 ps (14.5 ps on trial-3).

Sign-off's worst VDD point stays on the completion macro (225.8, 29.9 um), whose row-end pair came with release 1.2, and its worst VSS point is at the north edge above slice channel 3 (218.4, 172.8 um).
Our script's worst VDD point is a clock buffer of the register block (``clkbuf_0_u_regs__01192_``, 60.1, 14.9 um) and its worst VSS point a cell of the dispatch unit at the west end of the channel between the macro rows (16.7, 115.6 um), where no row-end pair stands.
Both analyses read VDD under the 1.8% share at both grades on both revisions; our VSS figure rose from 1.56 to 1.69% at 1.0 GHz against 1.3 and stays under the 2% limit, which is all that VSS is held to.

Other figures against 1.3: standard cell area 12,063.3 um2 (12,172.6), SLVT share 16.75% with spares left out (12.65%, the clock tree's buffers are SLVT now), hold buffers 2,214 (2,301), register spread at SS and FF 54.1 and 42.0 ps (49.1 and 42.3), port register skew 36.3 ps (19.9 ps).
The ECO rerouted 219 nets (159 in 1.3) on M1 to M7 and V1 to V6, added, removed, resized or moved no cell (``make eco-layers``), and used 153 spare cells (113).

Own checks: 18 of the 21 that ``make signoff`` runs on the two revisions passed (SDC, floorplan, clock layers, scan shift, four-state reset, SLVT share, IR drop, hold buffers, the tree, the layer comparison and, on revision 01, the spare check).
Three failed, listed in ``signoff/pending``:

- ``check-clock-tree`` on both revisions: the register spread at SS is 54.1 ps against 50. The latest registers are ``evict_key_q`` and the NoC request control flops, all on one branch at 320.1 ps against a mean of 282.6 ps; the register bridge sits earliest at 266.0 ps. At FF the response registers' early arrival comes up to 0.9 ps after the mean. Sign-off's clock checks pass, with a port skew of 36.3 ps against 50.
- ``check-spares`` on revision 02: 153 spare cells used against the 120 that the check allows, because the new slew stage takes 34 buffers and inverters.

The late branch of the control flops is also why their setup at SS holds at +14.5 to +31.8 ps while their hold at FF is short: on the early clock they are caught about 27 ps after the mean at FF.
In sign-off's timing the branch runs through nine buffers, ``clkbuf_7_12__f_clk`` and ``clkbuf_leaf_186_clk`` last, to 290.3 ps at SS against a mean of 254.0 ps (the port skew check's worst register, ``noc_req_valid``, 36.3 ps of 50). The tree builder put it there; we did not bound its skew for this branch, and a build that does so has to trade the flops' setup at SS against their hold at FF and the spread.

``signoff run NAME --release`` then ran on each level of the same build, from a checkout of e0ffb80, which adds the sign-off record and the pending list and changes nothing that the build reads, each with an output folder of its own::

    manghen_zns              SIGNOFF PASS manghen_zns: 29 passed
    manghen_zns_1ghz         SIGNOFF PASS manghen_zns_1ghz: 29 passed
    manghen_zns_eco1         SIGNOFF FAIL manghen_zns_eco1 (not signed off): 28 passed; failed: electrical, goals
    manghen_zns_eco1_1ghz    SIGNOFF FAIL manghen_zns_eco1_1ghz (not signed off): 28 passed; failed: electrical, goals

The record check passed on all four against ``runs/signoff.csv``, and revision 02 failed only on its two pending items.
``make handoff`` wrote revision 02's views from the same build, and ``check-handoff-lef``, ``check-handoff-liberty`` and ``check-handoff-sdc`` passed (197 items, the SDC at both grades against the whole runs' reports; the model's worst FF hold at ``noc_req_ready`` read 2.35 ps against 2.69 ps flat at 1.0 GHz).
