# MANGHEN-ZNS

MANGHEN-ZNS is the zoned-namespace volume emulation engine of a DPU storage tile.
It presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
Host commands enter on the west edge, writes leave as zone appends on the east edge and their completions return there out of order, and a four-way forward map cache of 22 SRAM macros turns a line key into physical entries.
It is one flat block, `manghen_zns`, on ASAP7 under the long-life rules, built from SystemVerilog RTL to GDS by the scripts in this repository, in a 900 MHz and a 1.0 GHz speed grade on the same layout.
Revision 01 carries spare cells, and revision 02 adds a free-list low mark to the registers as a metal-only change on revision 01's layout.

![Routed layout of revision 02, release 1.5](doc/layout.png)

## Targets and results

Release 1.5 is built from commit 26cac73: one `make signoff` on a clean checkout with 8 layout threads built revision 01, signed it off at both grades, applied the ECO, signed off revision 02 at both grades and ran every own check on both. Later commits change no file that the layout or sign-off reads apart from `signoff/pending` and the run record, and they add the mutant proofs under the new numbers, the records and the documents.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Rev 01 at 900 MHz | Rev 01 at 1.0 GHz | Rev 02 at 900 MHz | Rev 02 at 1.0 GHz | 1.4 rev 01, 900 MHz | 1.4 rev 01, 1.0 GHz |
|---|---|---|---|---|---|---|---|
| Verdict of `make signoff` | SIGNOFF PASS | **PASS** (28 passed) | **PASS** (28 passed) | OPEN (27 passed; patch slew, tool count) | OPEN (27 passed; patch slew, tool count) | PASS | PASS |
| Setup slack, slow corner with aging derate | >= 0 ps; ready path >= 10 ps at 1.0 GHz | +112.2 ps | **+1.2 ps** | +112.5 ps | **+1.5 ps** | +125.5 ps | +14.5 ps |
| Hold slack, slow / fast corner | >= 0 ps; 3.7 / 4.7 ps as in 1.3 | +15.6 / +5.1 ps | same | +15.6 / +5.1 ps | same | +7.3 / +2.4 ps | same |
| Shift mode setup | >= 0 ps | +948.6 ps | +837.6 ps | +948.6 ps | +837.6 ps | +936.4 ps | +825.4 ps |
| Data maximum transition at SS | 70 ps | pass | pass | **8 patch pins over, 74.3 ps** | same | pass | pass |
| Port register skew, clk | <= 5% of period | 27.8 ps | 27.8 ps | 27.8 ps | 27.8 ps | 36.3 ps | 36.3 ps |
| Register spread, clk, SS / FF (own check) | <= 50 ps | **50.2** / 40.4 ps | same | **50.2** / 40.4 ps | same | 54.1 / 42.0 ps | same |
| Ready tree branch spread at SS (own check) | | 14.6 ps | same | 14.6 ps | same | 6.2 ps | same |
| Map operations per 1,000 cycles | >= 500 | 500 | 500 | 500 | 500 | 500 | 500 |
| Hit latency, command to dispatch | <= 7 cycles | 5 | 5 | 5 | 5 | 5 | 5 |
| Cells at synthesis, planned 52,000 | <= 104,000 | 47,679 | same | 47,397 (resynthesized, for equivalence) | same | 47,156 | same |
| SLVT share, spares left out (own check) | <= 35% | 17.13% | same | 17.13% | same | 16.75% | same |
| Standard cell area (sign-off) |  | 12,245 um2 | same | same (no cell changed) | same | 12,063.3 um2 | same |
| Spare clusters, farthest row point (own check) | about 15 um | 110, 14.6 um | same | **122 spares used** of 120 allowed | same | 110, 14.6 um | same |
| Clock trunks on M5 to M7 (a trunk is any clock net that drives a buffer, inverter or clock gate) | all | 714 of 714 | same | 714 of 714 | same | 671 of 677 | same |
| Static IR drop, VDD / VSS (sign-off) | <= 2%, 1.8% VDD share | 1.40 / 0.96% | 1.55 / 1.07% | 1.40 / 0.96% | 1.55 / 1.07% | 1.43 / 1.05% | 1.59 / 1.17% |
| Static IR drop, VDD / VSS (own script) | <= 2%, 1.8% VDD share | 1.44 / 1.46% | 1.60 / 1.62% | 1.45 / 1.47% | 1.61 / 1.63% | 1.40 / 1.53% | 1.56 / 1.69% |
| Power on the workload | | 147.8 mW | 164.0 mW | 147.8 mW | 163.9 mW | 147.4 mW | 163.6 mW |
| Router markers / DRC | none beyond a stock block's | 0 / 0 | same | 0 / 0 | same | 0 / 0 | same |
| Line / branch coverage | >= 90% | 99.8% / 99.6% | same | 99.8% / 99.6% | same | 99.8% / 99.6% | same |
| Mutants caught, all / control | >= 85% / 70% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% |
| Hold buffers (own count, spares left out) | <= 3,700 | 2,344 | same | 2,344 | same | 2,214 | same |
| ECO: cells added, removed, resized, moved / nets rerouted | 0 / recorded | | | 0, 0, 0, 0 / 170 (own comparison; sign-off counts the 9 tie-high cells used as added, **tool: open**) | same | | |

