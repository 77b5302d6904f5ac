# MANGHEN-ZNS

MANGHEN-ZNS is the zoned-namespace volume emulation engine of a DPU storage tile.
It presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
Host commands enter on the west edge, writes leave as zone appends on the east edge and their completions return there out of order, and a four-way forward map cache of 22 SRAM macros turns a line key into physical entries.
It is one flat block, `manghen_zns`, on ASAP7 under the long-life rules, built from SystemVerilog RTL to GDS by the scripts in this repository, in a 900 MHz and a 1.0 GHz speed grade on the same layout.
Revision 01 carries spare cells, and revision 02 adds a free-list low mark to the registers as a metal-only change on revision 01's layout.

![Routed layout](doc/layout.png)

## Targets and results

The signed-off release is still 1.3 (commit eb7e318), at 900 MHz for revision 01; its table follows. Work towards release 1.4 is on `main` and is not released: its first whole build and the trial after it are summarized in the next section and recorded in `runs/release_1_4.rst`.

Release 1.3 is commit eb7e318 for both revisions, beside release 1.2 at 5c7d35d; later commits change only records and documents. Its layout carries 110 clusters of spare cells (revision 01, RTL unchanged), and revision 02 adds the register `FREE_LOW_MARK` and `STATUS.FREE_LOW` as a metal-only change on that layout. Revision 01's final DEF has the same sha256 as in the first 1.3 build (36ae8b7); revision 02 comes from a newer ECO mapper.
Figures of 1.3 come from one `make signoff` on a clean checkout of eb7e318 with 8 threads, which built revision 01, signed it off at both grades, applied the ECO and signed off revision 02 at both grades.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Rev 01 at 900 MHz | Rev 01 at 1.0 GHz | Rev 02 at 900 MHz | Rev 02 at 1.0 GHz | 1.2 at 900 MHz | 1.2 at 1.0 GHz |
|---|---|---|---|---|---|---|---|
| Setup slack, slow corner with aging derate | >= 0 ps | +84.7 ps | **-26.3 ps, open** | +85.9 ps | **-25.1 ps, open** | +111.4 ps | +0.4 ps |
| Hold slack, slow / fast corner | >= 0 ps | +3.7 / +4.7 ps | same | +5.0 / +4.7 ps | same | +2.9 / +4.0 ps | same |
| Shift mode setup | >= 0 ps | +951.4 ps | +840.4 ps | +951.3 ps | +840.3 ps | +946.9 ps | +835.9 ps |
| Data maximum transition | 70 ps | pass | pass | pass (67.1 ps, a port of revision 01) | same | 66.8 ps | same |
| Port register skew, clk | <= 5% of period | 19.9 ps | 19.9 ps | 19.9 ps | 19.9 ps | 25.5 ps | 25.5 ps |
| Register spread, clk, SS / FF (own check) | <= 50 ps | 49.1 / 42.3 ps | same | 49.1 / 42.3 ps | same | 42.4 / 29.5 ps | same |
| Map operations per 1,000 cycles | >= 500 | 500 | 500 | 500 | 500 | 500 | 500 |
| Hit latency, command to dispatch | <= 7 cycles | 5 | 5 | 5 | 5 | 5 | 5 |
| Cells at synthesis, planned 52,000 | <= 104,000 | 46,954 | same | 46,650 (resynthesized, for equivalence) | same | 46,954 | same |
| SLVT share, spares left out (own check) | <= 35% | 12.65% (12.38% with spares) | same | 12.65% | same | 15.83% | same |
| Standard cell area (sign-off) |  | 12,172.6 um2 | same | same (no cell changed) | same | 11,976.6 um2 | same |
| Spare clusters, farthest row point (own check) | about 15 um | 110, 14.7 um | same | 113 spares used, 14.7 um | same | none | none |
| Clock wires above the final stage | M5 to M7 | 760 of 760 trunks | same | 760 of 760 | same | 768 of 768 | same |
| Static IR drop, VDD / VSS (sign-off) | <= 2%, 1.8% VDD share | 1.42 / 1.05% | 1.58 / 1.17% | 1.42 / 1.05% | 1.58 / 1.17% | 1.42 / 1.09% | 1.58 / 1.21% |
| Static IR drop, VDD / VSS (own script) | <= 1.8% VDD share | 1.57 / 1.41% | 1.74 / 1.56% | 1.57 / 1.41% | 1.74 / 1.56% | 1.65 / 1.39% | 1.83 / 1.55% |
| Power on the workload, of it standard cells |  | 147.1 mW, 10.0 mW | 163.2 mW, 11.1 mW | 147.1 mW, 10.0 mW | 163.2 mW, 11.1 mW | 147.0 mW, 9.9 mW | 163.1 mW, 10.9 mW |
| Router markers / DRC | none beyond a stock block's | 0 / 0 | same | 0 / 0 | same | 0 / 0 | same |
| Line / branch coverage | >= 90% | 99.8% / 99.6% | same | 99.8% / 99.6% | same | 99.8% / 99.6% | same |
| Mutants caught, all / control | >= 85% / 70% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | pass |
| Hold buffers (own count, spares left out) | <= 3,700 | 2,301 | same | 2,301 (23 spare buffers in the patch) | same | 2,174 | same |
| ECO: cells added, removed, resized, moved / nets rerouted | 0 / recorded |  |  | 0, 0, 0, 0 / 159 (own comparison; sign-off counts the 8 tie-high cells used as added, **tool: open**) | same |  |  |

