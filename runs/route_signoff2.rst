Second whole sign-off
---------------------

Run route-2 took the RTL of commit a90a7d1 through the flow of commit 935704f to GDS and ran ``make signoff`` whole, in both modes, with every own check and with ``--record``.
It differs from route-1 in the M9 mesh, the reserved port bits and crossing entries of the sign-off configuration, and the bench.
Sign-off ended in SIGNOFF FAIL with 25 checks passed, power and IR open::

    PASS  structure    7 of 7 items passed, 50 s
    PASS  crossings    8 of 8 items passed, 98 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  bench        16 of 16 items passed, 557 s
    OPEN  power        0 of 1 items passed, 675 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  mutants      2 of 2 items passed, 1168 s
            note: survivor 92 (control): rtl/zns_zone_alloc.sv:278: u_zone_alloc.least_close stuck at 0
            note: survivor 95 (control): rtl/zns_reg_bridge.sv:174: u_regs.acc_done stuck at 1
            note: survivor 107 (control): rtl/zns_map_pipe.sv:563: '!sweep_busy && ...' stuck at 1

The gate-level and record checks failed only on pending rows that no longer had a failure beneath them, and those rows were removed afterwards.
The same layout, rebuilt at commit 000f8cb, then gave SIGNOFF OPEN with 26 checks passed and only power and IR open, with the same figures to the last digit.

M9 straps of 2.0 um, the deck's maximum, need 1.0 um of spacing, since the LEF's spacing table asks for 1.0 um between wires over 1.0 um wide with 1.8 um of parallel run.
The first 2.0 um mesh had 0.7 um and broke 88 spacing rules at the grid stage; at 1.0 um spacing and a 6.0 um pair pitch the grid stage is clean and DRC passes.
The narrower mesh covers 67% of M9 rather than 81%, and our IR script moved from 1.46% to 1.47% on VDD and from 1.59% to 1.63% on VSS, because each 16 um bump now covers more straps.

The own clock-layer report fails on 4 of 814 trunks, all behind the dispatch unit's clock gates between y = 105 and 114 um, where the router steps a trunk across one M5 track by a short M4 jog::

    FAIL clknet_0_u_map_pipe_u_dispatch__01517_       0.58 um outside M5 to M7
    FAIL clknet_2_0__f_u_map_pipe_u_dispatch__01515_     0.19 um outside M5 to M7
    FAIL clknet_0_u_map_pipe_u_dispatch__01507_       0.10 um outside M5 to M7
    FAIL u_map_pipe.u_dispatch._01518_                0.10 um outside M5 to M7

Routing such trunks again inside the ECO, first and with M5 to M7 guides, for three rounds, left 4, 3, 2 and 2 jogged trunks, the last two with 1.44 and 1.34 um of M4. With a routing blockage on the jog's layer around each jog during its round, the counts of jogged pieces were 5, 6, 1 and 3. Neither converged, so neither step was kept. Stacks with pads 12 M6 tracks apart rather than 6 in the core grid alone left one trunk with a 0.10 um jog on M4, beside an SRAM's supply straps.
With the SRAM grid's stacks spread the same way, every trunk kept to M5 to M7, and a whole sign-off of that layout ended in SIGNOFF OPEN with 26 checks passed and only power and IR open (setup +29.8 ps, hold +6.3 ps).
It was not kept, for two reasons: the own IR script read 1.66% on VDD and 1.82% on VSS, against 1.47% and 1.63%, and the new clock tree put nine pointer registers of the GC port 20 ps behind all others, so that the own skew check failed::

    clk      registers late    15579     312.2     329.4     371.8      59.5
    FAIL clk register skew 59.5 ps over the limit of 55.6 ps

The late registers hang on a leaf three buffers below a BUFx16f leaf driver in the north strip, a branch the tree builder deepened there.
The jogs lie inside the bands of M8 straps, where the M5 to M8 stacks put M6 and M7 pads on the M5 straps every 0.384 um. We traced the first.
The jog of the first net lies at y = 107.004 um, on the M6 track of the pad at 106.997 to 107.051 um on the VDD strap at x = 133.011 um, so the router crossed the straps on M4 instead.
Route-1 had passed this report with the same stacks, so the jogs come with the placement of the new netlist and the router's choices there, not with the M9 change, which touches no layer below M8.

The three surviving control mutants were replayed beside the real logic over the whole bench with probes outside the project.
The least-room close empties an entry, so the mutant's scan state is cleared one cycle late with no effect; the bridge's early read-data load is overwritten before the register side takes it; and ``map_idle`` differs only while a reservation or a flush already holds STATUS.IDLE low.
No port or register differed, but no proof of equivalence was run, so they stay listed.

========================  ==============  ==============
Figure                    route-1         route-2
========================  ==============  ==============
DRC M9.W.5 markers        44              0
setup slack, SS           +26.4 ps        +27.8 ps
hold slack, FF            +7.0 ps         +7.1 ps
clock skew, clk           36.7 ps         40.4 ps
IR drop VDD / VSS         1.46 / 1.59%    1.47 / 1.63%
sign-off checks passed    19              25
========================  ==============  ==============