Figures in bold miss their target and are listed in `signoff/pending`. The 1.4 clock trunk figure is the new report's on the rebuilt 1.4 database; under the old rule, which left out nets that also clock registers, it read 668 of 668.

What changed in 1.5 and why (`runs/release_1_5.rst`):

- A closed zone keeps its entry until every append given to it has retired, and only then is its record pushed, with the failed flag if any of its appends retired with an error. A zone's record had reached the zone queue while its last append still waited on `app_`, and a zone that filled before an error retire lost its failed flag.
- A failed command waits in the intake stage, and an error retire at the head of the retires, until the error queue has room for its record. Records that met a full queue had been dropped, and their host commands were never completed. `ERROR_OVERFLOW` counts the records that waited.
- The testbench checks these at the ports (inside the `zones` and `errors` runs, which fail on the RTL of 1.4), and the specification, plan and integration notes state the new rules; the change was reviewed from the plan (DR-34 to DR-41).
- Each data macro's clock buffer is fed over a second buffer from a trunk, and a trunk is now any clock net that drives a buffer, inverter or clock gate. Nine leaf nets of 1.4 fed 14 data macro buffers outside the trunk rule and the clock-layer report; the new report fails on six of them on the 1.4 database.
- The zone allocator's cells get two sites of padding, which took the global route from 73 overflowing gcell edges to 17.

## Status

Figures in this README come from the build of 26cac73 (release 1.5) and, where a column says so, from the build of 92f91ea (release 1.4).

Release 1.5 is **not signed off as a whole**. `make signoff` on a clean checkout of 26cac73 gave **SIGNOFF PASS for revision 01 at both grades**, `manghen_zns` and `manghen_zns_1ghz` (28 passed each), but revision 02 is open, and three of our own checks fail (the clock tree check on both revisions, the spare count on revision 02). `signoff run signoff/manghen_zns_1ghz.toml --release` on that build, from a checkout of b38bdcf, which adds only the sign-off record and the pending list, gave SIGNOFF PASS with 29 passed, the record check among them; `--release` was not run on the other three levels.

