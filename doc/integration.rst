MANGHEN-ZNS integration notes
=============================

MANGHEN-ZNS takes commands from the NVMe target on its west edge, issues zone appends to the backend on its east edge and takes their completions there, and fills and evicts map lines through the tile's NoC stop on its north edge.
Firmware configures it through the register port on the south edge.
The ports, word formats and registers are specified in MANGHEN-ZNS interface, and the sizes and budgets quoted here are derived in MANGHEN-ZNS plan.

Pins
----

=======  =====================================================================
Edge     Ports
=======  =====================================================================
north    ``noc_``, data bits 64j to 64j + 63 over slice group j, ``noc_req_ready`` at the
         middle of the edge, the other control pins and ``noc_req_addr`` within 16 um of it
west     ``cmd_``, ``disp_``
east     ``app_``, ``cpl_``
south    ``gc_``, ``reg_``, ``scan_``, ``clk``, ``rst_n``, ``por_n``
=======  =====================================================================

Pin counts and their placement along each edge are derived in MANGHEN-ZNS plan, Floorplan.
Release 1.6 moved ``noc_req_addr``, ``noc_req_valid`` and ``noc_req_write`` from over slice group 1 (x = 83 to 91 um) to x = 106 to 116 um, beside ``noc_req_ready``, so a tile laid out against the LEF of release 1.5 must take the new LEF.
Each partner should sit on the side of its port, because the port budgets leave no room for a route around the block.

NoC stop
--------

- Every request gets exactly one response beat, in request order, reads and writes alike.
- A write's response carries no data, and ``noc_rsp_data`` is not read for it.
- ``noc_req_addr`` is the 40-bit line key (volume and line number). Mapping it onto the DRAM map table, a 32-byte line for each key, is the NoC stop's job.
- A read request carries zero data.
- Requests accepted before a core reset of the block must still be answered after it. The block takes those responses once its tag sweep ends and drops them.
- If the NoC stop itself is reset and loses requests, the block must get ``por_n`` with it, because only ``por_n`` clears the block's count of owed responses.

Backend
-------

- An append asks for ``count`` blocks of the host write named by ``host_tag`` to be appended to ``zone``. The backend fetches the host data itself.
- The blocks of one append must land contiguously, from the start block that the completion reports.
- Every append gets exactly one completion, with the epoch and sequence copied from the append. The completion's zone field is not read.
- Completions can arrive in any order.
- The backend completes the host write itself from the host tag. The block sends nothing to the NVMe target for a write.
- A zone given to the block must be empty and hold at least ``ZONE_CAP`` blocks. The block never appends past the ``ZONE_CAP`` that held when it opened the zone.
- The epoch has two bits, so a completion held back across four core resets of the block would match again. The completion of an append must be delivered or discarded before the fourth core reset after that append.

NVMe target
-----------

- A command reads or writes 1 to 8 blocks within one 32 KiB line, so the target splits host commands at line boundaries.
- The host tag should be unique among the target's commands in flight, because the dispatch words of different reads can return in any order.
- A read gives one dispatch word for each run, in block order, with ``last`` on the final word. The words of one read never interleave with those of another.
- A run with physical entry zero is unmapped. What the target returns for it is the target's choice.
- A read that fails the command checks gives one error word. A write that fails them is reported only in the error queue, so firmware completes it toward the host.
- A read that overlaps a write in flight waits until that write retires, which is at least one backend round trip.
- A stalled ``disp_`` stops only reads.

Firmware
--------

Bring-up after power-on:

#. Hold ``por_n``, ``rst_n`` and ``reg_rst_n`` low together, with both clocks running.
#. Clear the map table in DRAM to zeros, which is what an unmapped entry reads as.
#. After release, the first register access completes when the tag sweep has ended.
#. Program ``VOL_LINES`` for every volume in use and ``ZONE_CAP``.
#. Push up to 32 empty zones through ``FREE_PUSH``.
#. Set ``ENABLE`` in ``CONTROL``.

While running:

- Pop ``ERROR_POP`` while ``ERROR_PENDING`` is set. A command error on a write must be completed toward the host by firmware. A completion error names the host tag of the failed write.
- Pop ``ZONE_POP`` while ``ZONE_PENDING`` is set, and finish each closed zone on the backend. A zone is reported only after every append given to it has retired, so no append to it is still on its way. A zone closed because no open zone had room for a write has fewer than eight blocks left.
- Keep the free list from running dry (``FREE_EMPTY``), because writes wait while it is empty.
- Keep the zone queue drained, because a closed zone's record waits in its entry for room in the queue, and writes that need an entry wait with it.
- Keep the error queue drained. A failed command waits in the intake stage for room in it and holds the commands behind it, and an error retire waits for room too and holds every later retire. ``ERROR_OVERFLOW`` counts the records that had to wait.

