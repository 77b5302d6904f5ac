MANGHEN-ZNS plan
================

MANGHEN-ZNS is one flat block, ``manghen_zns``, that maps host LBA volumes onto zoned SSDs written only by zone append.
A write takes a window slot and an open zone and leaves on ``app_`` as a zone append.
Its completion returns out of order, and the write retires in issue order by updating the forward map cache, which sends the entries it displaces to ``gc_``.
A read is compared with the window, waits in the hold queue while it overlaps a write that has not retired, and is then resolved in the map cache into dispatch words.
Map lines are filled from and evicted to DRAM through the NoC stop on the north edge.

The block closes at SS, 0.63 V, 100 C under the long-life rules, and is planned at about 52,000 standard cells and 22 macros.
One layout serves two speed grades: 900 MHz (1.111 ns) and 1.0 GHz (1.000 ns).
The netlist and the layout are built against the 1.0 GHz grade, and sign-off judges the same build at each.
The ports, word formats, registers and the outcome of requests that meet are given in MANGHEN-ZNS interface and are not repeated here.

Units
-----

================================  =================================================================  =================  ============
Module                            Job                                                                Storage            Cells (est.)
================================  =================================================================  =================  ============
``zns_intake``                    input register, decode, volume range check, two-entry wait buffer  flops              900
``zns_window``                    WINDOW_DEPTH entries of line key, block mask and valid, compare    flops              8,400
``zns_hold_queue``                16 parked reads, each with the sequence it waits for               flops              2,900
``zns_zone_alloc``                32 open zones, free-zone FIFO of 32, append formatting             flops              4,500
``zns_reorder``                   completion capture, done bits, retire prefetch, in-order retire    2 two-port macros  1,300
``zns_map_pipe``                  slot arbiter, tag compare, way select, merge, PLRU, miss, flush    20 macros, flops   7,500
``zns_noc_if``                    NoC request and response registers, fill buffer, victim buffer     flops              2,400
``zns_dispatch``                  entry select, run coalescing, 24-word dispatch FIFO                flops              3,000
``zns_gc_port``                   24-word FIFO of displaced locations                                flops              1,100
``zns_regs``, ``zns_reg_bridge``  registers, error and zone queues, flush control, bridge            flops              4,000
================================  =================================================================  =================  ============

The top, ``manghen_zns``, holds the reset synchronizers and the instances ``u_intake``, ``u_window``, ``u_hold_queue``, ``u_zone_alloc``, ``u_reorder``, ``u_map_pipe``, ``u_regs`` and ``u_reg_bridge``.
The map pipe holds ``u_noc_if``, ``u_dispatch`` and ``u_gc_port``.
SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_sp_256x64``, ``sram_sp_256x34``, ``sram_tp_64x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

The cell figures are estimates until synthesis.
They sum to about 36,000 cells before mapping overhead, so we expect 45,000 to 60,000 after synthesis.
Register banks written by entry use a clock gate for each entry in place of hold multiplexers.

Pipeline
--------

Cycle 1 is the cycle after the edge at which ``cmd_`` transfers the command.
Each row gives the work done in the cycle and the register loaded at its end.

Read hit:

=====  ===================================================================  ======================================
Cycle  Work                                                                 Loaded at the end
=====  ===================================================================  ======================================
1      decode, opcode and length checks, line against ``VOL_LINES``         intake register
2      key compare with every window entry and both wait-buffer entries,    match register
       block mask overlap
3      youngest overlapping write, hold decision, slot request, set index   macro address and control
4      read edge at its start, tag compare, way select, entry select        entry register
5      run coalescing                                                       dispatch output register
=====  ===================================================================  ======================================

``disp_valid`` rises at the end of cycle 5, five edges after the command transfer.
Slots start on every other edge, so a request that misses its slot waits one cycle.
An uncontended hit therefore reaches ``disp_`` in six cycles at most, against the limit of seven.

Write to append:

=====  ===================================================================  ======================================
Cycle  Work                                                                 Loaded at the end
=====  ===================================================================  ======================================
1      decode and checks                                                    intake register
2      window compare for later reads, tail slot, open zone with room       window entry, zone table, or wait buffer
3      append word with epoch and sequence, issue record write              ``app_`` output register
=====  ===================================================================  ======================================

A write takes its window entry in cycle 2, the same stage in which later reads compare, so a read always sees every write accepted before it.
A write that can't get a slot or a zone goes into the two-entry wait buffer and later reads go on.
A read that overlaps a waiting write is held on the sequence that write will take, which is known because writes issue in order.
Only a third write that can't issue holds ``cmd_ready`` low.

Map slot:

================  ===========================================  =====================================================
Edge or cycle     Tag and data macros                          Logic
================  ===========================================  =====================================================
read edge         ``ce`` high, slot's set on all 20 macros     grant registered
compare cycle     ``rd_out`` valid 259 ps after the edge       tag compare, hit way, PLRU, way select, merge
                  (aged)                                       or entry select
write edge        update: ``we`` high on the hit way           entry register, displaced entries to the GC FIFO
set-up cycle      idle                                         next grant, next set index
================  ===========================================  =====================================================

One slot holds one operation from its read to its write, so no operation reads state that an earlier one has yet to write, and the cache needs no bypass.
A read writes nothing back, because the PLRU bits are in flops.

Retire, counted from the cycle after the completion transfers:

=====  =========================================================================================
Cycle  Work
=====  =========================================================================================
1      epoch check, slot check (waiting and wrap bit), completion macro write, done bit set
2      prefetch of the slot at the retire pointer or up to two ahead, done bit cleared
3      retire queue entry from both macros and the window entry of the slot
4      ``ret_valid`` to the arbiter. At the grant the retire sequence advances, the window entry
       is cleared and held reads compare.
5, 6   map slot, displaced entries into the GC FIFO
=====  =========================================================================================

The prefetch reads only slots whose done bit is already set, so a completion written in the same cycle is read in the next.
With completions already in, the two-entry retire queue keeps a retire ready at every slot.
The grant is the moment a retire counts as done, and every read granted later sees the update.

The issue record is 64 bits wide and can't hold the whole append, because line key, block mask, zone and host tag take 40 + 8 + 13 + 16 = 77 bits.
It keeps zone, host tag, first block and count (36 bits).
The retire takes the line key from the window entry of its slot, which stays valid until the grant.

