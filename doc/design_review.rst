MANGHEN-ZNS design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and reported only faults that they could show with a failing case.
The first review gave DR-01 to DR-11. The revised plan was reviewed again in the same way and gave DR-12 to DR-16.
The spare cells of revision 01 and the metal-only change of revision 02 were reviewed in the same way and gave DR-22 to DR-24.
The change that holds a closed zone's entry until its appends retire, and makes failed commands and error retires wait for room in the error queue, was reviewed in the same way, from the plan and the specification, and gave DR-34 to DR-41.
The layout changes of release 1.6 (NoC control pins, ready tree drivers, the request registers' clock, the response twins' delay buffers and the corner rounds' hold pads) were reviewed in the same way, from the plan, the run records and the layout scripts, and gave DR-42 to DR-49.
The clock slew changes of release 1.7 (the place of the SRAM clock buffers and the response clones, the second drivers of the slow corner round and our clock slew check) were reviewed in the same way, from the plan, the run record and the scripts, and gave DR-50 to DR-55.
The plan was fixed for every finding, and MANGHEN-ZNS plan describes the design as fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - Retire read the reorder macros only after the previous update had advanced the head, so updates ran once every four cycles. A done bit still set could also request its slot twice.
     - high
     - The reorder unit prefetches up to two slots ahead into a two-entry retire queue and clears the done bit at the request.
     - ``test=workload``, assertion that no slot retires twice
   * - DR-02
     - An overwrite of eight mapped blocks puts eight words on the one-word ``gc_`` port, so such updates run once every eight cycles.
     - high
     - None at the port, because a 32-bit displaced location has no room for a run length. The goal is defined on 4 KiB random reads and writes that replace one entry each, the plan gives the port-bound rate for other mixes, and a retire is granted only with room for eight GC words.
     - ``test=workload`` (goal), ``test=fifo`` (port-bound rate of overwrites)
   * - DR-03
     - A write that found the window full stalled the command port for a backend round trip, and every read hit behind it waited too.
     - high
     - A two-entry write wait buffer that later reads pass. A read overlapping a waiting write is held on the sequence that write will take.
     - ``test=window`` (window full, read hits within seven cycles)
   * - DR-04
     - A 32 KiB read of a line written by eight one-block writes needs eight dispatch words, one a cycle.
     - high
     - Run coalescing, and a read is granted only with room for eight dispatch words. The plan gives the rate for reads of r runs.
     - ``test=fifo`` (reads of eight runs with ``disp_ready`` low)
   * - DR-05
     - A dirty line evicted and refilled before its write reached DRAM came back stale, losing every update since its last fill. Line 0 of every volume also fell into one set.
     - high
     - One response for each NoC request in request order, a two-line victim buffer that holds each eviction until its write response, a blocking miss so that no fill is requested while a write of its line is unanswered, and a set index that folds in the volume.
     - ``test=thrash`` (one set, dirty evictions, NoC model that delays writes)
   * - DR-06
     - The limits allowed 156,000 cells, and sign-off alone would time SS with plain OCV, so a pass would not show the aging rule.
     - high
     - ``size_ratio`` 1.0 makes 104,000 the ceiling. The aging derate and the 45 ps clock transition stand in the SDC by corner role and are held by a project check, because raising the general derate would also age hold at the fast corner.
     - SDC check and its failing copy (``make check-sdc``, ``make check-sdc-bad``), sign-off electrical checks at every corner
   * - DR-07
     - A registered ready on a sending port makes the sender repeat a beat taken at the edge, so an append would be issued twice.
     - high
     - The incoming ready drives the output register's load enable in the same cycle through clock gates. ``noc_req_ready`` is then the tightest input, with 361 ps to reach about 300 flops.
     - ``test=random`` (random ready on all four sending ports, assertion against doubled or lost beats), placed timing
   * - DR-08
     - After a core reset alone slot 0 is reused, so a completion issued before the reset lands on a new write, and a cut-short fill is installed under the next miss's tag. Dirty lines lost at the reset leave DRAM pointing at blocks already reported on ``gc_``.
     - high
     - A two-bit epoch in appends and completions and a count of owed NoC responses, so stale completions and responses are dropped and counted. A flush writes back every dirty line before a planned reset, and the specification states that an unplanned one loses them.
     - ``test=resets`` (completions and a fill delivered after the reset), ``test=flush``
   * - DR-09
     - A completion with an error status retired as a success, so the map pointed at a meaningless location and live blocks went out on ``gc_``.
     - high
     - An error retire leaves the map and ``gc_`` untouched, releases its held reads onto the old mapping, closes the zone and records host tag and status.
     - ``test=errors`` (error completion in mid-burst with held reads)
   * - DR-10
     - Retire-first arbitration under a steady write stream starved a released read, and after 64 more retires the wrap compare read "not passed" again, so the read was never dispatched.
     - high
     - The arbiter alternates between a waiting retire and a waiting read, and the first pass latches a released flag in the hold entry.
     - ``test=window`` (held read behind 300 retires, bounded wait)
   * - DR-11
     - The macro area was taken from Liberty (12,930 um2). The LEF outlines give 13,204 um2, so the planned core started at 52.7%.
     - low
     - Figure corrected to about 236 by 168 um, recomputed at the first synthesis.
     - floorplan check (``make check-floorplan``) at the floorplan and after placement
   * - DR-12
     - With the window full and a write waiting, a read held on that write is WINDOW_DEPTH ahead of the retire pointer. A one-bit wrap compare takes that distance as passed and releases the read at once onto the old mapping.
     - high
     - Internal sequences carry two lap bits above the slot. The ports keep one wrap bit.
     - ``test=window`` (full window, two waiting writes, reads on each); protocol models with one lap bit fail
   * - DR-13
     - The FIFO room check counted only words already queued, so two reads granted in consecutive slots both saw room and together overflowed the dispatch FIFO. Retires could do the same on ``gc_``.
     - high
     - Each grant reserves eight words until its count is known, a grant needs eight free words after reservations, and both FIFOs are 24 words.
     - ``test=fifo``, FIFO overflow assertion
   * - DR-14
     - A flush could walk the sets while appends were still in flight, so writes retiring after the walk left dirty lines and ``FLUSH_DONE`` came too early. A planned reset then lost them.
     - high
     - The flush blocks commands and waits for the wait buffer, window and hold queue to empty and the map pipe to idle before it walks, then waits for every owed NoC response.
     - ``test=flush`` (flush with writes in flight)
   * - DR-15
     - Every open zone had fewer blocks left than an eight-block write needs and no entry was empty, so the write could never issue, and since writes issue in order all writes stopped.
     - high
     - When no open zone has room and none is empty, the open zone with the least room is closed and reported and its entry refilled from the free list.
     - ``test=zones``
   * - DR-16
     - The epoch and the owed count were cleared whenever both resets were asserted together, as at power-on. A system reset that asserts both in operation clears them while completions and responses are still owed, so a stale completion or NoC response is taken as current.
     - high
     - A power-on reset input ``por_n`` is the only reset that clears the epoch and the owed count. It changes the block's port list, and this architecture change was itself reviewed against the same cases.
     - ``test=resets`` (overlapping resets with a fill and an append outstanding); protocol model with overlapping resets taken for power-on fails
   * - PM-1
     - The two-bit epoch comes round after four core resets, so a completion that the backend withholds across four resets carries the current epoch again and is taken as current, putting a wrong location in the map.
     - high
     - Four counts of appends owed a completion, one for each epoch value and cleared only by ``por_n``. After a core reset onto an epoch whose count is not zero, appends wait and completions of that epoch are dropped as stale until the count is zero.
     - protocol model without the guard fails; directed run with one completion withheld across four core resets
   * - PM-2
     - A read waiting in the hold decision stage, while its write retires and the retire pointer moves on by half the sequence space, is then held on a write that has already retired.
     - low
     - None at full size: at most WINDOW_DEPTH + 2 writes retire during such a wait, against half the sequence space of 2 x WINDOW_DEPTH. The case shows only in the model's window of two.
     - protocol model without the match latch fails at window 2; the bound is argued in MANGHEN-ZNS plan, Protocol models
   * - DR-22
     - About 110 spare scan flops with their clock and scan pins tied: the scan stitch stops on a flop with no clock, the clock tree stage's chain order stops on flops that no tree reaches, and the floorplan, scan shift and clock tree checks fail on flops outside every chain and tree, so revision 01 never builds.
     - high
     - Spare flops are clocked by ``clk``, take ``scan_en`` and join the tree and the chains like every flop, and only their D input is tied. A change rewires only that input and the output loads.
     - own floorplan check; own scan shift and clock tree checks and sign-off equivalence of both revisions
   * - DR-23
     - Copying the resynthesized cones of the changed read-register bits rebuilds the zone queue's 32:1 and the error queue's 8:1 read muxes behind each of seven bits, about 350 gates with about 140 AOI22, against about 110 AOI22 in all the spares.
     - high
     - The patch is computed at the existing D pins of ``misc_read``, beside the old mux: 76 gates and 6 flops.
     - sign-off equivalence of revision 02 against its resynthesized and its patched RTL; spare use in the ECO record
   * - DR-24
     - An xp33 or xp5 spare gate reaches 70 ps of output transition at SS within 6 to 10 um of wire, and a load 15 um from its cluster sees 87 to 128 ps.
     - medium
     - Spare logic gates are x1 or stronger (53 to 57 ps at the same load), in 110 clusters with every row point within 15 um of one.
     - sign-off slew check of revision 02 at both grades (passes; no pin of the patch above the 67.1 ps of revision 01's worst port); own spare check (reach)
   * - DR-25
     - The go or no-go for the ready tree was the flow's own timing, but on the row-end grid trial the flow read SS hold on ``noc_req_ready`` 11.8 ps above sign-off and setup 13 ps below, with the cause unknown, so a tree passed by the flow at +5 ps of hold would fail sign-off at both grades.
     - high
     - Two causes found: the flow read its constraints, which choose the port's reference register, before its parasitics, and its extraction gave 9% more capacitance than sign-off's. The corner rounds read a SPEF written by sign-off's extraction engine before the constraints, and the path report runs in the open timer, which chooses the reference register as sign-off does. The go or no-go is sign-off's slack and clock checks on a trial build.
     - correlation record (release 1.4): the path report equals sign-off's readings on the 1.3 layout and on the first tree build; sign-off slack at both grades on the trial builds and the release
   * - DR-26
     - The corner rounds pad every end with negative hold at its D pin, and a pad on a request register undoes the tree at its leaf (31 pads took the ready path from +0.7 to -20.5 ps in release 1.2).
     - high
     - The tree's cells and nets, and the nets from each select to its data pin, are dont_touch from the tree stage on, every hold repair holds the whole fan-out of ``noc_req_ready``, and the corner rounds skip data pins on a dont_touch net. The tree met hold without a pad, so the root pad was taken out. The port's nine control flops, which the tree does not reach, are padded on the branch that their shortest path from the port does not share with their longest, or at the data pin where the two are one path.
     - own ready tree check on both revisions (every select reached through one tree cell a level, each at its own master); sign-off hold at SS and FF
   * - DR-27
     - The window arithmetic used 150 ps for 180 and 60 ps of hold OCV for the 79 ps measured, and a hand estimate of the tree with 71 ps of OCV gives only about +9 ps, so building the tree first and the other options after would cost a round.
     - medium
     - The plan gives 180 ps and 79 ps; the tree, split clock gates and a shallower clock tree were estimated side by side before building. The estimate put the tree below the release's net, and the shallower clock tree (with split gates) highest; the first build showed the tree faster than estimated, and the release combines the tree with SLVT clock buffers, the cheapest way to a shallower clock tree.
     - estimate record (ready path estimate at 1.0 GHz); build records of release 1.4
   * - DR-28
     - The plan kept revision 01's RTL as in 1.3 while allowing a select wrapper in it, but revision 02's patch and its equivalence checks are made against revision 01's RTL.
     - medium
     - The wrapper is a revision 01 RTL change with the 1.3 miss as its reason: the request interface of 1.4 is proved equal to 1.3's, the locked testbench passes on it, and revision 02's patch, which touches only the register file, applies to it unchanged.
     - ``make equivalence-release`` (the two RTLs of the NoC interface); testbench on both; ``make eco-src``; sign-off equivalence of revision 02
   * - DR-29
     - An equal-depth tree from the ready pin at mid-edge reaches groups 14 to 110 um away, so the nearest and farthest differ by 14 to 36 ps of wire, which fills the window before any clock spread; a root pad cannot mend an uneven spread.
     - high
     - The tree is H-type along the strip: each level's cells sit at the centres of what they drive, halves, quarters and groups, so the wires of a level are about equal, and the sizes were chosen against the slowest and fastest branch at placement.
     - own ready tree check (branch spread at SS); sign-off slack at both grades
   * - DR-30
     - The kit has no 2:1 mux, so each select is an AND-OR gate that needs the open signal in both polarities, about 600 tree pins, and one polarity behind an extra inverter costs about the whole window; the loads of the port were synthesis's cone gates, not selects.
     - high
     - The select is one AOI22 behind a wrapper in the RTL, with the next word inverted and the register's QN; two trees, one for each polarity, alike cell for cell below an OR2 and a NOR2 root. The mismatch is the roots' own.
     - sign-off equivalence and RTL checks on both revisions; own ready tree check
   * - DR-31
     - Tree cells sized to 70 ps at SS and then frozen: a group of 24 select pins can route to about 75 ps with nothing allowed to resize it.
     - medium
     - Groups of 18 or 19 selects on INVx11; every tree transition was under 50 ps at SS at placement. The tree script does not resize after routing; sign-off's slew check stands for it.
     - sign-off electrical check at SS on both revisions
   * - DR-32
     - The 1.8% VDD share published in the integration notes was judged by nothing: our script and sign-off both held 2%.
     - medium
     - ``make ir-drop`` fails above 1.8% on VDD at each grade, from its own figure and from sign-off's report of each level.
     - ``make ir-drop`` on both revisions; ``make ir-drop-bad`` (bumps 80 um apart, missing and cut sign-off reports, a report at 1.9%)
   * - DR-33
     - A shallower clock to the north strip alone makes the request registers capture earlier than the mean that the port budget counts from; a shallower tree as a whole gains at most about 15 ps with the south clock pin.
     - medium
     - The north-strip option was dropped. The whole tree was made shallower by SLVT buffers, which gained 17 ps of setup on the ready path at the clock tree stage and 46 ps of insertion to the mean at SS.
     - build records of release 1.4; sign-off slack and clock checks at both grades
   * - DR-34
     - A zone closed after its last append has retired, by a least-room close of an idle zone or an error close on that same append, waits for a retire that never comes again, so its entry never empties and writes stop.
     - high
     - Each entry has a waiting bit, set when an append is given to it and cleared by the retire of the sequence number it recorded last, in any state. A closed entry whose bit is clear is ready at once.
     - runs ``zones`` (least-room closes of zones whose appends have retired) and ``zone_failed`` (an error on a zone's last append)
   * - DR-35
     - A flush with a full error or zone queue never completes while firmware waits for ``FLUSH_DONE`` without popping, and a failed command still waiting in the intake stage could be cleared by the planned reset unreported.
     - high
     - The drain waits for the intake stage too, as the interface now states. The integration notes tell firmware to keep popping both queues and pushing free zones while ``FLUSH_BUSY`` is set, and to empty both queues before the reset.
     - run ``flush`` (queues kept drained); no run fills a queue during a flush
   * - DR-36
     - A write choosing its zone in the cycle that an error retire fails the zone would be given a failed zone, whose record could then be pushed while the write is still in flight.
     - low
     - None needed: no write is given a zone while an error retire is granted, so the retire closes the zone first. A write given the zone a cycle earlier is counted in the waiting bit. The interface lists the case.
     - runs ``errors`` and ``zone_close``
   * - DR-37
     - A core reset clears closed zones whose records were not yet pushed, and the records in the zone queue, so those zones are never reported.
     - low
     - ``ZONE_POP`` states it, and the integration notes tell firmware to finish every zone it pushed and has not seen reported.
     - run ``resets``
   * - DR-38
     - The interface gave two rules for when a failed command leaves the intake stage (room for one record, room for two) and no count of commands accepted behind it.
     - low
     - One rule, room for two, and one command accepted behind it.
     - run ``error_queue``
   * - DR-39
     - An error retire that closes an entry during the least-room search would let the search close a second zone for the same write.
     - low
     - None needed: the search restarts on every error retire and table operation, and the close is made only in a cycle where no entry is closed or empty.
     - runs ``zones`` and ``zone_close``
   * - DR-40
     - The plan's rate table gave writes WINDOW_DEPTH per round trip, but writes that each fill a zone are held to 32 zones per round trip, and then to firmware's rate of zone pushes and pops.
     - low
     - The rate table has the row.
     - none; the rate is not measured
   * - DR-41
     - Neither protocol model has zone entries, the zone queue or the error queue, so the new waits lie outside the model checks.
     - low
     - Not modelled: these waits are outside the window, hold queue, retire and map cache protocol that the models check. The plan lists them as left out, and the testbench runs cover them.
     - runs ``zone_close``, ``zone_failed`` and ``error_queue``
   * - DR-42
     - The request clock stage had a lower bound and no upper one, and nothing may pad the tree's ends, which lose hold at SS one for one with a later clock. A stage taken from 4.9 ps after the mean lands at about 20.5 ps and leaves about 3.6 ps of hold; a trial with one leaf of request registers 25 ps after the mean read 0.0 ps on ``noc_req_data[82]`` at SS.
     - high
     - A stage stays only if it brings the registers nearer 10 ps after the mean and not past 20 ps; on the release layout the one stage lands them 14.5 ps after it at placement and stays.
     - sign-off hold at SS on both revisions; the release build of ``flow/cts.tcl`` with the bound gives the same final DEF
   * - DR-43
     - The request outputs were said to keep +59.2 ps of setup at 1.0 GHz, but the corner rounds' list gives ``noc_req_data[217]`` +14.7 ps, below the ready path.
     - high
     - None needed: sign-off reads that output at +59.2 ps on the same layout. The router's session, which takes the output reference by its own copy of the rule, reads the request outputs about 45 ps low; the rounds never pad a port, so the figure only enters their setup list.
     - sign-off slack at 1.0 GHz (``timing/func/SS/sta.tsv``)
   * - DR-44
     - The fast round gave an end missing from the slow round's setup list unlimited room, so an end at +50.1 ps could take three pads at 25 ps each and end at -24.9 ps at SS.
     - high
     - An end missing from the list, which stops at 50 ps, gets 40 ps of room, one pad.
     - sign-off slack at both grades on both revisions
   * - DR-45
     - The hold buffer count took only cells named holdN and left out the corner rounds' pads (130 on the trial with 6 ps of margin).
     - low
     - The count takes ``hold_pad_slow_N`` and ``hold_pad_fast_N`` too.
     - ``make hold-buffers`` on both revisions
   * - DR-46
     - The clock trunk rule is given at the clock tree stage before the request and response delay buffers and the response clones are made, so their nets carry no non-default rule.
     - low
     - Not changed in this release: the global and detailed route give every trunk M5 to M7 by name, and the clock-layer report passes on them; the missing spacing rule is listed.
     - ``make clock-layers`` on both revisions
   * - DR-47
     - The draft record blamed the control flops' hold loss on the delayed request clock, but the request gate clocks only the 296 request registers.
     - low
     - The record gives the cause: the rounds padded only ends within 2 ps of a miss.
     - record of release 1.6
   * - DR-48
     - The plan said that a twin more than 45 ps ahead gets a delay buffer, but a twin that already has one is left, and one came 47.2 ps ahead at placement.
     - low
     - The plan says so, with the group's routed figure (43.1 ps ahead at SS).
     - ``make check-clock-tree`` on both revisions
   * - DR-49
     - The plan gave the ready tree's hold at SS as +21.9 ps (release 1.4's figure) and, a few lines on, as +9.6 ps.
     - low
     - The release 1.4 figure is gone.
     - plan
   * - DR-50
     - The second drivers' nets get the trunk rule but no layers by name, so all four came out of the ECO route below M5, and the trunk reroute, which brought them up, dropped their rule. The reroute checked the layers only before each of its two rounds, so what its last round left was never reported, which is how a 1.3 um M4 jog reached the clock layer report on a trial.
     - medium
     - The reroute now reports the trunks still below M5 after its last round; the clock layer report judges them. The four nets keep no spacing rule, which is listed beside DR-46.
     - ``make clock-layers`` on both revisions
   * - DR-51
     - A second driver loads its input net, a clock gate's output for the dispatch trees, after the drivers were sized, and nothing times that net again. An ICGx2 at about 32 ps would read about 45 ps with one more BUFx24 input.
     - medium
     - The clock drivers are sized again after the second drivers go in. On this layout the four input nets read 34.4 to 36.5 ps, and no driver changed.
     - ``make check-clock-slew`` on both revisions
   * - DR-52
     - The SRAM buffer rule measured from every pin of the feed net, the buffers placed for other macros earlier in the loop included, so a tag buffer could stand at its pin beyond the far end of a tree net because another tag buffer stood 9 um away.
     - medium
     - Buffers placed for other macros no longer count. On this layout the four tag buffers stand where they stood.
     - ``make check-clock-slew`` on both revisions
   * - DR-53
     - The second driver could act on the nets of the response twins, the request clock stage or an SRAM buffer once sizing had made their driver a BUFx24, and a faster edge at the twins could take the response window, at 47.1 of 50 ps, past its bound.
     - low
     - Those nets are left to the clock stage.
     - ``make check-clock-tree`` on both revisions
   * - DR-54
     - The check's fault twin only lowered the limit to 30 ps on a good layout, so it never reached the branch that refuses a trace missing a register clock pin.
     - low
     - The twin now takes one register's clock pin off its net and makes the leaf buffer with the most loads a BUFx2, and must see both refused.
     - ``make check-clock-slew-bad``
   * - DR-55
     - The plan and the comment said that the second driver is fed from the same net, where it is fed from the first driver's input net.
     - low
     - Corrected.
     - plan

The reviews also worked through these and found them sound: read after write through the window, a retire in the same cycle as the hold decision, the one-cycle tag read, compare and way select, the window compare, the hit latency of six cycles, the pin counts on each edge, the macro row width (with narrow joints between groups, see MANGHEN-ZNS plan, Floorplan), the four-phase register bridge under either reset, and scan chains split by clock domain.

Protocol models
---------------

The protocol of window, hold queue, retire and map cache was model-checked in two Murphi models before the RTL.
They confirmed DR-12 and DR-16 (their variants with one lap bit, and with overlapping resets taken for power-on, fail) and found PM-1 and PM-2.
MANGHEN-ZNS plan, Protocol models, lists the runs and what the models leave out.
