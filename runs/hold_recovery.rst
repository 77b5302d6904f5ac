Hold-buffer recovery
--------------------

The final netlist of release 1.0 held 14,888 hold buffers against 15,669 registers, about 1,200 um2 of the 12,916 um2 of cells.
``make hold-buffers`` counts them with ``scripts/hold_buffers.py``: an instance counts when the hold repair named it ``holdN``, and each of its loads is sorted by pin kind.
The script reads the whole flat netlist and fails on one that has other than one module and one ``endmodule`` or a statement it can't parse, and ``make hold-buffers-bad`` shows it refusing a netlist cut short::

    hold buffers       14888
      BUFx2_ASAP7_75t_L        10791
      BUFx4_ASAP7_75t_L        4057
    loads of hold buffers
      scan input               8389
      data input               820
      SRAM pin                 122
      hold buffer              5064
      other pin                711

Most of them served the scan chains.
The chains were stitched by location after the first placement, before the clock tree existed, so neighbours in a chain hung from different leaves.
With the hold buffers taken out of the 1.0 tree-stage database, 4,080 scan inputs missed hold at FF and 2,800 more lay within the 5 ps margin.
A link within one leaf net has 10 to 20 ps of hold slack at FF, while a link between leaves loses the skew and the OCV of the clock paths that the two flops do not share.
The tree stage alone then put in 10,956 hold buffers, global route 1,820 and the ECO 1,969.

Changes kept
~~~~~~~~~~~~

- The clock tree stage stitches every chain again once the tree stands (``flow/scan_order.tcl``).
  It walks the tree from each clock port, takes the flops of each leaf net together in a nearest-neighbour walk, and goes on to the nearest group, where a group whose clock comes later than the one just walked counts 3 um further away for each ps.
  The walk is cut into 15 equal chains on ``clk`` and one on ``reg_clk``, the same lengths as stitched, and a synchronizer's first stage still never ends a chain.
  In the release 1.1 layout 14,260 of 15,653 links lie within a leaf net, and 65 hold buffers drive scan inputs.
  Walking the groups latest first, without regard to distance, gave 14,207 links within a leaf but 76 mm of chain wire against 46 mm by location, and 1,100 slew buffers on scan nets; the nearest-group walk gives 54 mm.
- The hold repair pads only the ends that miss the margin (``-hold_missed_only``).
  Its default also keeps delay in hand at ends that meet the margin: in one trial the repair at global route found 148 ends with a worst of -0.06 ps and put in 1,868 buffers.
- The first hold round at the tree stage and at global route keeps 120 ps of setup slack, so that the delay goes on the short branch of a path.
  In the 1.0 layout the worst tag-to-data path carried five hold buffers, 127 ps at SS, in front of ``wd_in[17]`` of ``g_way[0].g_slice[2]``.
  The short path they served runs from a NoC response register through the fill multiplexer into the same pin.
  With a 60 ps reserve the worst tag-to-data path still carried three or four, and with 120 ps it carries none.
- At global route, before hold is repaired again, every hold buffer whose removal leaves 15 ps of hold slack on each path through it is taken out, one at a time (``remove_excess_hold_buffers``).
  Such buffers were placed against the placement estimate or for a short path that setup repair later lengthened: one in front of a data macro stood on a path with 60 ps of hold slack.
  It took out 462 in run hold-14.
- The DC clock gates are barred from sizing, because they ask 75 to 85 ps of enable setup at SS against 45 ps for the others.
  ``noc_req_ready`` reaches the NoC request clock gate on the tightest input path, and the gate had been sized to ``ICGx8DC`` with 84 ps of setup.
- Setup is repaired up to 40 ps of slack at global route and in the ECO, since sign-off read the worst path 4 to 5 ps below the flow's own figure in 1.0.

Changes tried and not kept
~~~~~~~~~~~~~~~~~~~~~~~~~~

- NoC response registers ahead of the mean.
  In 1.0 a NoC response bit spent 214 ps at SS between the pin and its register, 189 ps of it in six hold buffers.
  The cause is hold against the 0 ps minimum input delay, which counts from the mean register arrival: the 256 response registers hang below the response clock gate's four-stage subtree, 7 to 16 ps after the mean at FF, and the launch and capture clock paths share little, so their OCV adds about 10 ps, which with the 10 ps uncertainty and the flop's hold comes to about 50 ps.
  Hanging the response gate one stage higher brought the registers ahead of the mean and removed most of those buffers, but put them 27 to 33 ps ahead of the mean at SS, and the register spread of the tree reached 72 ps against the plan's 55.6 ps.
  The plan holds the whole spread, earliest to latest, to 55.6 ps, and we did not move that limit.
  The response bits now take four or five hold buffers each (about 41 ps at FF, 110 to 135 ps at SS), sized to the miss, and their setup slack at SS is near 100 ps.
- SRAM clocks a stage earlier.
  Feeding every SRAM clock buffer one stage higher, or only those fed over a second buffer, cut the tree-stage hold buffers by 500, but the extra branches on the trunks made registers below them later and the spread reached 62 ps.