A completion with an error status retires without a map slot.
It waits until the error queue has room for its record, then advances the retire sequence, clears the window entry, releases the reads held on it onto the old mapping, marks its zone failed (closing the entry if the zone is still open), and records host tag and status in the error queue.
The error queue grants room against the records it holds and those on their way in. A failed command leaves the intake stage only with room for two, so that an error retire granted in the same cycle always finds the last slot, and no record is ever dropped.

Sequence numbers and the hold queue
-----------------------------------

Issue, retire and hold sequences are ``{lap[1:0], slot}``, where the slot wraps at WINDOW_DEPTH (N).
Slot and lap are separate counters, because N need not be a power of two.
Appends and completions carry only ``lap[0]`` as their wrap bit, which is enough to tell a late completion from one of the slot's current write.

A held read stores the sequence s of the youngest write it overlaps, and waits until the retire pointer r has passed s.
The compare counts s as waiting while it is less than 2N ahead of r, and as passed otherwise.
In laps and slots, s is waiting when it lies in the lap of r at or after the slot of r, anywhere in the next lap, or in the lap after that below the slot of r.

Two lap bits are needed for the full-window case.
With N writes in flight and two more in the wait buffer, a read held on the second waiting write has s - r = N + 1.
With a single wrap bit, a distance of N or more ahead can't be told from one behind, and the read would be released at once onto the old mapping.
With two lap bits the distance ahead is at most N + 2, below 2N for any N above 2.
Note that when r is in the last slot of its lap, N + 1 ahead already lies two laps on, so the third case of the compare is needed.

The compare runs every cycle, including the cycle of the hold decision, so a retire in that cycle is never lost.
The first pass latches a released flag in the entry, because after 2N further retires the compare would read "not passed" again.
A released read goes to the arbiter ahead of new reads.
A read that must be held while all 16 entries are in use waits in cycle 3 and stalls the command port.

Dispatch and GC FIFOs
---------------------

Both FIFOs are 24 words deep.
A read grant reserves eight dispatch words and a retire grant reserves eight GC words, the most that one operation can produce.
A grant needs 24 - occupied - reserved to be at least 8, and the unused part of a reservation is returned once the real count is known.
Reads granted in consecutive slots hold two reservations at once, so 24 words leave eight queued words beside two reservations.
The room check uses registered counts only, so ``disp_ready`` and ``gc_ready`` never reach the arbiter in the same cycle.
A stalled ``disp_`` or ``gc_`` stops only the operations that feed it.

Flush
-----

A write to ``FLUSH`` blocks commands at once.
The flush then waits until the wait buffer, window and hold queue are empty and the map pipe is idle, so every write in flight retires first.
The map pipe then walks all 256 sets, writes each dirty line on ``noc_req_`` and clears its dirty bit, leaving the line valid.
When no NoC response is owed, ``FLUSH_DONE`` is set.
Commands stay blocked until ``FLUSH_DONE`` is cleared or a core reset.

The walk takes at least 512 cycles (one set a slot) and one ``noc_req_`` cycle for each dirty line, so a fully dirty cache of 1,024 lines needs at least 1,024 cycles plus the last response.

Zones
-----

The zone table has 32 entries of zone number, room (19 bits), the sequence number of the last append given, and state: empty, open or closed, with a failed flag.
A write takes the lowest-numbered open entry whose room covers its count. The room starts at the ``ZONE_CAP`` in force when the entry opens.
If none has room, the lowest-numbered empty entry is opened from the head of the free-zone FIFO.
If no entry is empty and none is closed, the open zone with the least room is closed, and the write waits for an entry to empty.
This least-room close is rare, so a search over several cycles is acceptable.
It is made only when the free list can refill the entry, and otherwise the write waits for a push.

Without the least-room close, 32 open zones that each have fewer blocks left than the waiting write needs would block every write.
The close wastes fewer than eight blocks of the closed zone, because its room is below the write's count.
A zone whose room reaches zero is closed after its append is formatted. An error retire closes its zone if it is still open and marks it failed.

A closed entry keeps its zone while its waiting bit is set. The bit is set when an append is given to the zone and cleared by the retire of the sequence number that the entry recorded last, in any state, so a zone whose appends have all retired before it closes is ready at once.
Retires come in issue order, so every append given to the zone has then been taken on ``app_`` and retired, and an error on any of them has set the failed flag.
The zone's record is then pushed to the 32-record zone queue, the lowest ready entry first, and the entry empties.
A full queue holds the records in their entries, and writes that need an entry wait with them.
Retires never wait for the zone queue, so a full zone queue can't block the retire that would free an entry.
Holding the entry costs a write that needs a new zone, while all 32 entries are in use, up to a backend round trip.
With ``ZONE_CAP`` at its minimum of eight blocks and writes of eight blocks, which fill a zone each, writes issue at most 32 per round trip rather than WINDOW_DEPTH.

Map cache
---------

The cache is four-way with 256 sets, and each line holds eight 32-bit entries (256 bits).
It covers 1,024 lines, which map 32 MiB of volume space.

- The tag is the volume and line bits 35:8 (32 bits), stored with valid and dirty in one 34-bit word a way.
- The set index is line bits 7:0 XOR the volume shifted left by 4, so line 0 of every volume does not land in one set.
- Replacement is tree pseudo-LRU with 3 bits for each set, 768 flops in all, updated by every hit and fill and by nothing else, so a flush write-back, an error read and an error retire leave them.

Data macro ``Dw.j`` holds bits 64j to 64j + 63 of way w.
A slot reads all four ways of the set, so the line of every way is at hand in the compare cycle.

A miss stalls the arbiter.
If the PLRU victim is dirty, its line, already read in the slot, goes out on ``noc_req_`` as a write and into the two-line victim buffer.
The fill of the missing line is then requested, and the returned line is installed in the victim's way with the pending update merged in.
A victim buffer entry is freed by the response to its write.
A miss blocks the arbiter until its own fill is installed, and responses come in request order, so every earlier write has been answered before the next fill is requested. A fill therefore never finds its line still in the victim buffer and never returns a line older than its last eviction; an assertion in the map pipe checks that no fill is requested for a line with an unanswered write.
A miss that needs a victim buffer entry while both are in use waits for a write response.

