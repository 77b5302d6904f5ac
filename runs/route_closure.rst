Closure of power, IR and clock layers
-------------------------------------

The specification's macro power now names ``fakeregfile_128x64``, so sign-off's power and IR checks run.
On the route-2 layout, rebuilt at commit ae5fe36, they gave::

    PASS  power        4 of 4 items passed, 404 s
    FAIL  ir           1 of 2 items passed, 601 s
            fail drop/VDD: 2.7877 % (at most 2), 19.5 mV at u_reorder.u_completion.g_macro.u_macro (225.784, 29.904)
    figures: power_mw=146.28

Sign-off adds the specification's macro power to the power that each macro's Liberty gives for the workload's activity.
A data macro then draws 6.6 mW, a tag macro 4.6 mW and a reorder register file 7.0 mW, 137 mW in all, where the IR rule of the specification names 4 and 2 mW.
The worst drop lies on the two register files in the south-east corner.
The bump checkerboard puts a VSS bump over them and the nearest VDD bumps 30 to 45 um away, so their 10 mA each runs down thin M9 straps (0.4 ohm a square) and then through twelve M5 to M8 stacks a macro.
VSS, with its bump overhead, dropped 1.80%.

We judged grid changes at the grid stage, where the macros are placed and draw almost all of the power, with our IR script set to sign-off's macro power.
On the route-2 layout that script read 1.4 times sign-off's drop on VDD and 1.3 times on VSS, with the worst point in the same place, so it served to rank the changes.

==========================================================  =======  =======
Grid, at the grid stage                                     VDD      VSS
==========================================================  =======  =======
route-2: M8 every 5.44 um, stack pads 6 M6 tracks apart     24.6 mV  15.0 mV
stack pads 12 tracks apart                                  30.9 mV  19.0 mV
M8 every 3.2 um                                             13.0 mV  9.2 mV
M8 every 3.2 um, pads 12 tracks apart                       16.9 mV  13.0 mV
pads 12 tracks apart, SRAM straps every 1.08 um             22.5 mV  11.4 mV
M8 every 3.2 um, pads 12 tracks apart, SRAM straps 1.08 um  13.3 mV  7.8 mV
==========================================================  =======  =======

The stacks matter as much as the mesh: spreading their pads alone raised the drop by a quarter.
Denser M8 gives each macro more stacks and the current more parallel M9 straps, and denser SRAM straps give each register file twice the stacks again.

The clock-layer report had failed on trunks that cross an M5 strap pair inside an M8 band on M4, because the stacks' M6 and M7 pads stood six tracks apart there.
Pads twelve tracks apart had cleared those jogs in the route-2 trials but broke the own register spread (59.5 ps against 55.6 ps): nine GC port pointer registers hung below two BUFx4 stages in the north strip, 20 ps later than the rest once routed.
With BUFx4 left out of the tree the same grid gave a spread of 37.9 ps, every trunk on M5 to M7, and +17.6 ps of setup at the ECO.

Both grid changes together left one trunk of a GC port clock gate with a 0.10 um M4 piece in the north strip, away from any supply stack.
There three gated trunks crowd the same few M6 tracks, and the router joined two pieces of one trunk on neighbouring M6 tracks through M4, because their cuts to M5 would have stood closer than the cut spacing.
Routing that trunk again with its spacing rule gave the same piece twice. Routed again without the doubled spacing, it kept to M5 to M7.
The flow now reroutes any such trunk that way after detailed routing and after the ECO, for two rounds at most; in this layout one trunk needed one round.

A fourth grid, M8 every 3.2 um with the stack pads six tracks apart, left five trunks on M4, 23 overflowing edges and +11.6 ps of setup at the ECO, and was not kept.

==========================================  ===============  ===============  ===============
Figure                                       route-2          BUFx4 out,       route-3
                                                              pads 12 tracks
==========================================  ===============  ===============  ===============
sign-off IR drop, VDD / VSS                  2.79 / 1.80%     not run          1.80 / 1.19%
own IR script, VDD / VSS                     1.47 / 1.63%     not run          1.56 / 1.43%
trunks off M5 to M7                          4 of 814         0 of 749         0 of 749
own register spread, clk, SS                 44.8 ps          37.9 ps          41.8 ps
setup at the ECO, SS                         +24.8 ps         +17.6 ps         +34.3 ps
hold at the ECO, FF                          +7.8 ps          +7.0 ps          +7.0 ps
global route overflow                        5 edges          not read         5 edges
==========================================  ===============  ===============  ===============

Run route-3 took the RTL of commit a90a7d1 through the flow of commit deb5e22 to GDS and ran ``make signoff`` whole, with every own check and with ``--record``::

    PASS  power        4 of 4 items passed, 589 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  routing      5 of 5 items passed, 926 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 1199 s
    SIGNOFF PASS manghen_zns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: scan shift through 16 chains, four-state reset, SLVT share 7.06%, outline 240.03 x 171.45 um at 52.01%, register spread 41.8 ps at SS and 39.5 ps at FF, SDC derates, clock layers and IR.
The worst setup path at the slow corner, aged, is the tightest input of the plan, ``noc_req_ready`` into the NoC request clock gate::

    Startpoint: noc_req_ready (input port clocked by clk)
    Endpoint: u_map_pipe.u_noc_if.u_request_gate.u_icg (rising clock gating-check end-point clocked by clk)
                              0.7200    1.0328 ^ input external delay
     2   12.0177    0.0170    0.0206    1.0614 ^ input103/Y (BUFx12f_ASAP7_75t_SL)
     1    1.3212    0.0143    0.0334    1.0948 ^ remap49496/Y (OA21x2_ASAP7_75t_SL)
     1    9.1304    0.0222    0.0217    1.1165 ^ rebuffer49562/Y (BUFx6f_ASAP7_75t_SL)
                    0.0265    0.0054    1.1219 ^ u_map_pipe.u_noc_if.u_request_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
                                        1.1517   data required time
                                        0.0298   slack (MET)

The worst hold path at the fast corner is a scan connection between two window entries, whose gated clocks share the tree down to a leaf buffer::

    Startpoint: u_window.g_entry[51].mask[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_window.g_entry[50].mask[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     2    1.3198    0.0144    0.0293    0.1813 v u_window.g_entry[51].mask[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0144    0.0001    0.1814 v u_window.g_entry[50].mask[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                              0.0100    0.1867   clock uncertainty
                             -0.0172    0.1695   clock reconvergence pessimism
                              0.0048    0.1742   library hold time
                                        0.0071   slack (MET)

The three control mutants that survived route-2 survive here too, within the bar of the mutation check.
