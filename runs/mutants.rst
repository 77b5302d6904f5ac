Mutation survivors 92, 95 and 107
---------------------------------

The sign-off mutation check left three control mutants alive, and none of them shows at the
ports with the clocks of the interface document.
We proved all three equal to the RTL.
Mutant 95 does show once ``reg_clk`` stops for longer than two core resets, so its proof holds
the two clocks to the ratio that the interface gives.
The testbench was not changed for them.
The RTL of the 1.0 GHz grade changed the draw: the same change of ``map_idle`` is drawn as mutant 106 there, and 92 and 95 keep their numbers.
With the data selects of release 1.4 it is drawn as 107 again, and 92 and 95 keep theirs; sign-off's mutation check of 1.4 leaves exactly these three alive (CI draw on 3acc590).
The zone entries of release 1.5 move the three to 93, 96 and 108, and sign-off's mutation check leaves exactly these alive (CI draw on 6322f3d). Mutant 93 is the same change at ``zns_zone_alloc.sv:284``, where a least-room close is now made only while no entry is closed, and the close leaves its entry closed, so ``scan_want`` is again low in the next cycle.
``make mutant-proofs`` proves them under the numbers of the current draw; the records below keep the numbers of the run they come from.
On the RTL of release 1.5 the proofs of 93 (493 registers, 7 invariants), 108 (1,038, 13) and 96 (836, 21) passed, and the controls 2 and 4 failed at step 1 as before.

======  ==========================  =====================================================  ==========
Mutant  Place                       Change                                                 Outcome
======  ==========================  =====================================================  ==========
92      ``zns_zone_alloc.sv:278``   ``least_close`` stuck at 0 in the reset of the search  proved
95      ``zns_reg_bridge.sv:174``   ``acc_done`` stuck at 1 in the load of ``core_rdata``  proved [1]_
107     ``zns_map_pipe.sv:563``     first five terms of ``map_idle`` stuck at 1            proved
======  ==========================  =====================================================  ==========

.. [1] Under the clock ratio of the interface, see Mutant 95 under the clock rule.

What the mutants change
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 92 keeps ``scan_done`` for one more cycle after a least-room close and so clears
``best_index`` and ``best_room`` one cycle late.
The close empties the entry that it names, so ``scan_want`` is low in that cycle and no second
close can follow.
The stale ``best_index`` reaches ``zone_push_zone`` only while ``zone_push_valid`` is low, and
the zone queue loads a record only on a push.

Mutant 107 drops ``sweep_busy``, ``s2_valid``, ``miss_active``, ``flush_active`` and
``flush_push_pending`` from ``map_idle``.
Every read or retire holds eight words of the dispatch or GC FIFO from its grant to its result
words, so ``disp_idle`` or ``gc_idle`` is low while it is in the pipeline.
Every flush step runs in the sweep state of the flush, where FLUSH_BUSY holds STATUS.IDLE low and
the drain is over, and no register access is taken during the tag sweep.
STATUS and the drain therefore see the same value, and only the drain count can differ, outside
the drain, which a write to FLUSH always enters with a fresh count.

Mutant 95 loads ``core_rdata`` in the valid cycle of an access as well as in its done cycle.
The early value is replaced one core cycle later, and the register side takes ``core_rdata`` only
once the acknowledge has crossed.
It shows in one case, which a scratch bench outside the project reproduced: a read of STATUS is
done and one ``reg_clk`` edge follows, ``reg_clk`` then stops, a core reset comes, the repeated
read is cut short by a second core reset in its valid cycle, and the register side takes the old
acknowledge during the done cycle of the third read.
The design then returns the STATUS of the first read (``0x00000040``) and the mutant that of the
read cut short (``0x00000050``), both with ``reg_ack`` high.
This needs the old acknowledge to survive two tag sweeps, over 512 core cycles, while at 100 MHz
against 900 MHz it is taken within four ``reg_clk`` cycles of the first reset.
The interface document gives ``reg_clk`` at 100 MHz, and the integration notes require both
clocks to run while any reset is asserted, which the case above breaks, so we added no testbench
case and proved the mutant equal under that clock rule instead.
The mutant stays a survivor of the sign-off, which does not read the proofs.

Proofs
~~~~~~

``make mutant-proofs`` runs ``tools/mutant_proof.py`` for each mutant in ``MUTANT_PROOFS`` and
for the controls in ``MUTANT_CONTROLS``.
The script builds one harness with two copies of the top, one of them with the mutant applied
and its modules renamed.
The units that the mutant cannot reach are cut at their pins: each output is one free input that
both copies share, and each input is compared.
The map macros are cut at their wrappers in the same way.
Both copies start from all zeros, every input changes freely at every step, ``clk`` and
``reg_clk`` included, and ``scan_en`` is held low as the sign-off holds it.
Only the proofs of mutant 95 and its control hold the clocks to a rule, given below.
In every step the harness asserts that all top outputs and cut inputs agree, that every
register except those named by the mutant's entry agrees with its twin, and the mutant's
invariants.
SymbiYosys proves the assertions by k-induction at depth 4 with Yices, and the whole target took
45 minutes on one thread.