After a core reset the pipeline sweeps all 256 sets and writes every tag invalid, which takes 256 cycles (284 ns).

Resets and the register bridge
------------------------------

Every register uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Each reset pin passes a three-flop ``reset_sync`` in its domain, so a reset takes effect two to three cycles after the pin changes.

================  ===========================  ================================================================
Reset             Synchronized in              Clears
================  ===========================  ================================================================
``por_n``         ``clk`` and ``reg_clk``      everything, including the epoch, the owed count and the drop count
``rst_n``         ``clk``                      window, wait buffer, hold queue, zones, free list, queues, FIFOs,
                                               registers, PLRU and the sending ports' beats, then the tag sweep
``reg_rst_n``     ``reg_clk``                  the ``reg_clk`` side of the bridge
================  ===========================  ================================================================

The core logic reset is the synchronized ``rst_n`` or the synchronized ``por_n``, and the ``reg_clk`` side takes ``reg_rst_n`` or ``por_n`` alike.

- The epoch is two bits, cleared by ``por_n`` only, and advances by one when a core reset ends.
  Appends carry it, and completions of another epoch are dropped and counted.
- Two bits come round again after four core resets, so a completion withheld that long would carry the current epoch.
  Four 7-bit counts, one for each epoch value and cleared by ``por_n`` only, follow the appends still owed a completion.
  When a core reset ends on an epoch whose count is not zero, no append issues and every completion of that epoch is dropped as stale until the count reaches zero.
  This assumes that the backend sends exactly one completion for each append.
- The owed count follows every accepted NoC request and every response.
  At a core reset every response still owed is marked for dropping, and since responses come in request order they are the next ones to arrive.
  They are dropped and counted in ``STALE_NOC``.
- The owed count also follows a handshake at the edge where the core reset is first seen, because the NoC stop counts that beat as taken.
- ``cmd_ready``, ``cpl_ready`` and ``noc_rsp_ready`` are low during a core reset and the sweep, and no sending port is valid.

The bridge carries a four-phase level handshake across two ``sync_2ff`` synchronizers.
The ``reg_clk`` side holds address, write flag and data in its own flops while its request level is high, and the core samples them only after the request has crossed.
The core performs the access once for each rising request level, and holds the read data in its flops while its acknowledge is high.
The ``reg_clk`` side lowers its request as soon as it sees the acknowledge, so a core reset after an acknowledged access can't make the core perform it again.
The core side performs no access while the core is in reset or sweeping, and a request still pending then is performed after the sweep.

Protocol models
---------------

The protocol of window, hold queue, retire and map cache was model-checked in Murphi before its RTL was written, at the smallest sizes where requests collide.
``make model`` runs both models with rumur (a Debian package), each under five minutes on four threads.

- The message model has commands, appends, completions in any order and with errors, in-order retire, hold and release, misses with dirty evictions, the victim buffer, NoC responses in request order, both resets and flush.
  It checks that no read returns a mapping older than the last write accepted before it, that slots retire in order and once, that no line copy is stale when installed, that victim entries are freed only by their own write responses, that stale traffic after a reset is dropped, that a finished flush leaves DRAM current, and that the model never deadlocks.
  Without resets it also proves that every held read is released.
- The pipeline model steps the two-cycle map slot, the arbiter, the window compare, the hold decision, the hold queue, the retire prefetch and the FIFO reservations cycle by cycle.
  It checks the same data and order properties, reservation cover of the FIFOs and release of every held read.

===============================  ============  ===========  =========================================================
Run                              States        Time         Result
===============================  ============  ===========  =========================================================
messages, with resets            12,268,552    119 s        no error
messages, no resets              12,888,698    136 s        no error, every held read released
pipeline                         1,882,470     142 s        no error, every held read released
messages, one lap bit            1,488         under 1 s    stops: a read served before an earlier waiting write
pipeline, one lap bit            2,067         under 1 s    stops: a read passed an earlier write in the window
messages, overlap as power-on    70            under 1 s    stops: a completion accepted with none owed
messages, no epoch guard         1,024         under 1 s    stops: a completion from before the core reset accepted
pipeline, no match latch         181,131       5 s          stops: a read held on a write already retired
===============================  ============  ===========  =========================================================

The variant runs keep the fixes honest: each must stop on its own assertion, and one that passes fails ``make model``.
The first two confirm the two lap bits, and the third the power-on reset input.
The epoch guard above came from the fourth.
The last shows a read waiting in the hold decision stage while its write retires; at full size at most WINDOW_DEPTH + 2 writes retire during such a wait, against half the sequence space of 2 x WINDOW_DEPTH, so the RTL needs no latch there.

What the models leave out:

- The message model steps atomically, has one block a line, one set of one way holding two lines, no PLRU, zones that always have room, no FIFOs and no register bridge, and backends and a NoC stop that hold two requests each. Its reset run was cut to one waiting write and one hold entry, with no flush, to finish in time, so flush and reset together are not checked.
- The pipeline model has no misses, resets, flush, error completions, zones or register port, one block a line, and two-word FIFOs with a two-word reservation.
- Neither model has zone entries, the zone queue or the error queue, so the waits of a write for a zone entry, of a zone record for queue room and of a retire for error queue room are checked only by the testbench.

Clocks and modes
----------------

===========  ================================  ===========  ==========================================
Clock        ``func``                          ``shift``    Sinks
===========  ================================  ===========  ==========================================
``clk``      1.111 ns or 1.000 ns (grade)      10 ns        core flops, 22 macros, core side of bridge
``reg_clk``  10 ns, asynchronous to ``clk``    10 ns        ``reg_clk`` side of bridge, scan chain 15
===========  ================================  ===========  ==========================================

- Uncertainty is 30 ps for setup and 10 ps for hold in both modes.
- Clock gates are the kit's ``ICGx1_ASAP7_75t_L`` behind ``clock_gate`` and take ``scan_en`` as their test enable.
- The only crossing is the bridge.
  Its data and level paths are bounded by ``set_max_delay`` of one core period of the grade (1.111 ns or 1.000 ns) with clock latency ignored, in both modes, and hold is not checked on them.
  The core samples the bridge's address and data at least one full ``clk`` period after the request level reaches the first synchronizer flop, so one period is enough for them to settle.
  The read data going back is captured a full ``reg_clk`` period after the acknowledge reaches the first synchronizer flop, so the same bound covers it with room.
