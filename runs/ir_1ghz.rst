IR drop at 1.0 GHz
------------------

The 1.0 GHz grade takes the layout of the 900 MHz grade, with 4.45 mW for IR analysis on each data macro and 2.23 mW on each of the others, and about a ninth more cell power.
On the release 1.1 database, sign-off's IR check (``signoff run signoff/manghen_zns_1ghz.toml --only ir -j 4``) read::

    drop/VDD 1.9894 % (at most 2), 13.9 mV at u_reorder.u_completion.g_macro.u_macro (225.784, 29.904)
    drop/VSS 1.2297 % (at most 2), 8.61 mV at u_reorder.u_issue_record.g_macro.u_macro (207.656, 29.52)

That leaves no room under the 1.8% that the integration notes give as the block's share, so we strengthened the grid.

Drop map
~~~~~~~~

We binned sign-off's ``ir/VDD.voltage.csv`` on a 20 um grid.
Everywhere outside the south-east corner VDD stays under 8.2 mV, and the data macros read 3.9 to 7.7 mV.
The corner from x = 180 um eastwards and below y = 60 um holds every point above 8.2 mV, up to the two reorder register files at 13.9 and 12.3 mV, and the cells at the west ends of the rows east of the completion macro (``clkbuf_leaf_129_clk`` at 232.6, 13.2 um) at 11.7 mV.

Cause
~~~~~

Two effects add up at the completion macro.

- The via stacks. A register file draws 7.7 mW at sign-off's 1.0 GHz power, as much as a data macro on a third of its area, and it had 88 stacks from M5 to M8 on each net, each with 28 ohm in its three cuts. Sign-off's ``ir/VDD.current.csv`` gives 11.1 mA through them, 0.13 mA a stack on average and 0.23 mA at the busiest, which is 3.6 and 6.6 mV. The completion macro's VSS sits under a VSS bump and still read 6.0 mV, nearly all of it local.
- The path from the bumps. The completion macro lies under a VSS bump, 40 um from the nearest VDD bumps, so its VDD current crosses 40 um of M8 and M9 mesh, about 8 mV.

The row ends east of the completion macro start 2 um from it, and the core M5 strap that would serve them falls inside the macro's grid, so the nearest strap stood 2.9 um away along the 18 nm rails.

M9 was left as it is.
At 2.0 um, the deck's maximum width, with the 1.0 um spacing that wide wires need, its 6.0 um pitch is already the densest, so the M9 straps and the feed points did not move, and ``[power]`` in ``signoff/manghen_zns_layout.toml`` equals what ``make ir-drop`` writes.

Grid changes
~~~~~~~~~~~~

Every trial carried the same three changes (``flow/pdn.tcl``).
We screened them first with the flow's own solver on a regridded copy of the release database at sign-off's instance power, which reads above sign-off (15.3 against 13.9 mV at the completion macro on the release grid).

- The register files take a grid of their own: M5 straps every 0.54 um instead of 1.08 um, and the M6 and M7 pads of the stacks six tracks apart instead of twelve. A register file now has 345 stacks of each net, and its busiest carries 0.11 mA. The data and tag macros keep their grid.
- Below the lower macro row M8 runs at 5.76 um instead of 6.4 um, with 1.08 um spacing, ten pairs in place of nine. Both pitches are whole numbers of M6 tracks. North of y = 59 um the M8 straps stand exactly where they stood.
- One more M5 pair runs 0.3 um into the rows east of the completion macro. Trial 1 kept it out of the north strip only; trial 2 also keeps it out of the map channel, so that no change reaches north of the lower macro row.

Each trial was built from the pdn stage with ``make build/manghen_zns/final.gds PNR_THREADS=4``, its clock tree stage with the corrected restitch described below, and sign-off's IR check ran at both grades, each with its own ``--out``.
The pdn stage found no grid marker in either trial.

Before and after
~~~~~~~~~~~~~~~~

Sign-off IR (``--only ir``; the power comes from the workload on the final netlist):

============  ==========  ==============  ==============  ==============  ==============
Layout        Power       900 MHz VDD     900 MHz VSS     1.0 GHz VDD     1.0 GHz VSS
============  ==========  ==============  ==============  ==============  ==============
release 1.1   146 / 162   1.79% 12.5 mV   1.11% 7.75 mV   1.99% 13.9 mV   1.23% 8.61 mV
trial 1       146 / 162   1.41% 9.84 mV   0.93% 6.51 mV   1.56% 10.9 mV   1.03% 7.22 mV
trial 2       146 / 162   1.41% 9.84 mV   0.97% 6.76 mV   1.56% 10.9 mV   1.07% 7.51 mV
============  ==========  ==============  ==============  ==============  ==============