What changed in 1.3 and why (`runs/release_1_3.rst`):

- Spare clusters are placed after global placement on a triangular lattice over the rows, so that every row point lies within 15 um of one (14.7 um measured), with 27 of the 110 over the control logic and none beyond coverage among the loads of `noc_req_ready`. They take 178 um2, 1.5% of the cell area, and are LVT, with gates at x1 drive or stronger.
- The new placement put five NoC response clock twins on one leaf net 76 um long, which slewed 75 ps; far twins now hang on a clone of their feed's driver. The slow ECO round also pads ends within 2 ps of a hold miss, because sign-off read the request valid flops 1.8 ps below it.
- Revision 02 is 76 gates and 6 flops on spares around the register block, wired at the D pins of the read register beside its old mux, and routed on M1 to M7: no cell added, removed, resized or moved, 159 nets rerouted, M8 and M9 unchanged. With about ten clusters near the read register and x1 gates that reach the slew limit with about 24 um of wire, the patch is placed by annealing against each net's transition estimated from the kit's Liberty tables, a gate may take a spare of another kind with inputs tied, and broadcasts and tapped flops get spare buffers. The pins over the slew limit went from 93 (144.4 ps) through 14 (77.1 ps, the first 1.3 build) to none.
- The 1.0 GHz grade was not closed again with spares: six builds, each with its cause recorded, ranged from +3.4 ps (with other failures) to -41.7 ps on `noc_req_ready`, and the release layout misses by 26.3 ps.

## Release 1.4 in progress

Release 1.4 gives `noc_req_ready` a tree of its own, so that the 1.0 GHz grade no longer rests on the setup repair, and puts M5 pairs at every row end beside a map macro.