- Neither clock is divided inside the block.

Memories
--------

=============  ======================  ======================  =====  ===============  =========  =====
Group          Macro                   Wrapper                 Count  LEF size (um)    Area um2   mW
=============  ======================  ======================  =====  ===============  =========  =====
map data       ``fakeram_256x64``      ``sram_sp_256x64``      16     16.72 x 42.0     11,235.84  4
map tag        ``fakeram7_256x34``     ``sram_sp_256x34``      4      8.93 x 42.0      1,500.24   2
issue record   ``fakeregfile_64x64``   ``sram_tp_64x64``       1      8.36 x 28.0      234.08     2
completion     ``fakeregfile_64x64``   ``sram_tp_64x64``       1      8.36 x 28.0      234.08     2
=============  ======================  ======================  =====  ===============  =========  =====

The 22 macros take 13,204.24 um2 and 76 mW for IR analysis.
Their instances are ``u_map_pipe.g_way[W].g_slice[J].u_data.u_macro``, ``u_map_pipe.g_way[W].u_tag.u_macro``, ``u_reorder.u_issue_record.u_macro`` and ``u_reorder.u_completion.u_macro``.
All macro pins lie on the left edge on M4.

- Read data appears after the edge that sampled ``ce`` (or ``ren``) and is used only in the next cycle. The design never relies on it holding.
- A write and a read of the same word in one cycle return the old word.
- The platform ships a typical view only, and the shipped model of the register file has the wrong ports.
  We therefore simulate with our own behavioural models of all the macros, and every figure that rests on the typical SRAM view is an estimate.

Floorplan
---------

The core is a 1.4:1 rectangle, long side north, sized for 52% utilization of the synthesized cells plus the macros' LEF outlines.

==============================  ===================================================  ===========
Item                            Derivation                                           Result
==============================  ===================================================  ===========
standard cells (est.)           plan figure, replaced by the first synthesis         7,400 um2
macros                          table above                                          13,204 um2
core area                       (7,400 + 13,204) / 0.52                              39,624 um2
height                          sqrt(39,624 / 1.4)                                   168.2 um
width                           1.4 x 168.2                                          235.5 um
data group ``[D|s|D]``          16.72 + 10 + 16.72                                   43.44 um
tag group ``[T|t|T]``           8.93 + 10 + 8.93                                     27.86 um
macro row                       4 x 43.44 + 27.86 + 4 joints of 2 um                 209.6 um
side margin                     (235.5 - 209.6) / 2                                  13.0 um
row with 10 um at every gap     4 x 43.44 + 27.86 + 4 x 10                           241.6 um
==============================  ===================================================  ===========

The row of five groups fits only because the joints between groups are narrow.
At each joint two macros face each other with their pinless edges, so 2 um with a placement blockage is enough.
A 10 um channel at every gap would make the row 6.1 um wider than the core.
If the first synthesis comes in smaller, the side margin shrinks. It stays at 10 um down to about 6,380 um2 of cells, where the width is 229.6 um.

RTL freeze was declared at commit a90a7d1 with WINDOW_DEPTH = 80: 46,081 cells and 8,103.7 um2 of standard cells at synthesis and 13,297.9 um2 of macros, so 52% gives a core of 240.03 x 171.45 um (1.400:1).
Later RTL changes need a reason from a report, a review or a failing test.

From north to south the core holds:

- a strip of NoC request, response, fill and victim registers, about 1,400 flops, under its pins,
- macro row 1, ways 0 and 1 with tags ``T0`` and ``T1``, in the order ``D0.0 s0 D1.0``, ``D0.1 s1 D1.1``, ``T0 t T1``, ``D0.2 s2 D1.2``, ``D0.3 s3 D1.3``,
- the map channel with arbiter, PLRU and miss control,
- macro row 2, the same with ways 2 and 3,
- the logic band with intake, window and hold queue on the west, dispatch in the middle, and zone allocator and reorder with the two register files on the east, pins facing the logic,
- a south strip with the register bridge, GC FIFO and reset synchronizers.

Each slice channel ``sj`` is faced by four macros and holds that slice's way select and merge, so the 1,024 read bits of a slice never leave it.
The macro west of a channel is mirrored (MY) and the one east of it is unmirrored (R0), so that every macro's pin edge faces its channel.
The tag column sits in the middle, so the hit way travels at most two groups each way, about 83 um from the tag channel to the outer slice channels.
Macros use R0 and MY only and are placed by script from queries on the wrapper instances.

Vertically the two rows and the map channel take about 94 um (2 x 42 + 10), and we allow about 8 um for the north strip (both estimates).
That leaves about 66 um for the logic band and the south strip.
The units below the rows hold about 72% of the estimated cells (26,100 of 36,000), about 5,350 um2, which fill 38 um of the full width at 60% density.

Pins by edge:

=======  ===============================================  ====  =====================================================
Edge     Ports                                            Pins  Placement
=======  ===============================================  ====  =====================================================
north    ``noc_``                                         557   data bits 64j to 64j + 63 of both buses over group j,
                                                                control and address over the tag group
west     ``cmd_``, ``disp_``                              196   beside the logic band
east     ``app_``, ``cpl_``                               164   beside the logic band
south    ``gc_``, ``reg_``, ``scan_``, clocks and resets  149   ``clk`` near the middle
=======  ===============================================  ====  =====================================================

Each data group carries 128 NoC data pins over 43.44 um, a pitch of about 0.34 um.
``noc_req_ready`` sits over the tag group, so its net reaches the clock gates of every slice within about 100 um.
The pins stage keeps the other control pins and the 40 address pins within 16 um of the middle of the edge, so the address registers fill the middle of the request row, where no data bit has its pin.
Left free on the edge, they once landed over group 1, and the ready tree's group that then spanned the empty middle came 10 ps late.

Physical plan
-------------