Power is in mW at 900 MHz and 1.0 GHz.
The worst VDD point is still the completion macro, now with 2.3 mV on its VSS where it had 6.0 mV, so nearly all of what is left on VDD is the path from the bumps.
In trial 2 the worst VSS point is ``sram_clock_buffer_3`` in the north strip, which the grid change does not reach.

Our own IR script (``make ir-drop``), at the specification's macro power and default activity:

============  ==============  ==============  ==============  ==============
Layout        900 MHz VDD     900 MHz VSS     1.0 GHz VDD     1.0 GHz VSS
============  ==============  ==============  ==============  ==============
release 1.1   1.52%           1.42%           1.69%           1.58%
trial 1       1.45%           1.48%           1.62%           1.65%
trial 2       1.43%           1.44%           1.59%           1.60%
============  ==============  ==============  ==============  ==============

With the corner mended, the script's worst points move to the north strip beside the tag channel (``sram_clock_buffer_9`` at 124.4, 160.1 um and its neighbours), where the grid is unchanged and each trial's placement differs.

Flow figures from the ECO report, the global route report and the router:

============  ===========  ===========  =========  =======  ============  =================
Layout        Setup (SS)   Hold SS/FF   Overflow   Markers  Trunks        Rerouted trunks
============  ===========  ===========  =========  =======  ============  =================
release 1.1   +48.5        +9.4 / +5.0  1 edge     0        760           0
trial 1       +40.5        +6.1 / +5.1  6 edges    0        719           1
trial 2       +36.4        +5.5 / +5.1  1 edge     0        703           1
============  ===========  ===========  =========  =======  ============  =================

Slack is in ps at the 900 MHz constraints.
In both trials the worst setup path is still ``noc_req_ready`` into the NoC interface at the north edge, and the overflow edges of trial 1 lie in the map channel and over slice channel 0, far from every change.
The rerouted trunk in each trial is a dispatch FIFO trunk in the map channel (x = 103 to 203 um in trial 1, 98 to 220 um in trial 2), also clear of the changes.
``make clock-layers`` passes on both: every trunk lies on M5 to M7.

Trial 2 is kept.
Its IR equals that of trial 1, and its grid adds nothing north of the lower macro row.

Scan restitch at the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build of trial 1 gave a final netlist on which sign-off's workload failed (``read tag 0800 of v0 l2d block 0 gave unmapped``), so its IR was not measured.
The equivalence check of the placed netlist (``make equivalence``) passes on the detailed placement and fails from the clock tree stage on.
The fault is in the restitch in the order of the tree (``flow/scan_order.tcl``).
``chain_tail`` walks back from each ``scan_out`` port through every buffer and inverter up to the last flop, and the restitch then moves the pin it ends on to the new last flop.
Repair had hung functional loads on those paths: ``scan_out_buffer_3`` also drove ``_09836_`` and ``u_regs._05352_``, and the path to ``scan_out[6]`` ran through the synthesized inverter ``u_intake._2631_``, which was moved from ``u_intake._0128_`` to ``u_intake._0105_``.
Seven of the sixteen chain ends were shared that way in each trial's placement, and none in a rebuild of the release grid.
The walk must stop at the first net that has other loads.
With that change to a copy of the restitch, the clock tree stage of both trials passed the equivalence check, and so did both final netlists; the trials above were built that way.
The repository's ``flow/scan_order.tcl`` is unchanged, and with it the clock tree stage of trial 2 again fails the equivalence check, so the grid must not be built without the fix.

Own IR script
~~~~~~~~~~~~~

``make ir-drop`` now solves both rails at both grades in one session.
At each grade it reads the macro power and the limit from the grade's limits file, sets ``SPEED_GRADE`` for the constraints, so that the cells' default-activity power follows the clock (119 mW at 900 MHz, 132 mW at 1.0 GHz in ``report_power``), and fails if any rail at any grade is over the limit.
``make ir-drop-bad`` feeds the same database from bumps 80 um apart, and the script must fail on all four results; on trial 2 it read 4.72% and 4.30% at 900 MHz and 5.24% and 4.78% at 1.0 GHz.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No whole sign-off ran on either trial, so the kit's DRC deck, LVS, timing at either grade and the hand-off checks are unchecked on the new grid. Only the pdn stage's grid check and the router's markers speak for its rules.
- The scan chains were not simulated (``make check-scan``) on the trials.
- Current density is not judged.
- The screening solver read the new grid closer to sign-off than the old one (11.2 against 10.9 mV at the completion macro), so its gains were smaller than sign-off's.
