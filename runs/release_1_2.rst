Release 1.2
-----------

Release 1.2 is commit 5c7d35d: one layout, one GDS and one netlist, signed off at 900 MHz and at 1.0 GHz.
A clean checkout of it, with an empty build folder, ran ``make signoff``, ``make -j4 handoff``, the three hand-off checks and ``signoff run signoff/manghen_zns.toml --release`` in that order, on 8 threads.
Commit d8e3b03 then emptied the pending list, which changes no input of the layout, and ``signoff run signoff/manghen_zns_1ghz.toml --release`` ran on the same build.

=========================================  ==========  ======  =====================================================================
Step                                       Result      Time    Note
=========================================  ==========  ======  =====================================================================
``make signoff``, flow, both grades        see note    2665 s  900 MHz: SIGNOFF PASS, 28 passed; 1.0 GHz: SIGNOFF FAIL, 27 passed
every own check in ``make signoff``        pass                9 of 9
``make -j4 handoff``                       pass        262 s   17 views, the SDC of each grade, mode and corner among them
``make check-handoff-sdc``                 pass        265 s   48 passed, both grades
``make check-handoff-liberty``             pass        149 s   144 passed, both grades
``make check-handoff-lef``                 pass        1 s     5 passed
``signoff run ... manghen_zns.toml``       pass                SIGNOFF PASS, 29 passed, the record check among them
``--release``
``signoff run ... manghen_zns_1ghz.toml``  pass        25 min  SIGNOFF PASS, 29 passed, the record check among them, on the build
``--release``                                                      above with the pending list of d8e3b03
=========================================  ==========  ======  =====================================================================

The 1.0 GHz run of ``make signoff`` passed every check but one item, and that item was the pending list itself::

    fail pending/setup/func/SS: nothing fails under the pending row manghen_zns_1ghz:slack:setup/func/SS: remove the row

The row had listed the ``noc_req_ready`` miss that the flow's own timing still showed (-0.7 ps); sign-off read +0.4 ps, so the row was removed.

Sign-off figures, release 1.1 against 1.2, from the whole runs above, and the worst paths from ``make worst-paths`` (flow extraction, 1.0 GHz constraints):

===============================================  =====================  =====================  =====================
Figure                                           1.1 (d6d5d54)          1.2 at 900 MHz         1.2 at 1.0 GHz
===============================================  =====================  =====================  =====================
setup slack, SS aged, ``func``                   +54.0 ps               +111.4 ps              +0.4 ps
hold slack, SS / FF, both modes                  +9.8 / +4.4 ps         +2.9 / +4.0 ps         +2.9 / +4.0 ps
setup slack, ``shift``                           +953.3 ps              +946.9 ps              +835.9 ps
port register skew, SS                           15.6 ps (limit 55.6)   25.5 ps (limit 55.6)   25.5 ps (limit 50)
standard cell area                               11,912.7 um2           11,976.6 um2           same layout
power, workload at TT, of it standard cells      145.87 / 8.82 mW       146.96 / 9.91 mW       163.07 / 10.93 mW
IR drop, VDD / VSS (sign-off)                    1.79 / 1.11%           1.42 / 1.09%           1.58 / 1.21%
IR drop, VDD / VSS (own script)                  1.52 / 1.42%           1.65 / 1.39%           1.83 / 1.55%
register spread, SS / FF (limit 50 ps at 1.2)    42.0 / 32.2 ps         42.4 / 29.5 ps         same
NoC response registers ahead of the mean, SS     7 to 16 ps behind      14.5 to 37.6 ps        same
hold buffers (``make hold-buffers``)             2,549                  2,174                  same
post-route ECO, cells / nets, then SS round      20 / 40                106 / 222, 90 / 180    same
SLVT share                                       10.16%                 15.83%                 same
synthesis cells                                  46,096                 46,954                 same
clock trunks on M5 to M7                         760 of 760             768 of 768             same
===============================================  =====================  =====================  =====================

Standard-cell power rises by 1.1 mW at 900 MHz: about 300 data selects on the NoC request register, the ungated response capture register and the SLVT share the 1.0 GHz repair took.
The SS hold slack of 1.1 is taken from its sign-off figures; it is now the binding hold corner, on ``noc_req_ready`` (+2.9 ps) and ``noc_rsp_data`` (+4.0 ps at FF).

Run zero against 1.2 at 1.0 GHz, by class of run zero:

==================================  ==========================  ==========================================
Class                               Run zero (1.1 layout)       1.2 (sign-off; flow where noted)
==================================  ==========================  ==========================================
tag to data macro                   106 ends, -40.0 ps          pass; worst +25.7 ps (flow)
registers to macros                 41 ends, -36.1 ps           pass
``noc_req_ready``                   6 ends, -64.1 ps            pass; worst +0.4 ps, into ``noc_req_data[215]``
registers in ``u_regs``             9 ends, -34.1 ps            pass
other inputs (``disp_ready``)       7 ends, -25.7 ps            pass
NoC response inputs                 11 ends, -31.6 ps           pass; worst +37.9 ps, 3 hold buffers (flow)
registers in ``u_window``           4 ends, -26.0 ps            pass
outputs                             3 ends, -22.2 ps            pass; worst +50.8 ps (``noc_req_data[57]``)
registers in ``u_zone_alloc``       5 ends, -20.2 ps            pass
registers in ``u_hold_queue``       8 ends, -13.1 ps            pass
tag macro to registers              1 end, -1.6 ps              pass
==================================  ==========================  ==========================================

The own checks of the sign-off run read::

    check-clock-tree   pass   (clk register skew 42.4 ps SS, 29.5 ps FF, limit 50 ps; response window 14.5 to 37.6 ps ahead at SS)
    clock-layers       pass   (clock trunks 768, every one on M5 to M7 apart from pin access)
    ir-drop            pass   (900: VDD 1.65%, VSS 1.39%; 1000: VDD 1.83%, VSS 1.55%)
    hold-buffers       pass   (2174 hold buffers)
    check-slvt         pass   (15.83%)

``make mutant-proofs`` on this RTL proved mutants 92, 106 and 95 equal to the RTL and saw controls 2 and 4 fail, as they must.
The 1.0 GHz margin on ``noc_req_ready`` is thin: the flow's own timing reads that path 1 ps below sign-off, and at SS its shortest branches need hold pads that its longest can't take at 1.0 GHz, as the record of the 1.0 GHz speed grade gives.

At 1.0 GHz the mutation run of the release left four control mutants alive, 92, 95, 101 and 106, and kept its bars.
Mutant 101 (``read_advance`` stuck at 1 in the window's issue lap) survived only that run's draw; it has no proof and no catching test yet, and is listed as open.