- Signals route on M1 to M7. M8 and M9 carry power only.
- The power grid uses M1 and M2 rails, sparse M5 straps that also reach the macros' M4 power pins, and an M8 and M9 mesh that carries the current.
- Static IR drop is at most 2% on each rail. The macros draw 76 mW, about 109 mA at the nominal 0.7 V, and the cells' share comes from the workload's activity.
- The clock enters on the south edge and its trunk runs north up the tag channel, then along the map channel, the north strip and the logic band.
  Trunks above the final buffer stage route on M5 to M7 with a non-default rule, and leaf nets use the lower layers.
  Every clock pin is held to 45 ps at SS, TT and FF.
  A buffer that the clock stage adds on a tree net, such as an SRAM clock buffer or a clone that feeds response twins, stands beside the nearest pin of that net and drives the rest of the way itself, because a long branch added to a tree net takes the net's far pins over the limit once routed.
  Routed trunks jog between M6 and M7 around the grid's via stacks, and where sign-off's extraction read the far leaves of such trunks at 46 to 48 ps, the router's own had them under 40 ps, so the slow corner round judges clock slew on sign-off's extraction: clock drivers with a pin over 40 ps are sized up, a net whose BUFx24 still slews over 40 ps gets a second BUFx24 beside it, fed from the first one's input net, for its worst pin and the other pins over 40 ps within 30 um of it, and the drivers are sized again for the load that the second one adds. The nets of the SRAM buffers, the request clock stage and the response twins are left as the clock stage timed them.
  The gated trees of the dispatch FIFO have their roots side by side near x = 130 um and reach 46 to 70 um to their farthest leaves, through one corridor of trunks, and four of them take such a driver on the release 1.7 layout.
  The tag channel carries no wide bus, so the trunks stay clear of the slice channels' fill and evict buses.
- Flops, clock gates and clock buffers use LVT. SLVT goes only where a path needs it, at most 35% of cells.
- Scan swaps flops for SDFH after the floorplan and stitches 16 chains by location after a first global placement.
  Once the clock tree stands, each chain is stitched again in the order of the tree, so that consecutive flops share a leaf net wherever the chain allows, because a link between leaves is a short path across the skew of the tree that hold repair would pad.
  Chains 0 to 14 are on ``clk`` and chain 15 on ``reg_clk``, so no chain crosses a domain.
  Chain 15 holds only the ``reg_clk`` side of the bridge, under a hundred flops (estimate).

The 52% utilization is taken on the synthesized netlist.
The swap to SDFH adds 0.073 um2 for each flop (1.35 x 0.27 against 1.08 x 0.27 um).
For about 13,500 flops (estimate) that is about 980 um2, so placement starts near 54.5%.

Spare cells
-----------

From revision 01 on, the layout carries spare cells, so that a fix after tape-out can be made in metal alone.
We sized the set from the changes that this block is likely to need, which sit in the register and status logic, zone allocation, the window and hold queue control and the map channel's control:

- A new register bit or field needs a flop, a select between write data and its own value (AOI22), and an address decode (NAND2, NOR2 and inverters).
- A new status term or read-mux entry needs an AND-OR term (AOI21) into an existing read register, and often a threshold compare, which takes NAND2 and OAI21 as majority stages, or XOR2 and XNOR2 for equality.
- Most changes need an inverter beside the gate they add, because the design's flops have only an inverted output.
- Hold and slew repairs after a change need a BUFx2 or a BUFx4.

A cluster therefore holds the cells below, all LVT, so that the SLVT share does not move.
Logic gates are x1 or stronger, because an xp33 or xp5 gate passes the 70 ps transition limit within 6 to 10 um of wire at SS, and a change can reach 15 um from its cluster.

====================================================  =====  ==================
Cell                                                  Count  Width (um)
====================================================  =====  ==================
INVx1                                                 2      0.162 each
NAND2x1, NOR2x1                                       1      0.324 each
AOI21x1, OAI21x1                                      1      0.432 each
AOI22x1                                               1      0.540
XOR2x1, XNOR2x1                                       1      0.648 each
BUFx2, BUFx4                                          1      0.270, 0.378
TIELOx1, TIEHIx1                                      1      0.162 each
SDFHx1, the design's scan flop                        1      1.350
Cluster                                               16     5.994, 1.62 um2
====================================================  =====  ==================

The count follows from the reach.
A triangular lattice whose side is 15 um times the square root of three leaves no point farther than 15 um from a lattice point.
Over the rows, which stop at the macro halos, it gives 67 clusters, and 16 more close the gaps that the macros leave.
The remaining 27 of the 110 clusters go where the distance to the nearest cluster, weighted by the density of control cells, is largest, so that they gather over the register block, the zone allocator, the window and the hold queue.
The 110 clusters take 178 um2, 1.5% of the cell area.
The box that holds the fan-out of ``noc_req_ready`` in the north strip gets only the clusters that the reach needs, because the 1.0 GHz grade meets that path with a few picoseconds and a cluster among its loads spreads them.

The clusters are placed after global placement, before the scan chains are stitched and before detailed placement.
Gate inputs are tied to the cluster's TIELO cell and outputs are left open.
The gates and ties are dont_touch through every later stage, so that no repair, tree or ECO round sizes, moves or removes them.
The flop is clocked by ``clk`` and takes ``scan_en`` like every other flop, so the tree builds to it and the chains stitch it, and only its D input is tied.
It is not dont_touch, because that stops the tree builder.
A change that uses it rewires only its D input and its output loads, and adds no clock sink and no chain.
The spare check (``make check-spares``) reports the spares by cell and by the unit they sit in, the farthest row point from a cluster, and that every unused gate has its inputs tied and its output open.
The SLVT check reports the share with and without the spares and judges the share without them, and the hold-buffer count leaves the spare buffers out.

Revision 02
-----------

Revision 02 adds ``FREE_LOW_MARK`` and ``STATUS.FREE_LOW`` and reads 0x5A4E5302 in ``ID``.
It is made as a metal-only change on revision 01's signed-off database, which ``make`` still builds from the frozen RTL and scripts.
The RTL and testbench changes are patches in ``eco/``, which ``make eco-src`` applies to a copy.

The patch is computed at the D pins of the read register ``misc_read``, beside the old read mux, which stays:

- Bits 5 to 0 OR in the mark, gated by the decode of address 0x00A on address bits 3 to 0, as the read mux decodes it.
- Bit 7 ORs in ``FREE_LOW`` gated by the decode of ``STATUS``.
- Bit 1 ORs in the decode of ``ID``, and bit 0 is masked by it, which turns ID's low byte from 01 into 02.
- The mark's six flops are spare flops near the register block. The registers reset synchronously, so the reset value 4 is made in their data logic: a select gives 1 in reset, which serves bit 2 as it is, and the other bits take it through an XOR2 with the reset.
- ``FREE_LOW`` is a ripple of majority stages from bit 0 up. A stage is two NAND2 and an OAI21, or for bits 2 and 4 the dual form of two NOR2 and an AOI21, so that two stages can share a cluster.
- The core reset is taken from its existing buffer tree where a leaf stands beside the patch, so that no spare gate drives it across the block.

Copying the resynthesized cones instead would rebuild the zone queue's and the error queue's read muxes behind every changed bit, about 350 gates.
The patch takes 76 gates and 6 flops (``eco/rev02_gates.tcl``).
Only about ten clusters stand within 20 um of the read register, and an x1 spare gate at SS reaches the 70 ps transition limit with about 24 um of wire into one load, so ``flow/eco_metal.tcl`` places the patch by cost and not by nearest kind:

- A gate may take a spare of another kind with its extra inputs on the cluster's tie cells (a NAND2 as an AOI21 with B low, an inverter as any two-input gate), which lets a cluster hold ten gates of the patch.
- A signal with three loads or more gets a spare BUFx4. A tapped design flop already drives its own loads, so it may take a spare buffer beside it for the patch's loads, or drive them itself, whichever the placement finds cheaper.
- Each net's transition at SS is estimated from its driver's Liberty table at 40 ps input transition, as a straight line in the load between 2 and 6 fF. The load is the wire at 0.16 fF per um, the input pins and, on a tapped design net, the load that the frozen layout already gives it. A net costs its wire and a penalty that grows with the square of its excess over 55 ps, which leaves room for the estimate's error of a few picoseconds.
- A tap is taken from the flop's own net or from a buffer of the same value behind it, whichever gives the lower transition, and the old read mux's output is reached from its driver.
- Placement anneals over the free spares within 40 um of the read register, with most moves to a slot within 20 um, from four fixed seeds, keeps the cheapest result and then descends until no move helps.

The gates are then wired up and routed on M2 to M7 with every cell, fill included, where it was.
A net still over 55 ps in the ECO's own timing takes the free spare buffer, or two free inverters of one cluster, that gives the lowest estimated transition over the driver's half and its own, and the patch loads nearer to it than to the driver move to it. On the 1.4 layout the nearest buffers to the read register are taken by the patch itself, and a buffer beside the driver then drove the whole length. A hold miss at a patched end takes the nearest free spare buffer. No cell is sized or added.

Timing budgets
--------------

Every port budget is an external delay in picoseconds, the same at both grades, because the neighbours' timing is frozen.
The inside share is the period less the budget, and the last two columns also take off the 30 ps setup uncertainty.
Ports are driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF.

========================  ==========  =======================  =======================
Ports                     Budget      Share at 900 MHz         Share at 1.0 GHz
========================  ==========  =======================  =======================
``noc_``                  720 ps      361 ps                   250 ps
``cmd_``, ``disp_``       500 ps      581 ps                   470 ps
``app_``, ``cpl_``        550 ps      531 ps                   420 ps
``gc_``                   450 ps      631 ps                   520 ps
``scan_`` in ``func``     40%         637 ps (444 ps budget)   570 ps (400 ps budget)
``reg_`` on ``reg_clk``   4,000 ps    5,970 ps                 5,970 ps
all ports in ``shift``    4,000 ps    5,970 ps                 5,970 ps
========================  ==========  =======================  =======================

At the slow corner these shares are spent in aged delay, so the 250 ps of the NoC port at 1.0 GHz is 220 ps of plain library delay (250 / 1.134).
Port budgets count from the mean clock arrival at the registers, taken late, while an input is captured on the early clock, and the reference and the capture share no credit for a common clock path.
With about 330 ps of insertion at SS aged, that costs a port path about 60 ps of its share, measured on the 1.1 layout.
On outputs the clock insertion delay to the launching flop is spent from the same share.
The north strip is the far end of the clock from the south pin, so its trunk is kept short and on the upper layers.

The sending ports' ready inputs drive the data selects of their output registers in the same cycle.

====================  =====================  ======================================================
Input                 Share at 1.0 GHz       Loads
====================  =====================  ======================================================
``noc_req_ready``     250 ps                 296 data selects, valid and write flops and their twins
``app_ready``         420 ps                 97 flops
``disp_ready``        470 ps                 64 data selects and the dispatch FIFO's read pointer and count
``gc_ready``          520 ps                 33 flops and the GC FIFO's read pointer and count
====================  =====================  ======================================================

A ready input never reaches a clock gate's enable.
A gate's enable is checked against the gate's own clock, which comes ahead of its registers by the depth of the gated subtree: on the 1.1 layout the NoC request gate's clock came 185 ps ahead of the mean and asked 50 ps of enable setup.
The gates of the sending ports open on pending data alone, and the ready input selects between the next and the kept word at the flops' data pins.

Port budgets count from the mean clock arrival at the registers, so a port register clocked d ps from the mean moves its port path by d.
A late launch takes d from an output's inside share, an early capture takes d from an input's, and a late capture takes d from the hold margin of an input whose outside delay can be 0.
We hold the whole spread of every register of a clock, earliest to latest, to 5% of the period of the 1.0 GHz grade, 50 ps on ``clk``, which is the tighter of the two grades (55.6 ps at 900 MHz).
Because the mean lies inside the spread, no port register is then more than 50 ps from it, which is the distance that sign-off allows port registers on ASAP7 at 1.0 ns, wherever the mean falls.
On the tightest share, the 250 ps of ``noc_req_ready``, 50 ps is 20%, and the 60 ps of clock OCV on the reference come on top, so the ready net keeps about 140 ps for its input buffer, its tree to about 300 selects along the north edge and the select itself.
A larger spread would come out of that net, and a smaller one can't be had without deeper trees on the gated branches.
On hold, late capture on an input with 0 ps outside delay is covered by the input's own wire and buffers, which hold repair sizes against the 10 ps hold uncertainty on top.
The same clock OCV counts on hold at SS, where the reference is taken early and the capture late, so the slow corner, not the fast one, binds hold on such inputs.
The flow repairs each corner last in a session of its own, because with both corners in one session the reference register is a compromise that lay 16 ps from the slow corner's mean.

