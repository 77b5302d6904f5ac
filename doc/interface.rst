MANGHEN-ZNS interface
=====================

MANGHEN-ZNS presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
This document gives what is seen at the ports and registers of ``manghen_zns``, fully enough to verify the block from it.
It covers revisions 01 and 02, which differ only in three registers.
All ports are synchronous to ``clk`` except the register port, which is synchronous to ``reg_clk``.
A transfer on a valid/ready port happens at a rising edge of its clock where both valid and ready are high.

Ports
-----

=================  =====  =====  =====  ==========================================================
Port               Dir    Width  Edge   Description
=================  =====  =====  =====  ==========================================================
``clk``            in     1      south  Core clock, 900 MHz
``rst_n``          in     1      south  Core reset, active low, asynchronous, synchronized inside
``por_n``          in     1      south  Power-on reset, active low, asynchronous, synchronized inside
``cmd_valid``      in     1      west   Host command valid
``cmd_ready``      out    1      west   Host command ready, from a flop
``cmd_data``       in     128    west   Host command (see Command)
``disp_valid``     out    1      west   Dispatch word valid
``disp_ready``     in     1      west   Dispatch word ready
``disp_data``      out    64     west   Dispatch word (see Dispatch word)
``app_valid``      out    1      east   Zone append valid
``app_ready``      in     1      east   Zone append ready
``app_data``       out    96     east   Zone append (see Append)
``cpl_valid``      in     1      east   Append completion valid
``cpl_ready``      out    1      east   Append completion ready, from a flop
``cpl_data``       in     64     east   Append completion (see Completion)
``noc_req_valid``  out    1      north  NoC request valid
``noc_req_ready``  in     1      north  NoC request ready
``noc_req_write``  out    1      north  1 for a line write (eviction), 0 for a line read (fill)
``noc_req_addr``   out    40     north  Line key of the map line
``noc_req_data``   out    256    north  Line data of a write, zero for a read
``noc_rsp_valid``  in     1      north  NoC response valid
``noc_rsp_ready``  out    1      north  NoC response ready, from a flop
``noc_rsp_data``   in     256    north  Line data of a read response; unread for a write response
``gc_valid``       out    1      south  Displaced location valid
``gc_ready``       in     1      south  Displaced location ready
``gc_data``        out    32     south  Displaced physical entry
``reg_clk``        in     1      south  Register port clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``      in     1      south  Register port reset, active low, asynchronous, synchronized inside
``reg_req``        in     1      south  Register request level
``reg_ack``        out    1      south  Register acknowledge level
``reg_write``      in     1      south  1 for a write
``reg_addr``       in     10     south  Register word address
``reg_wdata``      in     32     south  Write data
``reg_rdata``      out    32     south  Read data, valid while ``reg_ack`` is high after a read
``scan_en``        in     1      south  Scan shift enable
``scan_in``        in     16     south  Scan chain inputs (chains 0 to 14 on ``clk``, chain 15 on ``reg_clk``)
``scan_out``       out    16     south  Scan chain outputs
=================  =====  =====  =====  ==========================================================

Every data input goes straight into a flop and every output comes straight from one.
On the receiving ports (``cmd_``, ``cpl_``, ``noc_rsp_``) ready comes from a flop.
On the sending ports (``disp_``, ``app_``, ``gc_``, ``noc_req_``) valid and data hold until the beat is taken, and a beat is never repeated or dropped.

Data formats
------------

A line key is 40 bits, the volume (4) above the line number (36).
A map line holds eight 32-bit physical entries, one for each 4 KiB block of the 32 KiB line. On ``noc_req_data`` and ``noc_rsp_data`` the entry of block i is bits 32i + 31 to 32i.

Command (``cmd_data``)
~~~~~~~~~~~~~~~~~~~~~~

======  =============  ============================================================
Bits    Field          Meaning
======  =============  ============================================================
1:0     opcode         0 read, 1 write, 2 and 3 invalid
17:2    host_tag       Returned in the dispatch words or error record
21:18   volume         Volume number
60:22   lba            4 KiB block address within the volume; line = lba[38:3], first block = lba[2:0]
64:61   count          Block count, 1 to 8
127:65  reserved       Unread; the NVMe target's own fields
======  =============  ============================================================

A command is valid when its opcode is 0 or 1, its count is 1 to 8, first block plus count is at most 8 (the command stays in its line), and its line is below ``VOL_LINES`` of its volume.
A volume whose ``VOL_LINES`` is 0 is disabled.

Physical entry
~~~~~~~~~~~~~~

