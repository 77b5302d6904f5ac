IR drop at the row ends beside the map macros
---------------------------------------------

On the release 1.2 layout our own IR script (``make ir-drop``) read 1.83% on VDD at 1.0 GHz, above the block's share of 1.8%, while sign-off read 1.58%.
Between releases 1.1 and 1.2 the two had also moved in opposite directions at 900 MHz.
We took the release database and sign-off's reports of both grades and compared the two analyses term by term.

Why the two analyses differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both solve the same grid with the same resistances.
The script takes each layer's resistance per length from the platform and M8 and M9 at 0.01 kohm/um, which at the minimum widths are sign-off's 1.268 (M1) to 0.401 (M7 to M9) ohm a square, and 17.2, 11.8, 8.2 and 6.3 ohm a cut from V1 up.
Both feed the same 324 points a net and spread each instance's power over its own supply pins.
They differ in the current and, a little, in the sources.

=====================================  ===============  ===============  ===============  ===============
Current (mW)                           own, 900 MHz     sign-off, 900    own, 1.0 GHz     sign-off, 1.0
=====================================  ===============  ===============  ===============  ===============
standard cells                         59.4             9.9              65.9             10.9
of them in the north strip             7.9              2.2              8.8              2.5
map macros (16 data, 4 tag)            72.0             123.1            80.1             136.6
register files (2)                     4.0              14.0             4.5              15.5
total                                  135.4            147.0            150.5            163.1
=====================================  ===============  ===============  ===============  ===============

- The script sets each SRAM to the specification's macro power for IR analysis and nothing else. Sign-off adds that figure to the SRAM's Liberty power for the workload, so a register file draws 7.7 mW at 1.0 GHz against 2.23 mW in the script.
- The script's cells draw what the typical corner gives with default activity and placement parasitics, six times the workload's power. Clock buffers and the flops of the north strip weigh most.
- The script feeds each point with a 0.1 um source, sign-off with a 2 um square pin. With 2 um sources the script's solver reads 0.17 mV less at its worst point.
- With sign-off's instance power the script's solver reads 11.33 mV on VDD at 1.0 GHz at the completion macro, against sign-off's 11.06 mV. On VSS it reads 9.62 against 8.44 mV at ``clkbuf_6_9_0_clk`` (238.4, 156.6), and we did not find the reason.

So the two look at different places.
Sign-off's worst point is the completion macro (225.8, 29.9) at both grades, which the 1.2 grid mended, and its drop fell.
The script's register files draw too little to matter there (6.4 mV at that point at 1.0 GHz).
Its worst point is ``sram_clock_buffer_0`` (28.0, 160.65), where sign-off reads 7.9 mV.
At that point superposition gives 10.1 mV from the cells and 2.7 mV from the macros, so the script follows the cell power that 1.2 added, in a part of the grid that 1.2 left as it was.
We had no 1.1 database to measure the share of each change.
Note that on the release layout the point lies at the north end of slice channel 0, not beside the tag channel, where trial 2 of the 1.0 GHz grid had put it.

Cause
~~~~~

``sram_clock_buffer_0`` (BUFx12f) and its neighbours sit at the west end of the top row of slice channel 0, 2 um from D0.0.
The core M5 straps at x = 25.07 and 35.87 um fall inside the grids of D0.0 and D1.0, so the channel's rows hang on the one pair at x = 30.47 um, 3 um from their ends along the 18 nm rails.
That pair reaches M8 through two V5 to V7 stacks of 28 ohm at each VDD strap, and at 1.0 GHz the two at y = 160.7 um carried 127 uA each (3.6 mV).
Along the row the drop rose from 9.8 mV at the pair to 12.7 mV at the row end.
The M9 strap overhead is fed 45 um south, at the VDD bump at (22.2, 107.9), and the nearest VDD feed point to the east is 27 um away, because the bump above the channel is VSS.
The same holds in every slice and tag channel and in the rows between the core edges and the outer macros.

Fix
~~~

We screened changes on the release database with the script's solver at 1.0 GHz, regridding it with the pdn stage's commands (VDD, mV).

==================================================================  =========  ===========================
Grid                                                                own        own solver, sign-off power
==================================================================  =========  ===========================
release                                                             12.80      11.33
M8 every 5.76 um over the whole core                                12.08      11.24
stack pads six M6 tracks apart, core grid                           11.12      11.32
stack pads six M6 tracks apart, SRAM grid                           12.75      11.31
an M5 pair at each row end in the channels                          11.27      11.29
the same, and at the core edges beside the macro rows               10.43      11.29
==================================================================  =========  ===========================

The channel pairs alone moved the worst point to the rows west of D0.0 (6.5, 146.1), which the edge pairs also feed.
Closer stack pads would help more, but they were moved apart for the clock trunks, so we kept them.
The trial's pdn stage put an M5 pair at every row end beside a map macro, 2 um from the macro, and blocks M5 outside the macro rows while pdngen runs, so the map channel, the north strip and the logic band are unchanged.
Each macro row gets ten channel pairs and two edge pairs.
Slice channel 0 then has twelve stacks in its north end, and the busiest carries 74 uA.

