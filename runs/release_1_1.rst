Release 1.1
-----------

Release 1.1 is commit d6d5d54, with the RTL of commit a90a7d1 and the testbench of release 1.0.
A clean checkout of it, with an empty build folder, ran ``make signoff``, ``make -j4 handoff``, the three hand-off checks, ``signoff run signoff/manghen_zns.toml --release`` and ``make worst-paths`` in that order, on 8 threads.

=====================================  ==========  ======  ================================================
Step                                   Result      Time    Note
=====================================  ==========  ======  ================================================
``make signoff``, flow and sign-off    pass        1796 s  SIGNOFF PASS, 28 passed, every own check passes
``make -j4 handoff``                   pass        182 s   every view of the hand-off written
``make check-handoff-sdc``             pass        152 s   8 worst slacks within 0.03 ps of sign-off
``make check-handoff-liberty``         pass        87 s    72 of 72 port groups and pin lists within limits
``make check-handoff-lef``             pass        0 s     1066 pins on their edges
``signoff run ... --release``          pass        1566 s  SIGNOFF PASS, 29 passed
=====================================  ==========  ======  ================================================

The planted-fault twins ``hold-buffers-bad``, ``check-scan-bad`` and the three ``check-handoff-*-bad`` targets then ran on the same build, and each saw its check fail.
The final netlist equals that of run hold-14, and no trunk was rerouted after detailed routing or after the ECO.
The sign-off run's own checks read::

    check-clock-tree   pass       7 s  (clk register skew 42.0 ps SS, 32.2 ps FF, limit 55.6 ps)
    clock-layers       pass       1 s  (clock trunks 760, every one on M5 to M7 apart from pin access)
    ir-drop            pass       4 s  (VDD 10.64 mV, 1.52 %; VSS 9.96 mV, 1.42 %)
    hold-buffers       pass       2 s  (2549 hold buffers)

Release 1.0 against 1.1, both from the whole sign-off run of a clean checkout, and the worst paths from ``make worst-paths`` on each final database, which uses the flow's extraction and reads a few ps below sign-off:

===============================================  ===========================  ===========================
Figure                                           1.0 (745e779)                1.1 (d6d5d54)
===============================================  ===========================  ===========================
hold buffers in the final netlist                14,888                       2,549
of them driving a scan input                     8,389                        65
standard cell area                               12,916.3 um2                 11,912.7 um2
power, workload at TT                            146.13 mW                    145.87 mW
of it standard cells / hold buffers              9.09 / 0.69 mW               8.82 / 0.48 mW
post-route ECO, cells changed / nets rerouted    2,404 / 4,703                20 / 40
setup slack, SS aged                             +29.8 ps                     +54.0 ps
hold slack, FF, func and shift                   +7.1 ps                      +4.4 ps
worst tag-to-data path, SS                       +36.0 ps, 5 hold buffers     +66.1 ps, no hold buffer
NoC response input, SS setup                     +62.9 ps, 214.5 ps inside,   +104.9 ps, 149.3 ps inside,
                                                 6 hold buffers               4 hold buffers
NoC request ready into its clock gate, SS        +19.0 ps                     +45.0 ps
register spread, SS / FF                         41.8 / 39.5 ps               42.0 / 32.2 ps
clock insertion, mean at SS                      281.3 ps                     297.8 ps
global route overflow                            5 edges                      1 edge
wire length                                      658,544 um                   652,729 um
===============================================  ===========================  ===========================

The worst setup path at sign-off is ``noc_req_ready`` into the NoC request clock gate in both releases, and the worst hold path at FF a scan link of the dispatch FIFO in 1.1 (``g_row[2].g_lane[0]``), a scan link of the window in 1.0.

The power split comes from sign-off's instance power table of each run, with the SRAMs left out; sign-off's total also adds the specification's macro power.
The release run's figures are in ``runs/signoff.csv``.