- The 296 NoC request registers take their next word through an AOI22 select behind the `data_select` wrapper (RTL change, proved equal to 1.3's NoC interface by `make equivalence-release`; the locked testbench passes on it).
- A layout stage after detailed placement (`flow/ready_tree.tcl`) builds two trees, one for the select and one for its complement, of SLVT inverters at the centres of halves, quarters and 16 groups, all dont_touch, and `make check-ready-tree` holds it on both revisions.
- The clock tree's buffers are SLVT, which cut the insertion to the registers' mean at SS from about 300 to 254 ps, and the clock OCV of every port path with it.
- The flow now reads the ready path as sign-off does: the ECO corner rounds take sign-off's extraction engine's SPEF before the constraints, and `make worst-paths` runs in the open timer (on the 1.3 layout -26.6 / +15.3 / +14.7 ps against sign-off's -26.3 / +14.9 / +15.3 ps; on the first tree build equal to the tenth of a picosecond).
- `make ir-drop` fails above the 1.8% VDD share, from its own figure and from sign-off's report.

| Figure (1.0 GHz unless named) | Target | 1.3 release (eb7e318) | release-1 build (b31b6c0) | trial (d890f40 flow) |
|---|---|---|---|---|
| Setup, SS, worst on `noc_req_ready` | >= 10 ps | -26.3 ps | -3.2 ps (tree behind a hold pad), open timer | +9.975 ps, sign-off slack check passes; 0.03 ps short of the target |
| Hold, SS / FF, worst of the design | >= 3.7 / 4.7 ps | +3.7 / +4.7 ps | +7.4 / +4.7 ps (rev 01, sign-off) | +6.3 / +5.2 ps, sign-off slack check |
| Ready tree setup / hold at SS | | n/a | -3.2 to +10.0 / +31.9 to +43.6 ps | +10.0 to +23.4 / +17.6 to +31.1 ps (open timer) |
| Branch spread at SS, port to select pins (own check) | <= 15 ps | n/a | | 14.5 ps |
| IR drop VDD / VSS, own script, 900 / 1000 MHz | <= 1.8% VDD | 1.57 / 1.41%, 1.74 / 1.56% | 1.37 / 1.27%, 1.52 / 1.42% | not run |
| SLVT share (own check) | <= 35% | 12.65% | | 14.48% (tree-2 build) |
| Revision 02 patch slew at SS | <= 70 ps | 67.1 ps (port) | 61 pins over, worst 167.9 ps | not rebuilt |
| Revision 01 slew at SS (sign-off electrical) | <= 70 ps | pass | 1 pin over, 92.4 ps | pass (13 of 13) |
| Setup at 900 MHz, SS (sign-off) | >= 0 ps | +84.7 ps | +107.9 ps | not run |
| Sign-off IR, VDD / VSS | <= 1.8% VDD | 1.42 / 1.05% (900), 1.58 / 1.17% (1000) | 1.43 / 1.00% (rev 01, 900), 1.59 / 1.11% (rev 02, 1000) | not run |
| Standard cell area, sign-off | | 12,172.6 um2 | 11,953.4 um2 | |
| Verdicts | SIGNOFF PASS | rev 01 900: PASS | rev 01 900: FAIL (slew, 1 pin); rev 02 1000: FAIL (slack, slew); the other two not run whole | slack check at 1.0 GHz, electrical and clock checks at 900 MHz pass |

The release-1 build came from one `make signoff` on a clean checkout of b31b6c0. Its two revision 01 sign-offs stopped at once on files that an earlier, killed run had left in their output folders, and its revision 02 run at 900 MHz was killed by the kernel when five sign-offs ran at once; revision 01 at 900 MHz was then run whole by hand on the same build, and revision 02 at 1.0 GHz ran whole in the make run (SIGNOFF FAIL: slack -4.7 ps and the patch's slew). The trial's tree figures in this table come from the open timer, which read sign-off's figures exactly on every build compared; its setup and hold of the whole design come from sign-off's slack check.

## Status

Figures in this README come from the builds of eb7e318 (release 1.3), b31b6c0 (first 1.4 build) and d890f40 (trial of the flow on `main`), as each row names.

Open for release 1.4, each in `signoff/pending` or below:

- **No 1.4 release has been signed off.** The first `make signoff` of b31b6c0 did not give the four verdicts (two runs stopped on stale output folders, one was killed for memory), and its ready tree, behind a hold pad, missed setup at 1.0 GHz by 3.2 to 4.7 ps. The flow on `main` drops the pad; its trial passes sign-off's slack check at 1.0 GHz (+9.975 ps setup, +6.3 / +5.2 ps hold) and its electrical and clock checks, but was not signed off whole.
- **Revision 02 on the 1.4 layout fails the slew limit**: the ECO of 1.3 leaves 61 patch pins over 70 ps at SS (worst 167.9 ps). The mapper needs to be fitted to the new placement.
- The ready path keeps 9.975 ps of setup at 1.0 GHz on the trial, 0.03 ps short of the 10 ps target.
- Our clock tree check fails at FF: the NoC response registers come up to 3.6 ps after the registers' mean since the SLVT clock buffers (sign-off's clock check passes).
- `--release` was not run on any 1.4 level, and `make handoff` was not run on the 1.4 layout.
- The tree's layer is left to the router and no tracks are reserved; the tree is not resized after routing (its transitions stay under 50 ps at SS at placement).

Release 1.3 is **signed off at 900 MHz for revision 01 only**. One `make signoff` on a clean checkout of eb7e318 gave SIGNOFF PASS for `manghen_zns` (28 passed), and `signoff run signoff/manghen_zns.toml --release` on that build gave SIGNOFF PASS (29 passed, the record check among them). `manghen_zns_1ghz` gave SIGNOFF OPEN with 27 passed and only the slack check open.

Revision 02 is **not signed off**. In the same run `manghen_zns_eco1` gave SIGNOFF OPEN with 28 passed and only the goals open, and `manghen_zns_eco1_1ghz` gave SIGNOFF OPEN with 27 passed, open on the slack and the goals. The goals are open because sign-off counts 8 cells added. Those are the eight spare tie-high cells whose outputs the patch connects; they stand in revision 01 at the same place with the same master, and sign-off's own frozen check lists every instance equal, so the count is a fault of the command, listed with a `tool:` reason in `signoff/pending`, where `make eco-layers` stands in (0 added, removed, resized or moved). The count was tried again on this ECO and on a trial ECO and followed the number of tie-high cells connected each time. Frozen (base layers, pins, pin order, outline, M8, M9 and their vias), both equivalence checks, gate simulation, DRC, LVS, mutants, the slew limit and the 900 MHz timing passed. `--release` on `manghen_zns_eco1` gave SIGNOFF FAIL with 29 passed and only the goals failed, since it takes the pending rows as failures. Later `--release` runs on the same build gave SIGNOFF FAIL for `manghen_zns_1ghz` (28 passed, slack failed, -26.3 ps) and for `manghen_zns_eco1_1ghz` (28 passed, slack failed at -25.1 ps and goals at 8 cells added, the count tried again with the same sign-off version). Every own check passed on both revisions (SDC derates, outline and floorplan, clock layers, scan shift through 16 chains, four-state reset, SLVT share, register spread and response window, IR drop at both grades, hold-buffer count, the spare check and, on revision 02, the layer and cell comparison).

`make handoff` on that build wrote revision 02's views, and `check-handoff-lef` and `check-handoff-liberty` passed; `check-handoff-sdc` passed too, at both grades against the whole runs' reports.

Open at 1.3:

- **The 1.0 GHz grade is not signed off** at either revision: setup at SS misses by 26.3 ps on `noc_req_ready` into the NoC request flops, 300 ends, and by 25.1 ps (295 ends) at revision 02 (`signoff/pending`). About 60 ps of that input's 280 ps go to clock OCV between the port's reference register and the capture, and the rest depends on how the setup repair buffers the ready net, which moved by 40 ps between layouts that differed only in their spare cells or one clock-tree rule.
- **Sign-off's count of cells added** takes the eight connected tie-high spares for new cells (`tool:` row in `signoff/pending`).
- The row-end M5 pairs that cure our IR script's hot spot on the 1.2 layout moved the placement and failed hold at SS by 6.3 ps in a trial, so 1.3 does not carry them; on the 1.3 layout both analyses read under 1.8% without them (`runs/ir_row_ends.rst`).
- Revision 02 costs the masks of M1 to M7 and V1 to V6, because the router reaches the cells' M1 pins. The ECO keeps no layer below M8 fixed.
- Mutant 95, the register bridge's early read-data load, is proved equal to the RTL only with `reg_clk` held to its ratio with `clk` (7 to 11 `clk` edges in a `reg_clk` cycle), as the integration notes require (`runs/mutants.rst`).
- Sign-off's IR check adds the specification's macro power to each SRAM's Liberty power, so it judges the grid at more macro current than the specification names, while our own script gives the cells about six times the workload's power. Both are reported.
- There are no TT views and no shift-mode Liberty models, and the FF SPEF equals the SS one (the kit has one set of extraction rules).

Closed: the RTL with all units and 22 macros, the testbench (12 of 12 runs pass on both revisions, also on the gate-level netlists), the protocol models, synthesis, the flow to GDS with 0 router markers, the spare cells, the metal-only ECO of revision 02 with its frozen check, every sign-off check at 900 MHz on revision 01 and all but the cell count on revision 02, the own checks that `make signoff` runs on both revisions, and proofs of the three mutation survivors (`make mutant-proofs`, release 1.2; the RTL of revision 01 is unchanged).

Earlier releases are recorded in `runs/release_1_2.rst`, `runs/release_1_1.rst` and `runs/release.rst`.

RTL freeze: declared at commit a90a7d1. Commit c5b0c9f changes two units for the 1.0 GHz grade, each with its run-zero path (`runs/speed_grade.rst`); it keeps every unit's pipeline. Revision 02's RTL is a patch in `eco/` and `rtl/` stays revision 01.

The block is flat, so no flat timing across a hierarchy is needed. Tool details are in `tools/README.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: `.ci/run`, as CI runs it (about 7 minutes on 8 threads on the build machine) |
| `make bench` | Builds the testbench in Verilator and runs its twelve runs |
| `make synth`, `make place`, `make gds` | Synthesis, the flow through detailed placement, the flow to GDS |
| `make signoff` | Rebuilds revision 01 and the ECO of revision 02 from a clean checkout, runs the sign-off command whole on both grades of both revisions, then every own check on both revisions |
| `make handoff` | Writes revision 02's hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each grade, mode and corner, clock-layer report) into `build/handoff/`; `HANDOFF_REVISION=01` writes revision 01's into `build/handoff_rev01/` |
| `make check-handoff-sdc`, `-liberty`, `-lef` | Hold the hand-off views to the sign-off run and the floorplan |
| `make mutant-proofs` | Proves the surviving mutants 92, 107 and 95 equal to the RTL, and sees the proof fail on two caught mutants (about 45 minutes) |
| `make hold-buffers`, `make worst-paths` | Count the hold buffers of the final netlist; report the tag-to-data, NoC response and NoC request ready paths with their hold buffers, in the open timer on sign-off's extraction, which reads the ready path as sign-off does |
| `make check-ready-tree` | Traces each of the 296 request selects back to `noc_req_ready` through one tree cell a level, holds every tree cell to the master the tree gave it, and reports the branch spread at SS (`make check-ready-tree-bad` must see a resized, a padded and a stray branch refused) |
| `make equivalence-release` | Proves the NoC interface equal to release 1.3's source (`make equivalence-release-bad` must see exchanged select inputs refused) |
| `make ir-drop` | Our own static IR analysis at both grades, and the 1.8% VDD share held to our figure and to sign-off's report of each level (`make ir-drop-bad` must see sparse bumps and missing, cut and high sign-off reports refused) |
| `make model` | Runs the two Murphi protocol models (needs the Debian package `rumur`) |
| `make eco-layout`, `make eco-layers` | Revision 02: the metal-only ECO on revision 01's final database, and the layers, nets and cells that it changed (it fails on a cell added, removed, resized or moved; `make eco-layers-bad` must see a moved cell refused) |
| `make picture-eco` | Draws revision 02's register block from its DEF: the spares that the change uses and the wires of their nets by layer (`runs/release_1_3_eco.png` was made by it) |
| `make check-spares` | Spare cells by cell and unit, their reach, and that unused spares are tied and open |
| `make eco-src`, `make eco-synth`, `make eco-bench` | Revision 02: copies `rtl/` and `tb/` into `build/manghen_zns_eco1/src/` with the patches in `eco/` applied, then synthesizes that copy or runs the twelve testbench runs on it; `make eco-src-bad` must see a patch with fuzz or an offset refused |

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off.
It also needs the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`.
`build/` holds every generated file and is not committed.

## Documents

- `doc/plan.rst`: the plan, which is the specification of the block's inside, its floorplan and clocking.
- `doc/interface.rst`: ports, word formats, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what integration receives, how to read each view, and what the NoC stop, the backends, the NVMe target, firmware and the tile's supply must do.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/runs.rst`: the run table and the records of runs that decided something.