Ready tree
~~~~~~~~~~

``noc_req_ready`` selects between the next and the kept word at 296 request registers along the north strip, between about x = 40 and 170 um, and the valid, write and count flops of the port take it too.
At 1.0 GHz its share is 1,000 less 720 ps outside and 30 ps of uncertainty, 250 ps, counted from the reference register's late clock, while the capture takes its early clock.
With LVT clock buffers the tree took about 300 ps to the registers' mean at SS, and the OCV between reference and capture came to 71 ps on setup and 79 ps on hold, where the outside delay can be 0 ps.
With 10 ps of setup and 4 ps of hold kept, a branch from the port to a data pin must read at most about 150 ps late and at least about 95 ps early, which is 100 to 130 ps of nominal delay once the late (1.05 x 1.08) and early (0.95) derates are applied.
Release 1.3 left that net to the setup repair, whose branches came out 158 to 184 ps long from build to build, so the grade missed by 26 ps.

We build the net as a tree instead, in the layout stage after detailed placement (``flow/ready_tree.tcl``):

- Each register's select is one AOI22 cell behind the ``data_select`` wrapper in the RTL, taking the select, its complement, the next word inverted and the register's own QN. The kit has no 2:1 mux, and an AND-OR cell is two stages from select to output where the AOI22 is one.
- The selects are grouped by x into 16 groups of 18 or 19. Each polarity has its own tree, alike cell for cell from the driver down: a NOR2x2 gate beside the port buffer that takes the port and the valid flop's QN, an INVx13 midway between the halves that drives them, two INVx11 at the centres of the halves, four INVx13 at the quarters and sixteen INVx11 at the groups, all SLVT. The select's tree has an INVx4 between its gate and its driver. An OR2x6 in that place took 26 to 32 ps where the complement's NOR2x2 takes 23 ps, and brought the select to every group 6 to 10 ps after its complement.
- The halves, quarters and groups sit at the centres of what they drive, and the drivers midway between the halves, so the wires of a level are of about one length wherever the registers' centre lies against the port. The stage puts every tree cell on the legal site nearest its point and holds it there (FIRM), and the placer moves the other cells around it. The legalizer had moved group inverters up to 17 um from their selects, and a true cell up to 10 um from its complement.
- The port buffer feeds both roots and one kept BUFx6f, which takes the nine control flops of the port, so that no repair can put a stage between the port and the tree. Every branch needs the same hold margin, so a hold pad, where one is needed, stands once ahead of both roots; with the tree's wires annotated none is needed.
- Every hold repair holds the whole fan-out of the port while it runs, so that no hold buffer lands on a branch that several of its registers share. A hold buffer after the side buffer or at a control flop's data pin had cost those flops up to 47 ps of setup at SS. The corner rounds pad every end that meets hold by less than 6 ps, a control flop on the branch of its shortest path from the port that its longest path does not take, or at its data pin where the two are one path. An end that meets hold takes a pad only while it keeps 10 ps of setup at SS after it, at 25 ps a pad, and the slow round lists that setup for the fast one, because a branch that is short at FF can be the longest at SS. The setup repair at global route can still add hold buffers of its own in the control flops' logic, two on the release layout.
- Every cell and net of the tree, and the nets from the selects to the data pins, are dont_touch from that stage on, and the corner rounds pad no data pin that a tree net drives. The selects are dont_touch from the floorplan on, since a placement repair had swapped or remapped them.
- The clock tree's buffers are SLVT, which took the insertion to the mean at SS from about 300 to about 254 ps, and the OCV of every port path with it.
- The request registers hang on a clock gate of their own. Release 1.4 had them about 8 ps after the registers' mean at SS, release 1.5 about 6 ps after with one leaf of 33 of them 2 ps ahead, and a trial build of 1.6 about 3 ps ahead. Every ps ahead comes off the ready input's setup. Where the clock stage finds them less than 5 ps after the mean at placement, a BUFx12f after the gate delays the whole subtree by a stage, up to two, as long as each stage brings them nearer 10 ps after the mean and not past 20 ps, since the tree's ends lose hold at SS one for one and nothing may pad them, and a leaf that clocks some of them more than 5 ps ahead of the rest gives them to the nearest later leaf within 30 um that stays at 40 sinks or fewer. A later clock costs the same ps of hold on the ready input and of setup on the request outputs. On the release 1.6 layout the stage added one buffer and moved no register, and at 1.0 GHz the request outputs keep +59.2 ps of setup at SS and the tree ends about +9.6 ps of hold at SS and +17 ps at FF.

Each level was sized at placement for the fastest branch that keeps every transition under 50 ps at SS, short of the 60 ps aim (the worst routed branch reads 36 ps), and the tree is not resized after routing. The router takes the tree's nets on M2 to M7 like any signal, and no tracks are reserved for them.
The tree check (``make check-ready-tree``) traces every select back to the port through one tree cell at each level, holds each cell to the master that the tree gave it, and reports the branch spread at SS.

The NoC response registers are the one exception.
Their inputs can change 0 ps after the mean, and on a leaf like any other register they were clocked 20 to 40 ps after the port's reference at FF once OCV was counted, so each bit took seven hold buffers, 160 ps of its setup at SS.
They hang on strong buffers fed one or two levels above their leaves, are listed as offset in the sign-off configuration, and are held by the clock tree check to a window of their own: at or before the mean of the other registers and at most 50 ps ahead of it.
Routed, a group about 17 ps ahead at SS came at the mean at FF, so we aim the groups at about 36 ps ahead at SS, in the middle of what is left of the window.
One level up gave some groups under 15 ps and two levels up 54 to 65 ps, so each twin may also take a BUFx6f delay buffer ahead of it, about 15 ps, and the clock stage takes whichever of the four the arrivals on the tree predict nearest 36 ps.
Those arrivals leave out the load that the twins add to their feed. The clock stage therefore times the twins again once they are in place: a twin whose registers sit less than 20 ps ahead of the mean at SS moves, with the others on its feed, to a clone of the buffer one level above the feed's driver, one stage nearer the root, and a twin more than 45 ps ahead that has no delay buffer gets one. A twin that already has one stays where it lands: on the release 1.6 layout one group was predicted 39.8 ps ahead and came 47.2 ps ahead at placement and 43.1 ps ahead once routed.
Their early launch is counted against the paths that they start, which run into the data macros through the fill select, and hold repair covers those.