- A tighter skew aim for the tree builder (30 ps against 40) gave 64.6 ps of spread after routing.
- ``repair_timing -recover_power`` at global route raised the cell area to 12,015 um2, because it swapped thresholds and sizes upwards.
- Clock gates moved to the centre of their registers before the tree, to shorten the gated trunks.
  With a 20 um span as threshold 238 gates moved, the spread rose to 54.5 ps and the cell area to 11,968 um2.
  With 40 um, 207 moved, the insertion delay rose by 25 ps, and the GC FIFO's lane gates did not move, because they already sat at the centre of their registers.

Run record
~~~~~~~~~~

The trials ran the layout stages from a saved database of the run before, on the working tree of the commit named, and each row gives what it changed.
The router's and placer's results depend on the thread count, which differed between some rows.
Setup and hold are the flow's own figures after the ECO (extracted parasitics, SS aged and FF), the spread is the own clock tree check at SS, and the cell area is that of sign-off's figure, without fill and taps.

=======  ==========  =======  =================================================  ======  =======  ========  =======  =======  ======
Run      Base        Threads  Change                                             Hold    Cells    ECO       Setup    Hold     Spread
                                                                                 bufs    (um2)    cells /   (ps)     (ps)     (ps)
                                                                                                  nets
=======  ==========  =======  =================================================  ======  =======  ========  =======  =======  ======
route-3  deb5e22     8        release 1.0                                        14,888  12,916   2,404 /   +34.3    +7.0     41.8
                                                                                                  4,703
hold-1   b0f09d1     8        tree order (latest group first), 60 ps hold        3,434   n/a      n/a       n/a      n/a      40.5
                              reserve; tree stage only
hold-2   b0f09d1     6        tree order (latest group first), 60 ps hold        5,044   n/a      123 /     -21.3    +7.4     n/a
                              reserve, SRAM clocks a stage earlier                                232
hold-3   b0f09d1     7        hold-2 and the response gate a stage higher        4,499   n/a      109 /     +26.2    +7.2     n/a
                                                                                                  197
hold-4   b0f09d1     7        hold-3 and hold padded only where missed           2,655   12,064   19 / 37   +26.5    +5.0     71.7
hold-5   b0f09d1     7        hold-4 with the nearest-group walk                 2,860   11,901   14 / 25   -4.5     +5.1     69.4
hold-6   b0f09d1     7        hold-5 with the SRAM clocks as in 1.0              3,154   11,932   36 / 71   +4.6     +5.1     59.3
hold-7   b0f09d1     8        hold-6, DC gates barred, only second-buffer SRAM   2,493   11,877   39 / 77   +16.4    +5.1     75.6
                              clocks a stage earlier, new placement
hold-8   b0f09d1     7        hold-7 without the response gate change            2,860   11,913   27 / 54   +14.4    +5.1     63.3
hold-9   b0f09d1     8        hold-7 with a 30 ps skew aim for the tree          3,077   12,039   34 / 67   +2.3     +5.1     64.6
hold-10  b0f09d1     8        hold-8 with 40 ps setup reserve                    2,791   11,819   36 / 71   -10.7    +4.9     62.4
hold-11  b0f09d1     8        hold-10 with the SRAM clocks as in 1.0             3,135   11,915   10 / 20   +46.3    +5.1     47.2
route-4  f16676f     8        whole flow and ``make signoff``                    3,050   11,998   40 / 80   +43.4    +5.2     52.2
hold-12  f16676f     4        route-4 with ``-recover_power`` at global route    2,986   12,015   36 / 71   +49.7    +5.2     n/a
hold-13  f16676f     8        route-4 with excess hold buffers removed           2,646   11,965   55 / 110  +47.4    +5.2     38.9
hold-14  f16676f     8        hold-13 with a 120 ps hold reserve                 2,549   11,913   20 / 40   +48.5    +5.0     42.0
hold-15  f2b902e     8        hold-14 with clock gates moved (20 um span)        2,653   11,968   41 / 78   +59.1    +5.1     54.5
hold-16  f2b902e     8        hold-14 with clock gates moved (40 um span)        2,553   11,904   45 / 88   +60.2    +5.1     45.5
rel-1.1  d6d5d54     8        clean checkout, ``make signoff``                   2,549   11,913   20 / 40   +48.5    +5.0     42.0
=======  ==========  =======  =================================================  ======  =======  ========  =======  =======  ======

Tree-stage probes settled the spread: on the hold-7 placement at 8 threads the tree alone, before any repair, spread 72.0 ps with the response gate a stage higher, 40.8 ps without it, and 37.1 ps without the SRAM change as well.
Route-4 ran ``make signoff`` whole and gave SIGNOFF PASS with every own check passing, setup +50.6 ps and hold +4.8 ps, at 11,998 um2 of cells.
Hold-14 is the flow of commit f2b902e, which release 1.1 (run rel-1.1) ran: the clean checkout gave the same final netlist, and sign-off read setup +54.0 ps and hold +4.4 ps on it.
Routing the hold-14 global route again on 4 and 6 threads left no trunk below M5 either.