Core reset:

- Before a planned core reset, write ``FLUSH`` and wait for ``FLUSH_DONE``. Keep popping ``ERROR_POP`` and ``ZONE_POP``, and pushing free zones, while ``FLUSH_BUSY`` is set, because a record that waits for room holds the drain. Pop both queues empty after ``FLUSH_DONE`` and before the reset.
- A core reset clears the registers, the free list and the open zones. Firmware programs steps 4 to 6 again after every core reset, and finishes or reuses every zone that it pushed and has not seen reported, since the reset clears the open and closed entries and the zone queue.
- An unplanned core reset loses the dirty map lines. The map table in DRAM can then point at blocks already reported on ``gc_``, so firmware must recover the map of the affected volumes before garbage collection reclaims those zones.

Register port reset:

- A register port reset leaves the core untouched. An access that had reached the core is performed once, and one that had not is dropped, so firmware can't tell which happened to an unacknowledged access.
- To avoid a doubled ``FREE_PUSH`` or a lost pop, firmware resets the register port only between accesses, or checks ``FREE_COUNT`` and the queues afterwards.

Free-list low mark
~~~~~~~~~~~~~~~~~~

Revision 02 warns before writes stall on an empty free list. ``STATUS.FREE_LOW`` is set while ``FREE_COUNT`` is at most ``FREE_LOW_MARK``, and firmware refills the list when it sees the bit.
Revision 01 has neither the register nor the bit, and there firmware compares ``FREE_COUNT`` with a threshold of its own.

- Read ``ID`` after bring-up. Its low byte is the revision, 0x01 or 0x02.
- A core reset returns ``FREE_LOW_MARK`` to 4, and a register port reset leaves it. Firmware that wants another mark writes it after every core reset, together with steps 4 to 6 of the bring-up.
- Poll ``STATUS.FREE_LOW``, or compare ``FREE_COUNT`` with the mark, and push zones through ``FREE_PUSH`` while it is set, so that the list is refilled before it empties.
- Choose the mark from the zones that writes can take while firmware answers. A mark of 0 makes ``FREE_LOW`` equal ``FREE_EMPTY``, which comes too late to avoid the stall, and a mark of 32 or more keeps it set, because the list holds at most 32 zones.

Clocks and resets
-----------------

- ``clk`` runs at 900 MHz or, in the 1.0 GHz speed grade, at 1.0 GHz, and ``reg_clk`` at 100 MHz, asynchronous to ``clk``, both entering on the south edge. In scan shift both run at 100 MHz.
- Both grades are the same layout, GDS and netlist, signed off at each grade's core period. The grade sets the constraints that the top reads (see Hand-off views); the port budgets stay the same in picoseconds.
- The register bridge is proved correct with 7 to 11 ``clk`` edges in each ``reg_clk`` cycle. Against 100 MHz the 900 MHz grade gives 9 (8 to 10 as the edges drift) and the 1.0 GHz grade 10 (9 to 11), so both lie inside that range. A ``reg_clk`` slower than about 91 MHz at 1.0 GHz, or 82 MHz at 900 MHz, leaves it.
- Every register in the block uses a synchronous reset, so both clocks must run while any reset is asserted.
- If ``reg_clk`` stops while the core is reset, a register read can return the data of an earlier read. The acknowledge of a read that completed just before the reset stays in the register port's synchronizer and is taken by a later read. With ``reg_clk`` stopped across two core resets, the third read of ``STATUS`` returned the value of the first (``0x00000040``). Running both clocks through every reset rules this out.
- Each reset is synchronized inside by three flops and takes up to three cycles of its clock to act and to release.
- ``rst_n`` must stay low for at least four ``clk`` cycles (4.4 ns at 900 MHz, 4.0 ns at 1.0 GHz) and ``reg_rst_n`` for at least four ``reg_clk`` cycles (40 ns).
- ``por_n`` is synchronized in both domains, so it must stay low for at least four ``reg_clk`` cycles. At power-on it is asserted together with ``rst_n`` and ``reg_rst_n``.
- After a core reset ends, the tag sweep keeps the receiving ports' ready low and the sending ports idle for 256 ``clk`` cycles.
- ``scan_en`` is low in functional operation.