The limit is set here once and is not moved to pass a run. ``reg_clk`` gets 5% of its 10 ns, 500 ps.

The compare cycle of a map slot has 970 ps at 1.0 GHz (1,000 less 30) and 1,081 ps at 900 MHz.
The macro access of 218 ps, derated 1.10 x 1.08, takes 259 ps.
That leaves 711 ps at 1.0 GHz for tag compare, way select and entry select into flops, and 661 ps for an update, whose merged data and write enable must meet the macro's 50 ps setup at the write edge.
The tag macros are clocked one buffer stage ahead of the registers and the data macros one stage behind them, which gives the update about two stages more.
Tag inputs give up one stage of setup and data inputs one stage of hold; both had 20 to 60 ps to spare on the 1.1 layout at 1.0 ns.
Before placement the path is estimated at about 630 ps, and the window compare of cycle 2 at about 310 ps. Both figures rest on the typical SRAM view or on estimates.

Long-life rules
---------------

The SDC applies the rules by corner role.

===================  ======================  ======================  ================
Corner               Late, cells             Late, SRAM              Early
===================  ======================  ======================  ================
slow, setup, aged    1.05 x 1.08 = 1.134     1.10 x 1.08 = 1.188     0.95
fast, hold, unaged   1.05                    1.10                    0.95, SRAM 0.90
===================  ======================  ======================  ================

- Nets are derated 5% early and late at every corner.
- Maximum transition is 70 ps on data nets and 45 ps on clock nets at every corner. The clock limit stands in the SDC as a clock-path limit, which the timer's slew report leaves out, so our clock slew check reads every pin of the clock network at SS, TT and FF in both modes.
- The SRAM's extra 5% stands in for the missing slow view.
- The limits file can't state a late-only derate for one corner, so a project check holds the SDC to these values.

Hold is checked at the fast corner unaged, as the long-life rules require, with 5% early derate on cells and nets, 10% on the SRAMs and 10 ps of hold uncertainty.
Hold repair aims 5 ps beyond that, so the few picoseconds of slack left at sign-off lie on top of margins that already take the worst on-chip spread.
We keep that setting and do not add more, for three reasons.
The worst hold paths are short register-to-register connections inside the block, such as a scan input taken from the neighbouring flop's output, whose both ends hang on the same tree, so the top's routing can't move them.
Aging only slows cells, so an aged fast corner would have more hold slack, not less.
The SRAMs' typical-only views take 10% early derate at the fast corner, twice that of the cells, which covers their missing fast view.
A larger hold margin would add delay buffers on every short path and take area and SLVT share from the setup paths, for a risk that these derates already cover.
Paths through the block's ports are timed again at the top with the fast-corner timing model.

Throughput
----------

A map slot is two cycles, so the map pipe takes one operation every two cycles, 500 for each 1,000 cycles.
The arbiter alternates between a waiting retire and a waiting read, and gives every slot to one kind when the other is not waiting.
The goal is measured on hits with 4 KiB random reads and writes, half each, where each write replaces one mapped entry and the backend answers within 100 cycles.
Each operation then moves one word, so ``disp_`` and ``gc_`` each carry 250 words for each 1,000 cycles, a quarter of their rate.

A write holds its window entry for the backend round trip L plus about six cycles of issue, capture, prefetch and arbitration (estimate).
At the goal, 0.25 writes a cycle and L = 100 keep about 27 entries in use.

For other mixes the one-word ports and the window set the rates:

=======================================  =========================================
Stream                                   Operations a cycle, at most
=======================================  =========================================
reads of r runs                          min(1/2, 1/r)
updates that replace k mapped entries    min(1/2, 1/k)
writes, backend round trip L             min(1/2, WINDOW_DEPTH / (L + 6))
writes that each fill a zone             min(1/2, 32 / (L + 6)), and no more than
                                         firmware's rate of ``FREE_PUSH`` and
                                         ``ZONE_POP`` once 32 zones are used
half reads of r runs, half writes        reads min(1/4, 1/r)
=======================================  =========================================

A stream of 32 KiB reads of eight runs thus runs at 125 reads for each 1,000 cycles.
Misses hold the arbiter for a NoC round trip and are outside the goal.

Window depth
------------

WINDOW_DEPTH is a parameter of the top with no override. It is accepted from 48 to 80.
It moves the size most, because each entry adds a 40-bit key compare, a mask overlap and 49 flops.

We set it once, from the first synthesis at 64.
If that gives S cells, and c cells for each entry, the depth becomes 64 + (52,000 - S) / c, rounded and held to 48 to 80.

==========================  ============  ===============  =====================
WINDOW_DEPTH                Cells         Cell area        Synthesis run
==========================  ============  ===============  =====================
64                          42,067        7,395 um2        first synthesis
80                          44,796        7,878 um2        depth set from it
==========================  ============  ===============  =====================

The 16 extra entries add 2,729 cells, so c is about 170, and 64 + (52,000 - 42,067) / 170 = 122, which the range holds to 80.
The default is therefore 80, and the count of 44,796 cells is tracked against 52,000 in the run table.
The sign-off ceiling is 104,000 cells, twice the planned count, because synthesis settings alone move the count by about half.

- Above 64 the reorder macros become ``fakeregfile_128x64`` (8.36 x 33.6 um), so at 80 both are 128x64 macros with 80 words in use, and the floorplan is recomputed from the synthesized area.
- At 48 the goal mix still fits, but a write-only stream with L = 100 is window-bound at about 48 / 106, 0.45 writes a cycle.
