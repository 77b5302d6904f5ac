Release 1.5
-----------

Release 1.5 mends three faults seen at the ports of release 1.4 and one in the clock tree's layer rule, lays out revision 01 again with them, and makes revision 02 again on that layout with the same ECO.

Port faults
~~~~~~~~~~~

- A zone's record was pushed to the zone queue in the cycle its entry closed, while an append given to that zone could still wait in the append output or skid register. This held for the full, least-room and error closes alike, so firmware could finish a zone before its last append reached the backend.
- A zone that filled before the error retire of one of its appends was reported at once without the failed flag, and the error retire then pushed nothing.
- A failed command left the intake stage whatever the error queue held, and the registers dropped a record that found the queue full, so that host command was never completed. An error retire's record was dropped the same way.

The zone entries now stay closed until the retire of the last sequence number given to them, and the error queue grants room against the records held and on their way in (MANGHEN-ZNS plan, Zones and Retire).
The change was reviewed from the plan and the specification before the layout (DR-34 to DR-41). Of its eight findings, the waiting bit of DR-34 was already how the RTL works, and the documents took the rest.

New tests in the testbench, written from the specification: ``zone_close`` (a full, a least-room and an error close, each with the zone's last append held on ``app_``), ``zone_failed`` (an error on the first, the filling and both appends of a zone that fills first) and ``error_queue`` (bursts of failed writes of each error code one a cycle against slow pops, and error retires into a full queue).
Sign-off takes twelve runs at most, so they run inside ``zones`` and ``errors``, and each can also run alone.

==================  ====================================================================  =========
Run                 On the RTL of release 1.4                                             Mended
==================  ====================================================================  =========
``zone_close``      16 errors: ``full close, neither append taken: ZONE_POP read          pass
                    80000200, expected 00000000``
``zone_failed``     17 errors: ``error on the filling append: ZONE_POP read 00000000,     pass
                    expected c0000301``
``error_queue``     42 errors: ``BAD_VOLUME burst: pop 8 gave 00000000, expected          pass
                    80030009``
``zones``           41 errors (the reference model's zone rules)                          pass
``errors``          ``10 of 10 failed writes accepted with the error queue full and no    pass
                    pop``
``random,seed=1``   ``ZONE_POP gave zone 0101, expected failed zone 0101``                pass
==================  ====================================================================  =========

All twelve runs pass on both revisions in Verilator and in the simulator.
The reference model follows the possible entry tables of a burst of writes that each fill a zone. Past 64 tables it stops following entry numbers and checks room, the free-list head, the failed flag and one report a zone, until the next drain. This happens once in ``zones`` and in both revision 02 ``registers`` runs.

Clock feeds of the data macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage fed a data macro's BUFx12f from the nearest leaf buffer's own net when the macro's pin lay within 20 um of that leaf.
That net then drove registers and a buffer stage, counted as a leaf, and got neither the trunk rule nor a judgement from the clock-layer report.
We rebuilt the release 1.4 database from 9e90150 (its build inputs are those of 92f91ea) and walked its clock nets: nine nets fed 14 of the 16 data macro buffers.
With a trunk defined as any clock net that drives a buffer, inverter or clock gate, the clock-layer report on that database counts 677 trunks, 9 of them with clock pins, and fails on six::

    FAIL clknet_leaf_174_clk                          9.19 um outside M5 to M7
    FAIL clknet_leaf_190_clk                          4.61 um outside M5 to M7
    FAIL clknet_leaf_194_clk                          4.46 um outside M5 to M7
    FAIL clknet_leaf_166_clk                          3.84 um outside M5 to M7
    FAIL clknet_leaf_182_clk                          3.71 um outside M5 to M7
    FAIL clknet_leaf_192_clk                          2.55 um outside M5 to M7

Every data macro buffer is now fed over a second BUFx12f beside the leaf, from the leaf's input net, which keeps the macro one stage behind the registers, and the flow and the report use the new definition of a trunk.
On the new layout the report counts 714 trunks, none with clock pins, all on M5 to M7 apart from pin access.

Build
~~~~~

Synthesis gave 47,701 cells (47,178 in 1.4) and 16,060 registers (15,671): 32 zone entries of a 9-bit sequence number and three state bits.

The first build stopped at the global route with 73 gcell edges over the adjusted capacity, against the 50 that the stage allows and the 29 of release 1.4.
Of the 146 edges in the congestion report, 97 lay within x = 200 to 240 um, y = 0 to 40 um, around the zone allocator, on its gated entry clocks and table nets. Its cell density there had not moved (30% in both builds), so its wiring had.
The zone allocator's cells now get two sites of padding on each side, where other cells get one: 17 edges after the global route's repairs.

Two stage scripts failed on the new placement and were mended: the scan order's chain walk stopped on a CKINVDCx16 that repair had put on a scan input, and the clock tree stage read the name of a feed net it had just destroyed.
The router left 0 markers.

Ready path at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~

Sign-off's slack check at 1.0 GHz on the first complete build read setup +1.2 ps and hold +5.1 ps; release 1.4 had +14.5 ps.
The worst end is ``noc_req_addr[16]``, a tree end. Against the same end on the 1.4 database, in the open timer on sign-off's extraction:

=================================================  ===========  ===========
Ready path to ``noc_req_addr[16]``, SS, 1.0 GHz    Release 1.4  Release 1.5
=================================================  ===========  ===========
reference register, late clock                     281.9 ps     274.7 ps
port to D pin                                      151.0 ps     162.9 ps
capture clock, early                               231.0 ps     217.5 ps
slack                                              +19.4 ps     +1.2 ps
=================================================  ===========  ===========

The tree's wires are longer: the request registers spread over x = 38.6 to 208.2 um where they lay within 51.2 to 186.0 um, and the root's net, a half and two quarters carry 3 to 5 fF more.
The clock to the request registers also comes 6.3 ps earlier against the reference than in 1.4.
A trial held the request registers and their selects to x = 51 to 186 um during global placement. Its tree's wires came back to the lengths of 1.4, but its worst ready end read -5.9 ps (``noc_req_data[142]``), and it was not kept.
The ready path therefore keeps less than the 10 ps that the plan asks for at 1.0 GHz; it is listed in ``signoff/pending``.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout of 26cac73 with 8 layout threads rebuilt both revisions and ran sign-off whole on the four levels and every own check, in about 2 hours 40 minutes on this machine (13:02 to 15:40)::

    manghen_zns              pass    3999 s  SIGNOFF PASS manghen_zns: 28 passed
    manghen_zns_1ghz         pass    3999 s  SIGNOFF PASS manghen_zns_1ghz: 28 passed
    manghen_zns_eco1         FAIL    4356 s  SIGNOFF OPEN manghen_zns_eco1 (not signed off): 27 passed; open: electrical, goals
    manghen_zns_eco1_1ghz    FAIL    4356 s  SIGNOFF OPEN manghen_zns_eco1_1ghz (not signed off): 27 passed; open: electrical, goals
    check-clock-tree         FAIL      14 s
    rev02:check-clock-tree   FAIL      12 s
    rev02:check-spares       FAIL       2 s
    5 of 25 failed

=====================================  ==============  ==============  ==============  ==============
Sign-off figure                        Rev 01, 900     Rev 01, 1000    Rev 02, 900     Rev 02, 1000
=====================================  ==============  ==============  ==============  ==============
setup SS (``noc_req_addr[16]``)        +112.2 ps       +1.2 ps         +112.5 ps       +1.5 ps
hold SS / FF                           +15.6 / +5.1    +15.6 / +5.1    +15.6 / +5.1    +15.6 / +5.1
setup, mode ``shift``, SS              +948.6 ps       +837.6 ps       +948.6 ps       +837.6 ps
slew at SS                             pass            pass            8 pins, 74.3    8 pins, 74.3
IR VDD / VSS                           1.40 / 0.96%    1.55 / 1.07%    1.40 / 0.96%    1.55 / 1.07%
power on the workload                  147.8 mW        164.0 mW        147.8 mW        163.9 mW
=====================================  ==============  ==============  ==============  ==============

The worst hold path is ``u_map_pipe.s2_tag[15]`` to ``s3_tag[15]`` at FF, and at SS ``format_seq[2]`` into an entry's last sequence register.
Revision 02's patch takes 97 gates, 6 flops, 10 slew buffers and 9 tie-high cells (122 spares, 153 in 1.4), changes 170 nets (116 new) and no cell, and touches M1 to M7 and V1 to V6.
Its eight pins over the slew limit lie on two nets: the inverter ``spare_14_inv_0`` drives the mark's bit 4 to a NOR2 and an AOI21 of other clusters (74.2 to 74.3 ps), and the QN of ``u_reg_bridge.acc_write`` drives the write tap unbuffered beside its scan and logic loads (74.3 ps).

Own checks, 18 of 21 pass. Against release 1.4: SLVT share 17.13% (16.75%), hold buffers 2,344 (2,214), our IR script 1.44 / 1.46% and 1.60 / 1.62% on revision 01 (1.40 / 1.53% and 1.56 / 1.69%), ready tree branch spread at SS 14.6 ps (6.2 ps).
The clock tree check fails on both revisions::

    clk      registers late    15824     256.2     274.9     306.4      50.2
    clk      response  late      256     217.9     248.4     264.7      46.7
    FAIL clk response window late: 10.3 to 57.0 ps ahead of the mean, window 0 to 50.0 ps
    FAIL clk register skew 50.2 ps over the limit of 50.0 ps
    FAIL clk response window early: -5.3 to 23.8 ps ahead of the mean, window 0 to 50.0 ps   (FF)

``signoff run signoff/manghen_zns_1ghz.toml --release`` on the same build, from a checkout of b38bdcf, gave ``SIGNOFF PASS manghen_zns_1ghz: 29 passed``, the record check among them.
Not done on this build: ``--release`` on the other three levels, and a cause for the response registers' window, which was not looked into.