Before and after
~~~~~~~~~~~~~~~~

The layout was built with ``make PNR_THREADS=8 ir-drop`` from the pdn stage of release 1.2, and sign-off ran ``--only power,ir`` at each grade.

========  =====  ====  ==============================================  ==========================================
Analysis  Grade  Rail  Release 1.2                                     Row-end pairs
========  =====  ====  ==============================================  ==========================================
own       900    VDD   1.65%, 11.52 mV, slice channel 0 (28.0, 160.7)  1.28%, 8.95 mV, north strip (44.7, 171.5)
own       900    VSS   1.39%, 9.76 mV, north strip (44.2, 173.3)       1.32%, 9.21 mV, north strip (45.3, 173.3)
own       1000   VDD   1.83%, 12.80 mV, slice channel 0 (28.0, 160.7)  1.42%, 9.94 mV, north strip (44.7, 171.5)
own       1000   VSS   1.55%, 10.84 mV, north strip (44.2, 173.3)      1.46%, 10.23 mV, north strip (45.3, 173.3)
sign-off  900    VDD   1.42%, 9.96 mV, completion macro (225.8, 29.9)  1.42%, 9.94 mV, completion macro
sign-off  900    VSS   1.09%, 7.60 mV, east edge (238.4, 156.6)        0.98%, 6.83 mV, north strip (207.8, 172.3)
sign-off  1000   VDD   1.58%, 11.1 mV, completion macro                1.58%, 11.0 mV, completion macro
sign-off  1000   VSS   1.21%, 8.44 mV, east edge (238.4, 156.6)        1.08%, 7.59 mV, north strip (207.8, 172.3)
========  =====  ====  ==============================================  ==========================================

The workload power was 146.9 and 163.0 mW, as on the release.
The feed points that the script writes are those of ``[power]`` in ``signoff/manghen_zns_layout.toml``.
``make ir-drop-bad`` still fails all four results (4.54% to 5.05%).

Cost
~~~~

============================================  ===============  ===============
Flow figure (1.0 GHz constraints)             Release 1.2      Row-end pairs
============================================  ===============  ===============
setup SS after the slow ECO                   -0.7 ps          -8.7 ps
failing ends, ``make timing-classes``         not run          102, all ``noc_req_ready``, -397 ps
hold SS / FF after the ECO                    +0.6 / +5.1 ps   +5.5 / +5.2 ps
post-route ECO at SS, cells / nets            90 / 180         463 / 909
global route overflow                         21 edges         32 edges
router markers                                0                0
grid markers                                  0                0
clock trunks on M5 to M7, with the rule       768, 763         760, 754
============================================  ===============  ===============

Sign-off's slack check at 1.0 GHz (``--only slack``) read the new layout otherwise than the flow::

    pass setup/func/SS 0.004303 ns (at least 0), noc_req_ready to u_map_pipe.u_noc_if.request_write_twin$_DFFE_PP_/D
    fail hold/func/SS -0.006264 ns (at least 0), noc_req_ready to u_map_pipe.u_noc_if.noc_req_data[244]$_DFFE_PP_/D; 9 of 33340 endpoints miss, by 0.02211 ns in all

At 900 MHz it read +115.3 ps of setup and the same hold miss, since hold does not depend on the grade.
The release had +0.4 ps of setup at 1.0 GHz and +2.9 ps of hold there.
In the failing path the input is referred to ``u_window.g_entry[33].mask[7]``, clocked at 254.5 ps, and the NoC request flop is clocked at 333.2 ps, 79 ps later, through the request gate and three buffer stages.
On the release the flow read setup 1.1 ps below sign-off, and here it reads 13 ps below, while its SS hold of +5.5 ps lies 11.8 ps above sign-off's, so the flow no longer foretells sign-off on this input.
We did not look into the cause.

Release 1.2 was rebuilt from its pdn stage in the same way and gave the same global route and -0.7 ps, so the flow repeats itself and the loss comes with the grid.
The grid does not reach the north strip, but every stage from global placement on came out different, and ``noc_req_ready`` took 171.9 ps inside the block where it had taken 158.0 ps.
The NoC response inputs fell from +37.9 to +2.0 ps of setup.
At 900 MHz the flow shows no failing end.
A second build with the channel pairs alone read 1.92% on VDD at 1.0 GHz in the script, at ``clkbuf_leaf_15_clk`` (5.7, 145.5) west of D0.0, and -23.1 ps.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No whole sign-off ran on the new grid, so DRC, LVS, equivalence, the scan chains and the hand-off views are unchecked. The workload did run on its final netlist in the power check.
- The new layout fails sign-off's hold at SS on ``noc_req_ready`` by 6.3 ps at both grades, so it can't be released as built. Setup passes by 4.3 ps at 1.0 GHz.
- Sign-off's clock checks (register spread and the response window) did not run on the new layout.
- Current density is not judged.

The row-end pairs were not kept: the trial layout failed hold, and release 1.3 rebuilt the layout with spare cells on the unchanged grid, where both analyses read under 1.8% on VDD (`Release 1.3`_).
