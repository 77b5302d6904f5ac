Mutation survivors 92, 95 and 107
---------------------------------

The sign-off mutation check left three control mutants alive, and none of them shows at the
ports with the clocks of the interface document.
We proved two of them equal to the RTL and left the third open, because it does show once
``reg_clk`` stops for longer than two core resets.
The testbench is unchanged.

======  ==========================  =====================================================  ==========
Mutant  Place                       Change                                                 Outcome
======  ==========================  =====================================================  ==========
92      ``zns_zone_alloc.sv:278``   ``least_close`` stuck at 0 in the reset of the search  proved
95      ``zns_reg_bridge.sv:174``   ``acc_done`` stuck at 1 in the load of ``core_rdata``  open
107     ``zns_map_pipe.sv:563``     first five terms of ``map_idle`` stuck at 1            proved
======  ==========================  =====================================================  ==========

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
The interface document gives ``reg_clk`` at 100 MHz, and the integration notes require both clocks to run while any reset is asserted, which the case above breaks, so we added no testbench case.
The mutant stays a survivor, listed in the README, with neither a catching case nor a proof.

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
In every step the harness asserts that all top outputs and cut inputs agree, that every
register except those named by the mutant's entry agrees with its twin, and the mutant's
invariants.
SymbiYosys proves the assertions by k-induction at depth 4 with Yices, and the whole target took
41 minutes on one thread.

=====  ============================  =========  ==========  ===============================  ======
Proof  Units kept whole              Registers  Invariants  Result                           Time
=====  ============================  =========  ==========  ===============================  ======
92     zone_alloc, regs              456        7           pass                             7 min
107    map_pipe, regs, reg_bridge    1,036      13          pass                             35 min
2      zone_alloc, regs              459        0           fail at step 1 on ``best_room``  8 s
=====  ============================  =========  ==========  ===============================  ======

Mutant 2 (``'!scan_done'`` stuck at 0 in the logic of ``best_index``) is caught by
``test=zones`` and serves as the control, and its proof fails in the base case.
The equivalence checker's sequential mode was tried first and ended without an answer, both on
the whole top and with the other units cut, so the proofs run in SymbiYosys.
Mutant 95 has no proof, because with free clocks it is not equal to the RTL.
A proof of it would have to bound the clock ratio, and we did not try one.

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