Scan
----

The block has 16 scan chains, stitched in the order of the clock tree once the tree is built, so that consecutive flops mostly share a leaf of the tree.
Chains 0 to 14 run on ``clk`` and chain 15 on ``reg_clk``, so no chain crosses a clock domain.

=======  ===========  ==========================================
Chain    Clock        Flops (release 1.1, commit d6d5d54)
=======  ===========  ==========================================
0 to 14  ``clk``      1,038 or 1,039 each, 15,578 in all
15       ``reg_clk``  90
=======  ===========  ==========================================

- ``scan_en`` high selects shift and holds every clock gate open. Both clocks then run at 100 MHz, and every port has 40% of the period outside the block.
- The scan flops have only an inverted output, so each flop inverts the bit that it passes on. A chain with an odd number of flops gives out the complement of what went in.
- The chain lengths follow the placement, so the tester takes them from the netlist of the release, not from this table.

Clock layers
------------

Every clock wire of the block above the final buffer stage lies on M5 to M7, apart from pin access, as the clock-layer report of the hand-off shows.
The same rule holds for the tile's clock tree up to the block's ``clk`` and ``reg_clk`` pins.
The block's LEF blocks M1 to M7 over its whole area, so the tile routes no signal across the block.

Every trunk keeps a rule of doubled spacing on M5 to M7 against coupling.
The 24 lane clock gates of the GC FIFO stand together in the north strip, and their gated trunks run side by side along it.
In earlier layouts one of them, or one of the dispatch FIFO's, met a neighbouring track of its own on M6 and dropped to M4 for 0.1 um.
The flow then routes such a trunk again without the doubled spacing, which puts neighbours at minimum spacing along its whole length, so that its delay can move with a switching neighbour; sign-off reads coupling as grounded capacitance and does not bound that.
A trunk is any clock net that drives a buffer, inverter or clock gate of the tree, whatever else it drives, and every data macro's clock buffer hangs on a trunk of its own.
In release 1.7, 658 of the 679 trunks keep the rule. The 15 nets that the clock stage makes after it gives the rule (the request delay stage, the response twins' delay buffers and clones) never had it, and six nets of the dispatch FIFO's gated trees, among them the four that the slow corner round gives a second driver, were routed again without it.

Every pin of the block's clock network meets the 45 ps clock transition at SS, TT and FF with the block's own tree; the worst, at the input of the way 1 tag macro's clock buffer, reads 39.7 ps at SS in release 1.7.
The tile's tree must bring ``clk`` and ``reg_clk`` to the block's pins under the same limit.

Timing and power at the boundary
--------------------------------

- The port budgets are those of MANGHEN-ZNS plan, Timing budgets, with a ``BUFx2_ASAP7_75t_L`` driving each input and 10 fF on each output.
- On ``noc_req_``, ``app_``, ``disp_`` and ``gc_`` the incoming ready loads the next beat in the same cycle, so it must arrive within its budget like any data input.

Supply
------

The block's grid ends in M9 straps, 2.0 um wide every 6.0 um, VDD and VSS alternating, and the tile feeds them from above.
The block's IR figures assume that the tile provides the following feed points, and the tile must provide them or better:

- Bumps or pads of 16 um on a 40 um grid, centred on the die, six columns by four rows.
- VDD and VSS alternating like a checkerboard, so that each pad has pads of the other net on its four sides.
- Each pad joined to every M9 strap of its net that it covers, over the pad's whole length.

With ideal supplies at these points sign-off reads 1.42% on VDD and 1.05% on VSS at the 900 MHz grade (147.1 mW), and 1.58% on VDD and 1.17% on VSS at the 1.0 GHz grade (163.2 mW), on the layout of release 1.3. Revision 02 reads the same at both grades. Our own IR script, which gives the cells more and the SRAMs less current than sign-off, reads at most 1.74% on VDD at 1.0 GHz on that layout.
That power takes each SRAM's Liberty power for the workload's activity plus the grade's macro power for IR analysis, 4 and 2 mW at 900 MHz and 4.45 and 2.23 mW at 1.0 GHz, so it lies above the specification's figures.
On release 1.2 the worst VDD drop at both grades was at the reorder buffer's completion macro in the south-east corner, which sits under a VSS pad 40 um from the nearest VDD pads.
The block's share of the 2% rule stays 1.8% on VDD at both grades, so the drop from the tile's supply to these feed points must stay within 0.2% of the supply at either grade.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed database that ``make signoff`` judges.
Release 1.2 is commit 5c7d35d, release 1.1 commit d6d5d54 and release 1.0 commit 745e779, and the views of each are those that ``make handoff`` builds from a clean checkout of it.
Release 1.1 supersedes 1.0: its layout carries a sixth of the hold buffers, and its timing models carry the derates in their arcs.
None of them is kept in the repository.

=====================================  ==============================================================================================================================
File                                   Content
=====================================  ==============================================================================================================================
``manghen_zns.gds``                    merged layout, the one that sign-off's DRC and LVS read; the SRAMs are empty cells
``manghen_zns.lef``                    abstract: outline, signal pins on their edges, M1 to M7 blocked over the whole block, VDD and VSS pins on the M8 and M9 straps
``manghen_zns_SS.lib``                 timing model at SS, 0.63 V, 100 C, mode ``func``, aged, with the SS derates in its arcs
``manghen_zns_FF.lib``                 timing model at FF, unaged, mode ``func``, for hold, with the FF derates in its arcs
``manghen_zns.v``                      routed netlist with the scan chains
``manghen_zns_pg.v``                   the same netlist with supply connections
``manghen_zns_SS.spef``                parasitics of the routed block, SS
``manghen_zns_FF.spef``                parasitics of the routed block, FF (the kit's rules hold one set of values, so both files are equal)
``manghen_zns_GRADE_MODE_CORNER.sdc``  constraints of the 900 MHz or 1.0 GHz grade (``900`` or ``1000``), mode ``func`` or ``shift``, at SS or FF
``clock_layers.rpt``                   clock wire above the final stage by layer, from the routed database
=====================================  ==============================================================================================================================

- Each SDC stands alone, in ps and fF. It defines both clocks, the derates of its corner with their reasons, the port delays as numbers and the exceptions of the crossing and the resets with their reasons.
  The port delays count from the clock arrival at the registers of the built tree at that corner, which the file's comments give, so that a port budget means the same as at sign-off.
- The long-life rules are applied by corner, and an SDC can't set a derate for one corner alone, so there is one SDC for each mode and corner, at each speed grade.
- Each model carries the derates of its corner's SDC in its arcs, late and early, on cells, SRAM access and wires, with the aging at SS.
  Its setup and hold constraints and its clock-to-output arcs follow the flat block as sign-off times it, derates included, within the tolerance of the Liberty check below.
- A top applies its own derates to its own cells and wires, and none to the block's instance.
  After its chip-wide ``set_timing_derate`` commands it sets the instance's cell delay derate to 1.0, early and late, since a derate applied to the instance would count the block's derates twice.
  The models of release 1.0 lack the derates in their clock-to-output arcs, so a top that reads them applies the block's derates to the instance as well.
- The FF model is for hold and takes no aging.
- Each model is written in a session that loads its own corner alone, because with both corners loaded the FF model would take the SS clock-to-output arcs and hide hold misses at the top.
  On revision 02 of release 1.3 the first entry of ``app_valid``'s rising clock-to-output table is 384.4 ps in the SS model and 223.2 ps in the FF model.
- Resets have no timing arcs in the models. They enter synchronizers, and their bound inside the block ignores clock latency.

The SRAM macros have a typical view only. Every figure in these views that rests on it, the model arcs through the macros among them, is an estimate.

Speed grades
~~~~~~~~~~~~

The block has two speed grades on one layout, 900 MHz and 1.0 GHz, and only the constraints differ between them.
The layout, abstract, netlists, parasitics and clock-layer report are written from the routed database alone, with no constraints read.
The timing models hold no clock period, because their setup, hold and clock-to-output arcs count from the clock edge.
We built each model once from the 900 MHz SDC and once from the 1.0 GHz SDC of its corner, and the two files were identical, so one model for each corner serves both grades.

A top of either grade reads the same models, netlists and SPEF, and the SDC of its grade for each mode and corner:

=========================================  =====================================  ======================================
Item                                       900 MHz                                1.0 GHz
=========================================  =====================================  ======================================
SDC files                                  ``manghen_zns_900_MODE_CORNER.sdc``    ``manghen_zns_1000_MODE_CORNER.sdc``
``clk`` period, mode ``func``              1,111 ps                               1,000 ps
Reset and crossing bound, both modes       1,111 ps                               1,000 ps
Scan budget on ``clk``, mode ``func``      444.4 ps                               400.0 ps
=========================================  =====================================  ======================================

- Every other port budget is that of MANGHEN-ZNS plan, Timing budgets, in the same picoseconds at both grades, because the neighbours' timing is frozen.
  At 1.0 GHz the NoC stop's 720 ps is 72% of the period.
- In mode ``shift`` both clocks run at 100 MHz at both grades, and only the reset and crossing bound follows the grade.
- The top applies the models as at 900 MHz, SS for setup and FF for hold, with the instance's cell delay derate at 1.0.

Release 1.7 is the current release. Sign-off passes revision 01 at both grades. At 1.0 GHz its worst path is ``noc_req_ready`` into the NoC request registers with +15.1 ps of setup at SS, which keeps the 10 ps that the plan holds back for noise between builds and later metal changes.
Revision 02 meets setup and hold at both grades (+15.7 ps on the same ready path at 1.0 GHz) and passes every electrical limit, but sign-off counts the spare tie-high cells that the change connects as added cells, so revision 02 is not signed off at either grade.
``make handoff`` writes revision 02's views by default; ``HANDOFF_REVISION=01`` writes those of revision 01.
Sign-off's whole runs of release 1.7 measured the following with each grade's constraints.

=====================  ====================  =========================  =====================
Revision and grade     Setup, ``func``, SS   Hold, SS / FF, both modes  Setup, ``shift``, SS
=====================  ====================  =========================  =====================
revision 01, 900       +126.1 ps             +7.0 / +5.8 ps             +943.8 ps
revision 01, 1000      +15.1 ps              +7.0 / +5.8 ps             +832.8 ps
revision 02, 900       +126.7 ps             +7.6 / +5.8 ps             +943.8 ps
revision 02, 1000      +15.7 ps              +7.6 / +5.8 ps             +832.8 ps
=====================  ====================  =========================  =====================

The worst hold slack is +5.8 ps at FF, on the NoC response input ``noc_rsp_data[155]``, and +7.0 ps at SS, on ``noc_rsp_data[237]``, on revision 01; on ``noc_req_ready`` our path report gives +9.4 ps at SS and at FF.
A top that times the block flat, from its netlist and SPEF, reaches the block's clock pin with its own tree and transition, so it can read hold a few picoseconds lower than the block alone does and must not take these figures as margin.

Three checks hold the views to the layout, each with a planted-fault twin that must fail:

==============================  ======================================================================================================================================================================
Check                           Holds
==============================  ======================================================================================================================================================================
``make check-handoff-sdc``      each SDC, read alone on the netlist and SPEF, gives the worst setup and hold slack of its grade's sign-off run within 0.5 ps and that run's core period and bounds, with no unmatched name and no unconstrained endpoint
``make check-handoff-liberty``  at each grade, each model, in a one-instance wrapper with the SDC's port delays and no derate on the instance, gives the port slacks of the flat block timed with the SDC's derates, within the tolerance below, and its pins equal the LEF's and the netlist's
``make check-handoff-lef``      the LEF's outline equals the die and every pin lies on the edge that the floorplan assigns
==============================  ======================================================================================================================================================================

In the Liberty check no port may show more than 1 ps more slack on the model than on the flat block, and the worst slack of each port group may be at most 8 ps lower on the model.
The model session scales each cell's delay tables and every wire resistance by the SDC's factors before it writes the model, and the delay calculation carries these a little beyond the factor, so the model errs on the pessimistic side.
On the layout of release 1.1 the check measured the following, where a port's gap is its slack on the model less that on the flat block.

======  =====  ===========  ============  ==================
Corner  Check  Worst, flat  Worst, model  Port gaps
======  =====  ===========  ============  ==================
SS      setup  53.96 ps     53.85 ps      -4.47 to -0.02 ps
SS      hold   9.94 ps      8.29 ps       -12.20 to +0.11 ps
FF      setup  196.72 ps    196.60 ps     -2.16 to +0.07 ps
FF      hold   5.25 ps      5.19 ps       -6.35 to +0.33 ps
======  =====  ===========  ============  ==================

At 1.0 GHz every gap was the same to 0.01 ps, at both corners and in every port group.
The largest losses are on the hold of a few data inputs (``cmd_data[63]``, ``cpl_data[27]`` and ``reg_wdata[24]`` at SS), which models written without derates show as well.
Models whose arcs lack the derates fail the check: on the layout of release 1.0 their outputs gained up to 80 ps of setup slack at SS and up to 19 ps at FF.