=====  ==============================  =========  ==========  ================================  ======
Proof  Units kept whole                Registers  Invariants  Result                            Time
=====  ==============================  =========  ==========  ================================  ======
92     zone_alloc, regs                456        7           pass                              7 min
107    map_pipe, regs, reg_bridge      1,036      13          pass                              35 min
95     reg_bridge, regs, map_pipe [2]  835        21          pass                              5 min
2      zone_alloc, regs                459        0           fail at step 1 on ``best_room``   8 s
4      reg_bridge, regs, map_pipe [2]  836        0           fail at step 1 on ``held_write``  20 s
=====  ==============================  =========  ==========  ================================  ======

.. [2] With the NoC interface, the dispatch port and the GC port inside the map pipeline cut at
   their pins.

Mutant 2 (``'!scan_done'`` stuck at 0 in the logic of ``best_index``) is caught by
``test=zones`` and serves as the control, and its proof fails in the base case.
The equivalence checker's sequential mode was tried first and ended without an answer, both on
the whole top and with the other units cut, so the proofs run in SymbiYosys.
Mutant 4 (the value after ``if (!req_level && !start) begin`` stuck at 0 in the logic of
``held_write``, drawn at line 59, with the assignment on line 60) is caught by ``test=fifo`` and
serves as the control of mutant 95, under the same clock rule.