Revision 02 is **not signed off**. In the same run `manghen_zns_eco1` and `manghen_zns_eco1_1ghz` gave SIGNOFF OPEN with 27 passed each, open on the electrical check (patch slew) and the goals (the tool's count of tie-high cells). Frozen (base layers, pins, pin order, outline, M8, M9 and their vias), both equivalence checks, gate simulation, DRC, LVS, mutants and timing at both grades passed.

`make handoff` on that build wrote revision 02's views, and `check-handoff-lef`, `check-handoff-liberty` and `check-handoff-sdc` passed (197 PASS lines, none failing), the last at both grades against the whole runs' reports.

Open, each in `signoff/pending`:

- **The ready path at 1.0 GHz** keeps +1.2 ps of setup at SS (+1.5 ps on revision 02), under the 10 ps that the plan asks for, though it passes sign-off. The request registers spread over 170 um of the north edge where they took 135 um in 1.4, which costs the tree about 12 ps of wire, and their clock comes 6 ps earlier against the reference. A trial that held them to 135 um read -5.9 ps and was not kept.
- **Revision 02's patch slew**: 8 pins over the 70 ps limit at SS, worst `spare_13_nor2/B` at 74.3 ps, on two nets: an inverter of the mark's bit 4 that drives two other clusters, and the write tap taken unbuffered from the QN of `u_reg_bridge.acc_write` beside its own loads.
- **Sign-off's count of cells added** takes the nine connected tie-high spares for new cells (`tool:` row; tried again at 1.6d with the same kind of count). `make eco-layers` stands in: 0 cells added, removed, resized or moved.
- **Our clock tree check** fails on both revisions: the register spread at SS is 50.2 ps against 50, the NoC response registers reach 57.0 ps ahead of the mean at SS against a window of 50 ps, and at FF they come up to 5.3 ps after the mean. Sign-off's clock checks pass (port skew 27.8 ps).
- **Our spare check** fails on revision 02: the ECO uses 122 spare cells against the 120 that the check allows (153 in 1.4).
- The tree's layer is left to the router and no tracks are reserved; the tree is not resized after routing. Its branch spread at SS is 14.6 ps (6.2 ps in 1.4).
- Revision 02 costs the masks of M1 to M7 and V1 to V6, because the router reaches the cells' M1 pins.
- The reference model in the testbench stops following zone entry numbers when a burst leaves more than 64 possible entry tables (once in `zones` and in revision 02's `registers` runs); it then checks room, the free-list head, the failed flag and one report a zone until the next drain.
- Mutant 96, the register bridge's early read-data load, is proved equal to the RTL only with `reg_clk` held to its ratio with `clk` (7 to 11 `clk` edges in a `reg_clk` cycle), as the integration notes require (`runs/mutants.rst`).
- Sign-off's IR check adds the specification's macro power to each SRAM's Liberty power, so it judges the grid at more macro current than the specification names, while our own script gives the cells about six times the workload's power. Both are reported.
- There are no TT views and no shift-mode Liberty models, and the FF SPEF equals the SS one (the kit has one set of extraction rules).

Closed: the RTL with all units and 22 macros, the zone record, failed flag and error queue faults of 1.4 with their tests, the clock feeds of the data macros under the trunk rule and the clock-layer report, the testbench (12 of 12 runs pass on both revisions, also on the gate-level netlists), the protocol models, synthesis, the flow to GDS with 0 router markers, the spare cells, the ready tree, the row-end power pairs, both grades of revision 01, the metal-only ECO of revision 02 with its frozen check and every sign-off check on it but the patch slew and the cell count, 18 of the 21 own checks that `make signoff` runs on both revisions, and proofs of the three mutation survivors (`make mutant-proofs`, rerun on the RTL of 1.5).

Release 1.4 (92f91ea) is recorded in `runs/release_1_4.rst`, and earlier releases in `runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst` and `runs/release.rst`.

RTL freeze: declared at commit a90a7d1. Commit c5b0c9f changes two units for the 1.0 GHz grade, each with its run-zero path (`runs/speed_grade.rst`), release 1.4 puts the request select behind the `data_select` wrapper, proved equal to 1.3's NoC interface, and release 1.5 changes the zone allocator, the reorder unit, the intake and the registers for the faults above. Revision 02's RTL is a patch in `eco/` and `rtl/` stays revision 01.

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
| `make mutant-proofs` | Proves the surviving mutants 93, 108 and 96 equal to the RTL, and sees the proof fail on two caught mutants (about 45 minutes) |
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