=====  ======  ====================================
Bits   Field   Meaning
=====  ======  ====================================
31     mapped  1 when the block has been written
30:18  zone    Zone number
17:0   block   Block within the zone
=====  ======  ====================================

An unmapped entry is all zeros. Firmware initializes the map table in DRAM to zeros.

Append (``app_data``)
~~~~~~~~~~~~~~~~~~~~~

======  ===========  ================================================================
Bits    Field        Meaning
======  ===========  ================================================================
1:0     epoch        Core reset epoch, copied into the completion
9:2     sequence     Window slot in bits 8:2 and wrap bit in bit 9, copied into the completion
22:10   zone         Zone to append to
26:23   count        Block count, 1 to 8
29:27   first        First block within the line
33:30   volume       Volume
69:34   line         Line number
85:70   host_tag     Host tag of the write
95:86   reserved     Zero
======  ===========  ================================================================

The backend fetches the host data by host tag, appends the blocks to the zone, and completes the host write itself.

Completion (``cpl_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===========  ================================================================
Bits    Field        Meaning
======  ===========  ================================================================
1:0     epoch        Epoch of the append
9:2     sequence     Sequence of the append
13:10   status       0 success, any other value an error
26:14   zone         Unread, because the engine keeps each append's zone itself
44:27   start        Block within the zone where the append landed
63:45   reserved     Unread
======  ===========  ================================================================

The new entry of block ``first + i`` is ``{1, zone, start + i}``.

Dispatch word (``disp_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ===========  ================================================================
Bits    Field        Meaning
======  ===========  ================================================================
15:0    host_tag     Host tag of the read
19:16   status       0 success, otherwise the command error code
22:20   first        First block of the run within the line
26:23   length       Run length, 1 to 8; 0 on an error word
58:27   physical     Physical entry of the run's first block
59      last         1 on the last word of the read
63:60   reserved     Zero
======  ===========  ================================================================

A read of blocks ``first`` to ``first + count - 1`` gives one word for each run, in block order.
A run is a maximal group of consecutive blocks that are either all unmapped (physical is zero) or all mapped in one zone with block numbers rising by exactly one.
A read that fails the command checks gives one word with its status, the command's first block, length 0, physical 0 and last set.

Displaced location (``gc_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One 32-bit physical entry that an update replaced. An update pushes one word for each mapped entry it replaces, in block order; unmapped entries push nothing.

Command error codes
~~~~~~~~~~~~~~~~~~~

====  ============  ================================================
Code  Name          Cause
====  ============  ================================================
0     OK
1     BAD_OPCODE    Opcode 2 or 3
2     BAD_LENGTH    Count 0 or above 8, or first + count above 8
3     BAD_VOLUME    Line at or above ``VOL_LINES`` of the volume
====  ============  ================================================

The checks are applied in the order of the table, and the first that fails gives the code.
A failed write, and a command with opcode 2 or 3, is recorded in the error queue and counted when it leaves the intake stage; nothing is appended. It leaves only when the error queue has room for two records (see ``ERROR_POP``), and while it waits one more command can be accepted behind it, after which ``cmd_ready`` stays low.
A failed read gives its error dispatch word and no error record.

Reads and writes
----------------

Commands are accepted in order. A write takes the next window slot and sequence number, and an open zone with room for its blocks, and its append is issued on ``app_``.
Writes issue in acceptance order. A write that can't get a slot or a zone waits in a two-entry wait buffer, so later reads go on. A third write that can't issue holds ``cmd_ready`` low. Because ``cmd_ready`` comes from a flop, one more command can be accepted in the cycle after the third write; the command after that is held.
After a core reset the sequence restarts at slot 0 with wrap bit 0.

A read returns, for each block, the mapping of the last write to that block that was accepted before the read, or the mapping of a later write to that block that has already retired.
A read never returns a mapping older than that of the last earlier-accepted write, unless that write completed with an error, in which case it returns the mapping from before that write.
A read that overlaps a write still in the window or the wait buffer is held until that write retires. At most 16 reads are held; a further read that must be held holds ``cmd_ready`` low, and up to two more commands are accepted behind it.
A read that overlaps none is not held, so it is dispatched while earlier writes to other blocks of its line still wait for their completions.
Reads are not ordered among themselves: dispatch words of different reads never interleave, but a later read can dispatch before an earlier one.

Writes retire in issue order. A write retires when its completion has arrived and every earlier write has retired.
A successful retire writes the new entries into the map line, pushes the displaced entries to ``gc_``, and frees the window slot.
A retire whose completion has a non-zero status leaves the map and ``gc_`` untouched, releases the reads held on it onto the old mapping, closes its zone as failed, and records the host tag and status in the error queue.

Completions
~~~~~~~~~~~

A completion is dropped and counted in ``STALE_CPL`` when its epoch is not the current epoch, or when it carries the current epoch while appends are held after a core reset (see Resets).
A completion is dropped and counted in ``SPURIOUS_CPL`` when its slot is not waiting for a completion or its wrap bit differs from the slot's.
Completions can arrive in any order.

Zones
~~~~~

The engine holds 32 zone entries, each empty, open or closed. An open entry holds a zone number and its room, the ``ZONE_CAP`` that held when the zone was opened less the blocks already given to appends, so a change of ``ZONE_CAP`` affects only zones opened later.
A write takes the lowest-numbered open entry with room for all its blocks.
When no open entry has room, the lowest-numbered empty entry is opened with the zone at the head of the free-zone list.
When no entry is empty and none is closed, and the free list holds a zone, the open zone with the least room is closed, the lowest-numbered entry on a tie, and the write waits until an entry is empty. How long the search for that zone takes is free.
A zone whose room falls to 0 is closed. A retire with an error closes its zone if it is still open, and in every case marks the zone as failed.
A closed entry keeps its zone until every append given to that zone has retired. The zone's record is then pushed to the zone queue and the entry becomes empty. Records ready in the same cycle are pushed lowest entry first, one a cycle, and they wait in their entries while the zone queue is full.
A zone is therefore reported only after its last append has been taken on ``app_`` and has retired, and a write that needs an empty entry can wait for a backend round trip.
A write waits while the free list is empty; firmware pushes zones through ``FREE_PUSH``.
A write whose count is above ``ZONE_CAP`` can't open a zone. It takes an open entry that still has room from an earlier, larger ``ZONE_CAP``, and otherwise waits with no report, and three such writes stop the command port.
Closed zones are reported in the zone queue, read through ``ZONE_POP``.

Map cache
~~~~~~~~~

The forward map cache is four-way, 256 sets, with tree pseudo-LRU replacement. The pseudo-LRU bits of a set change only on a hit or a fill in it; a flush write-back, an error read and an error retire leave them.
The tag is the volume and line bits 35:8; the set index is line bits 7:0 XOR the volume shifted left by 4.
A miss requests the line on ``noc_req_`` (write 0, address the line key). A dirty victim is first written on ``noc_req_`` (write 1) and held in a two-line victim buffer until its write response arrives.
A miss waits for its own fill, and the NoC stop answers in request order, so by the time a later miss requests a fill every earlier write has been answered. A fill is therefore never requested for a line whose write is still unanswered, and a fill never returns a line older than its last eviction.
The victim way is the lowest-numbered invalid way, otherwise the pseudo-LRU way, which is never the way that the last operation on that set used.
The NoC stop answers every request with exactly one response beat, in request order. A write's response carries no data.

Throughput and latency
----------------------

The block sustains one map operation every two cycles on hits.
A read hit without contention presents its first dispatch word at most seven cycles after the command is accepted.
Other rates follow from the one-word ports: a read of r runs takes r cycles of ``disp_``, an update that replaces k mapped entries takes k cycles of ``gc_``, and writes issue at most WINDOW_DEPTH per backend round trip, or 32 when each fills a zone, because a zone's entry is held until its appends retire.
A read is granted a map slot only with room for eight words in the 24-word dispatch FIFO, and a retire only with room for eight words in the 24-word GC FIFO, counting words reserved by earlier grants still in the pipeline. So a stalled ``disp_`` or ``gc_`` stalls only the operations that feed it.

Registers
---------

The register port uses a four-phase level handshake on ``reg_clk``. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``; the engine performs the access once and raises ``reg_ack``, with ``reg_rdata`` valid for a read; the requester lowers ``reg_req``; the engine lowers ``reg_ack``. Address, write and data must be stable while ``reg_req`` is high.
The registers are in the core domain. ``reg_addr`` is a word address. An unused address reads 0 and ignores writes, bits that a register does not define read 0 and ignore writes, and ``FLUSH`` and ``FREE_PUSH`` read 0.

Revision 02 adds ``FREE_LOW_MARK`` and the ``FREE_LOW`` bit of ``STATUS``, and reads its own value in ``ID``. Entries marked revision 02 are absent from revision 01, where address 0x00A is unused and ``STATUS`` bit 7 reads 0.

=========  ===============  ======  =========  ==============================================================
Address    Name             Access  Reset      Description
=========  ===============  ======  =========  ==============================================================
0x000      ID               RO                 Block identifier, 5A4E5301 in revision 01 and 5A4E5302 in revision 02. The low byte is the revision.
0x001      CONTROL          RW      0          Bit 0 ENABLE: commands are accepted only when 1
0x002      FLUSH            WO                 A write starts a flush, except while FLUSH_BUSY is set
0x003      STATUS           RO/W1C  0          See below
0x004      WINDOW_DEPTH     RO      80         Window depth parameter
0x005      ZONE_CAP         RW      0x40000    Blocks in a zone, bits 18:0, 8 to 0x40000, because a write of eight blocks must fit an empty zone
0x006      FREE_PUSH        WO                 Bits 12:0 push a zone onto the free list; a push to a full list is dropped and counted
0x007      FREE_COUNT       RO      0          Zones in the free list, 0 to 32
0x008      ERROR_POP        RO                 Read pops the error queue (see below)
0x009      ZONE_POP         RO                 Read pops the zone queue (see below)
0x00A      FREE_LOW_MARK    RW      4          Revision 02 only. Bits 5:0 set the free count at or below which ``FREE_LOW`` is set
0x010      CMD_READS        RO      0          Read commands accepted
0x011      CMD_WRITES       RO      0          Write commands accepted
0x012      CMD_ERRORS       RO      0          Commands that failed the checks
0x013      MAP_HITS         RO      0          Map operations that hit
0x014      MAP_MISSES       RO      0          Map operations that missed
0x015      EVICTIONS        RO      0          Dirty lines written to the NoC
0x016      RETIRES          RO      0          Writes retired, successful or not
0x017      CPL_ERRORS       RO      0          Completions with non-zero status that are not dropped, counted when they retire
0x018      STALE_CPL        RO      0          Completions dropped for their epoch
0x019      SPURIOUS_CPL     RO      0          Completions dropped for their slot or wrap bit
0x01A      STALE_NOC        RO      0          NoC responses dropped after a core reset
0x01B      FREE_OVERFLOW    RO      0          Free-list pushes dropped
0x01C      ERROR_OVERFLOW   RO      0          Error records that waited for room in the error queue, counted once each when it is next to leave and first finds no room
0x01D      GC_WORDS         RO      0          Words sent on ``gc_``
0x01E      DISP_WORDS       RO      0          Words sent on ``disp_``
0x020-02F  VOL_LINES[v]     RW      0          Lines in volume v; 0 disables the volume
=========  ===============  ======  =========  ==============================================================

Counters are 32 bits and wrap. ``CMD_READS`` and ``CMD_WRITES`` count accepted commands by opcode, failed ones included. A command is counted in ``CMD_READS``, ``CMD_WRITES`` and ``CMD_ERRORS``, and a failed write's error record is pushed, when it leaves the intake stage, which can be many cycles after its transfer while the pipeline is stalled. Each map operation of a read or an update counts once in ``MAP_HITS`` or ``MAP_MISSES``; an error read and an error retire count in neither.

STATUS bits: 0 SWEEP_BUSY, 1 FLUSH_BUSY, 2 FLUSH_DONE (write 1 to clear it and release commands), 3 ERROR_PENDING, 4 FREE_EMPTY, 5 ZONE_PENDING, 6 IDLE (no command, write, held read or map operation in flight, and no flush in progress, so IDLE is low while FLUSH_BUSY is set; IDLE can be set while words wait in the dispatch and GC FIFOs and while NoC write responses are owed), 7 FREE_LOW (revision 02 only, set while ``FREE_COUNT`` is at most ``FREE_LOW_MARK``). After a reset and the sweep, STATUS reads 0x50 in revision 01 (FREE_EMPTY and IDLE) and 0xD0 in revision 02, where FREE_LOW is set as well.

FREE_LOW_MARK (revision 02 only): bits 31:6 read 0 and ignore writes. A core reset returns the mark to 4, and a register port reset leaves it. FREE_LOW is read-only, and a write to it has no effect. With a mark of 0 it equals FREE_EMPTY, and with a mark of 32 or more it is always set, because the free list holds at most 32 zones.

ERROR_POP: bit 31 valid, bit 20 kind (0 command error, 1 completion error), bits 19:16 status, bits 15:0 host tag. The queue holds 8 records; a read of an empty queue returns 0. No record is dropped. Counting the records on their way in, a failed command leaves the intake stage only while the queue has room for two records, so it waits there with ``cmd_ready`` falling behind it, and an error retire waits, with every retire after it, until the queue has room for one. A retire's record then finds room even when a failed command's arrives in the same cycle, and failed commands alone fill at most seven places. Records enter in the order in which they were granted room, a failed command's before an error retire's granted in the same cycle.

ZONE_POP: bit 31 valid, bit 30 failed (an append given to the zone retired with an error), bits 12:0 zone. The queue holds 32 records. Each zone is reported exactly once, after every append given to it has retired (see Zones), unless a core reset clears it first.

Flush
~~~~~

A write to ``FLUSH`` stops command acceptance (``cmd_ready`` low), lets the intake stage, wait buffer, window and hold queue drain, then writes back every dirty map line on ``noc_req_`` and waits for all NoC responses. It then sets ``FLUSH_DONE``. Commands stay blocked until ``FLUSH_DONE`` is cleared or a core reset. A write to ``FLUSH`` while ``FLUSH_BUSY`` is set has no effect, and one while ``FLUSH_DONE`` is set starts a new flush.
A planned core reset follows a flush. An unplanned core reset loses the dirty lines.

Resets
------

``por_n`` is asserted at power-on, together with ``rst_n`` and ``reg_rst_n``. It resets everything, including the epoch and the count of owed NoC responses, which no other reset clears. The epoch is 0 during it and advances when the core reset ends, so the first appends after power-on carry epoch 1.

A core reset (``rst_n`` low) alone clears the window, wait buffer, hold queue, zones, free list, queues, FIFOs, registers and PLRU, and drops every beat not yet taken on the sending ports. The reset passes a three-flop synchronizer, so it acts at the fourth rising ``clk`` edge after ``rst_n`` falls, and a transfer can still happen at the first four. From that edge, and for the tag sweep after the reset, ``cmd_ready``, ``cpl_ready`` and ``noc_rsp_ready`` are low and no sending port is valid. ``por_n`` acts the same way. When it ends, the epoch advances by one (modulo 4) and the engine sweeps all 256 sets to invalidate the tags (256 cycles). Completions of appends issued before the reset carry the old epoch and are dropped; NoC responses owed to requests issued before the reset are dropped. A core reset overlapping a register port reset has the same effect as each alone.

The engine counts, for each of the four epoch values, the appends still owed a completion. An append taken on ``app_`` adds one to the count of its epoch. A completion taken on ``cpl_`` removes one from the count of the epoch it carries, unless that count is zero, whether the completion is then used or dropped. The counts are cleared only by ``por_n``.
When a core reset ends and the epoch advances to e while the count of e is not zero, no append is issued and every completion that carries epoch e is dropped and counted in ``STALE_CPL``, until the count of e reaches zero. The completion that brings the count to zero is itself dropped; the next one is checked as usual. Meanwhile writes wait in the wait buffer and then hold ``cmd_ready`` low, as with a full window, and reads go on.
The backend must return exactly one completion for each append taken, including appends taken before a core reset. A completion that never arrives blocks appends after the fourth core reset that follows, until ``por_n``.

A register port reset (``reg_rst_n`` low) alone clears only the ``reg_clk`` side of the bridge: ``reg_ack`` goes low. An access that had reached the core is completed there exactly once; one that had not is not performed. After the reset, the next request is taken only once the core side is idle.
No access is performed while the core is in reset or sweeping. A request pending over a core reset is performed after the sweep, and one that the core had performed but not yet acknowledged when the reset began is performed again after the sweep, so its effect is the one after the reset.
``reg_ack`` rises only for an access that was performed. An access that the core completed just before a core reset began can still be acknowledged up to 4 ``reg_clk`` cycles after the reset began; otherwise ``reg_ack`` stays low while the core is in reset or sweeping.

Requests that meet
------------------

=====================================================  ========================================================================
Case                                                   Outcome
=====================================================  ========================================================================
Read overlapping an in-flight or waiting write         Held until that write (the youngest overlapping one) retires
Read and a later write to the same block               Either mapping may be returned (order free)
Two writes to the same block                           Retire in issue order; the later mapping stands; both old entries go to ``gc_``
Two reads of one line                                  Order free; words of one read never interleave with another's
Retire in the same cycle as a read's hold decision     The read is held and released at once; never lost
Completion written as the retire prefetch reads        The prefetch reads only slots whose done bit is set, so it takes it next cycle
Two completions for one slot                           The second is dropped as spurious
Error completion with reads held on it                 Reads released onto the old mapping
Miss whose victim holds a held read's line              The held read refills the line when released
Eviction then fill of the same line                    The fill is requested only after the write's response
Free-list push to a full list                          Dropped and counted
Write of a zone's last blocks                          Zone closed; reported once that append is taken on ``app_`` and retires
Error retire while a write chooses its zone            The retire closes the zone first and the write takes another; a write given the zone a cycle earlier keeps it, and the zone's record waits for its retire
Two register accesses                                   Performed one at a time, in order
Flush with writes in flight                            Writes retire first; dirty lines then written back
=====================================================  ========================================================================