Mutant 95 under the clock rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` runs at 100 MHz and ``clk`` at 900 MHz, so one ``reg_clk`` cycle spans nine ``clk``
cycles.
Between two rising edges of ``reg_clk`` there are nine rising edges of ``clk``, or eight or ten
where the edges of the two clocks drift past each other.
We allow 7 to 11, one more each way.
Only the rising edge of ``reg_clk`` is bounded, because the register side uses no falling edge,
so the duty cycle is free.
The integration notes require both clocks to run while any reset is asserted.
The cycle rule holds at all times, so it keeps ``reg_clk`` running whenever ``clk`` runs, through
every reset. ``clk`` itself may stop at any time, and ``reg_clk`` then stops with it.
The resets, the register port and all other inputs change freely, and no reset pulse width is
assumed.

The harness counts the rising ``clk`` edges and takes a copy of the count at each rising
``reg_clk`` edge.
In every step it assumes:

- at most 11 rising ``clk`` edges since the last rising ``reg_clk`` edge,
- at least 7 in the last whole ``reg_clk`` cycle, from the second rising edge of ``reg_clk`` on.

A ``clk`` edge in the same step as a ``reg_clk`` edge counts in the cycle that begins there.

The proof keeps the bridge, the register file and the map pipeline, because the tag sweep after
each core reset is what keeps an old acknowledge apart from the next access.
Only ``core_rdata`` may differ between the copies.
The 21 invariants say, in short:

- Nothing moves before the second rising edge of ``reg_clk``, under the power-on reset.
- Every level of the request lasts a ``reg_clk`` cycle, so the core samples each one. A harness
  register keeps ``req_level`` from before the last rising edge of ``reg_clk`` for these.
- The core runs one access at a time, each on a request that it saw rise once.
- The acknowledge synchronizer holds no old acknowledge while an access runs or a request waits.
- An acknowledge that a core reset drops leaves the synchronizer within about two ``reg_clk``
  cycles, early in the 256-cycle sweep.
- The early read data of the mutant stands only while no acknowledge is on its way.

Before trusting the pass we ran the same proof with the clock rule taken away, once whole and
once with only the longest cycle dropped, so that ``reg_clk`` may stop.

==================================================  ========================  ==============================================  ======
Run                                                 Clock rule                Result                                          Time
==================================================  ========================  ==============================================  ======
``make mutant-proofs``                              7 to 11                   pass                                            5 min
``mutant_proof.py 95 DIR --free-clocks``            none                      induction fails on the request levels           36 s
``mutant_proof.py 95 DIR --stopping-clock``         at least 7                induction fails on the dropped acknowledge      97 s
``make mutant-proofs``, control 4                   7 to 11                   fail at step 1 on ``held_write``                20 s
==================================================  ========================  ==============================================  ======

All four use k-induction at depth 4 with Yices on one thread.
The two runs without the whole rule end UNKNOWN.
Their base case holds for its four steps and the induction step has a counterexample, so they
are neither a proof nor a disproof.

With free clocks the first invariant to fail is the one on request levels.
In the counterexample the request falls at one rising edge of ``reg_clk``, and the next rising
edge follows a single ``clk`` edge later, while the core's synchronizer still passes the old
level on.
This needs ``reg_clk`` faster than ``clk``.
It breaks the invariant but not yet the read data, and we did not find out whether the mutant
differs from the RTL in that case.

With ``reg_clk`` free to stop, the invariant on dropped acknowledges fails, and the
counterexample is the start of the probe's case.
A read's acknowledge is in the first synchronizer flop when a core reset drops ``done_level``.
The next ``reg_clk`` cycle lasts 33 ``clk`` cycles, so the old acknowledge reaches the output of
the synchronizer 35 cycles into the sweep, where the invariant allows at most 24.
The probe went on from this state, through a second reset that cut the repeated read short, to
the wrong read data.
Neither failing run reaches the wrong data from reset, because that takes three tag sweeps, over
1,500 solver steps.

Control 4 fails at the first rising edge of ``reg_clk``, which also shows that the rule lets the
register side move.
No run covers a whole register access under the rule, because the first one comes only after
the sweep that follows power-on.
The invariants rest on the bridge as it is, so a change to the bridge, its synchronizers or the
sweep length needs them reviewed.

Sign-off
~~~~~~~~

``signoff run signoff/manghen_zns.toml --only bench,mutants -j 3``, with an output folder of its own,
passed both checks, with the three mutants still listed as survivors, because the sign-off does
not read these proofs.

=======================  =================================================
Check                    Result
=======================  =================================================
bench                    16 of 16 items passed, 65 s
mutants, all             30 of 30 caught, 100 % (at least 85)
mutants, control         17 of 20 caught, 85 % (at least 70), 1 equivalent
=======================  =================================================

Mutant 101
----------

The mutation run of release 1.2 at 1.0 GHz drew mutant 101 in the window: ``read_advance`` stuck
at 1 as the condition of the match register at ``zns_window.sv:147``, in the logic of
``u_window.issue_lap_q``.
Only ``issue_lap_q`` then loads in every cycle, while ``match_q``, ``wait_hit_seq_q`` and
``issue_slot_q`` still load only when the read stage advances.
At 900 MHz ``test=registers`` caught it on an assertion in the hold queue, and at 1.0 GHz no run
did.

The lap of ``hold_seq`` then comes from the issue pointer of the cycle before the push, and not
from the one at the hold decision.
The two differ only when a read that overlaps a write waits in the read stage because the hold
queue is full, and writes behind it issue past the end of a lap before it gets in.
The read is then pushed one lap ahead of its write, so it waits for the write that takes the same
slot in the next lap, and with no such write it is never released.
It returns correct data when it does leave, so only the time it is held shows at the ports.

We added a case for it at the end of ``test=window``:

- A write of line 68 and a write of line 69 are held at the backend, the second in the middle of
  a lap.
- Reads of line 68 fill the hold queue, and a read of line 69 then waits in the read stage.
- 78 writes of other lines fill the window and take the issue pointer into the next lap, and a
  read of a line that no write touches waits behind them in the intake register.
- The write of line 68 completes, the hold queue drains, and the read of line 69 enters it.
- That read must not finish while its write is held, and must finish within 600 cycles after the
  write retires. Every read must return the entries of its own write.

The interface document gives no depth for the hold queue, so the case runs with 14 to 18 reads
ahead of the read of line 69, and 16 meet the case in this RTL.
The read that waits in the intake register also catches the broader change, with the enable of
all four registers of the block stuck, which lets that read's compare replace the match bits.

We built each mutant as a copy of the RTL and ran all twelve runs on it.

=================================  ========  ==========================  ===============================================
RTL                                Clock     Runs failed                 First message of ``test=window``
=================================  ========  ==========================  ===============================================
RTL                                1.111 ns  none
RTL                                1.0 ns    none
mutant 101                         1.111 ns  window, registers [3]_      hold queue full behind 16 reads: read tag 02ef
                                                                         still held 600 cycles after the write it
                                                                         overlaps (tag 02de) retired
mutant 101                         1.0 ns    window                      as at 1.111 ns
all four registers stuck           1.111 ns  window, thrash, flush,      read tag 02ef of v0 l69 dispatched before write
                                             registers                   600 (tag 02de) could retire
=================================  ========  ==========================  ===============================================

.. [3] ``zns_hold_queue.sv:213: Assertion failed``, as in the sign-off at 900 MHz.

On the mutant the read is still held after the window drains, so the run goes on to report the
bounded wait and the drain of that case as well.
The case adds about 0.1 s to the window run, and all twelve runs took 8.7 s in Verilator against
9.4 s before it, which is within the spread between two runs.

We then ran the bench with the new case on each mutant of the record above, with the changes that
``tools/mutant_proof.py`` gives.
Controls 2 and 4 are still caught, by ``test=zones`` and ``test=fifo`` (mutant 4 fails every
run), and 92, 95 and 106 (107 in the first table) pass all twelve runs.
The RTL did not change, so the proofs stand and were not run again.

``signoff run signoff/manghen_zns_1ghz.toml --only mutants -j 3``, with an output folder of its own,
lists mutant 101 as caught by ``test=window`` and leaves 92, 95 and 106 as the survivors.

=======================  =================================================
Check at 1.0 GHz         Result
=======================  =================================================
mutants, all             30 of 30 caught, 100 % (at least 85)
mutants, control         17 of 20 caught, 85 % (at least 70), 1 equivalent
=======================  =================================================
