# MANGHEN-ZNS

MANGHEN-ZNS is the zoned-namespace volume emulation engine of a DPU storage tile.
It presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
Host commands enter on the west edge, writes leave as zone appends on the east edge and their completions return there out of order, and a four-way forward map cache of 22 SRAM macros turns a line key into physical entries.
It is one flat block, `manghen_zns`, on ASAP7 under the long-life rules, built from SystemVerilog RTL to GDS by the scripts in this repository, in a 900 MHz and a 1.0 GHz speed grade on the same layout.
Revision 01 carries spare cells, and revision 02 adds a free-list low mark to the registers as a metal-only change on revision 01's layout.

![Routed layout of revision 02, release 1.4](doc/layout.png)

## Targets and results

Release 1.4 is built from commit 92f91ea: one `make signoff` on a clean checkout with 8 layout threads built revision 01, signed it off at both grades, applied the ECO, signed off revision 02 at both grades and ran every own check on both. Commit e0ffb80 adds its sign-off record and open items and changes nothing that the build reads; the `--release` runs below ran on a checkout of e0ffb80 over that build. Later commits change only records and documents.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Rev 01 at 900 MHz | Rev 01 at 1.0 GHz | Rev 02 at 900 MHz | Rev 02 at 1.0 GHz | 1.3 rev 01, 900 MHz | 1.3 rev 01, 1.0 GHz |
|---|---|---|---|---|---|---|---|
| Verdict of `make signoff` | SIGNOFF PASS | **PASS** (28 passed) | **PASS** (28 passed) | OPEN (27 passed; patch slew, tool count) | FAIL (26 passed; a stale pending row, patch slew, tool count) | PASS | OPEN (slack) |
| Verdict of `--release` on that build | SIGNOFF PASS | **PASS** (29 passed) | **PASS** (29 passed) | FAIL (28 passed; patch slew, tool count) | FAIL (28 passed; patch slew, tool count) | PASS | FAIL (slack) |
| Setup slack, slow corner with aging derate | >= 0 ps; ready path >= 10 ps at 1.0 GHz | +125.5 ps | +14.5 ps | +124.6 ps | +13.6 ps | +84.7 ps | -26.3 ps |
| Hold slack, slow / fast corner | >= 0 ps; 3.7 / 4.7 ps as in 1.3 | +7.3 / **+2.4 ps** | same | +6.5 / **+2.7 ps** | same | +3.7 / +4.7 ps | same |
| Shift mode setup | >= 0 ps | +936.4 ps | +825.4 ps | +936.4 ps | +825.4 ps | +951.4 ps | +840.4 ps |
| Data maximum transition at SS | 70 ps | pass | pass | **10 patch pins over, 84.6 ps** | same | pass | pass |
| Port register skew, clk | <= 5% of period | 36.3 ps | 36.3 ps | 36.3 ps | 36.3 ps | 19.9 ps | 19.9 ps |
| Register spread, clk, SS / FF (own check) | <= 50 ps | **54.1** / 42.0 ps | same | **54.1** / 42.0 ps | same | 49.1 / 42.3 ps | same |
| Ready tree branch spread at SS (own check) | | 6.2 ps | same | 6.2 ps | same | n/a | n/a |
| Map operations per 1,000 cycles | >= 500 | 500 | 500 | 500 | 500 | 500 | 500 |
| Hit latency, command to dispatch | <= 7 cycles | 5 | 5 | 5 | 5 | 5 | 5 |
| Cells at synthesis, planned 52,000 | <= 104,000 | 47,156 | same | 46,958 (resynthesized, for equivalence) | same | 46,954 | same |
| SLVT share, spares left out (own check) | <= 35% | 16.75% | same | 16.75% | same | 12.65% | same |
| Standard cell area (sign-off) |  | 12,063.3 um2 | same | same (no cell changed) | same | 12,172.6 um2 | same |
| Spare clusters, farthest row point (own check) | about 15 um | 110, 14.6 um | same | **153 spares used** of 120 allowed | same | 110, 14.7 um | same |
| Clock wires above the final stage | M5 to M7 | 668 of 668 trunks | same | 668 of 668 | same | 760 of 760 | same |
| Static IR drop, VDD / VSS (sign-off) | <= 2%, 1.8% VDD share | 1.43 / 1.05% | 1.59 / 1.17% | 1.43 / 1.05% | 1.59 / 1.17% | 1.42 / 1.05% | 1.58 / 1.17% |
| Static IR drop, VDD / VSS (own script) | <= 2%, 1.8% VDD share | 1.40 / 1.53% | 1.56 / 1.69% | 1.42 / 1.53% | 1.57 / 1.70% | 1.57 / 1.41% | 1.74 / 1.56% |
| Power on the workload | | 147.4 mW | 163.6 mW | 147.4 mW | 163.6 mW | 147.1 mW | 163.2 mW |
| Router markers / DRC | none beyond a stock block's | 0 / 0 | same | 0 / 0 | same | 0 / 0 | same |
| Line / branch coverage | >= 90% | 99.8% / 99.6% | same | 99.8% / 99.6% | same | 99.8% / 99.6% | same |
| Mutants caught, all / control | >= 85% / 70% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% |
| Hold buffers (own count, spares left out) | <= 3,700 | 2,214 | same | 2,214 | same | 2,301 | same |
| ECO: cells added, removed, resized, moved / nets rerouted | 0 / recorded | | | 0, 0, 0, 0 / 219 (own comparison; sign-off counts the 8 tie-high cells used as added, **tool: open**) | same | | |

Figures in bold miss their target and are listed in `signoff/pending`.

What changed in 1.4 and why (`runs/release_1_4.rst`):

- `noc_req_ready` has a designed distribution. Its 296 request registers take their next word through an AOI22 select behind the `data_select` wrapper (RTL change, proved equal to 1.3's NoC interface by `make equivalence-release`; the locked testbench passes on it), and a layout stage builds a true and a complement tree of SLVT inverters at the centres of halves, quarters and 16 groups, each cell held on its site and kept from every later repair. The ready path went from -26.3 ps to +14.5 ps of setup at 1.0 GHz, the tree's ends to +18.7 ps and more, and the branch spread to 6.2 ps.
- The clock tree's buffers are SLVT, which cut the insertion to the registers' mean at SS from about 300 to 254 ps and the clock OCV of every port path with it. The NoC response registers that still sat under 20 ps ahead of the mean move to a clone one level up.
- Every hold repair holds the whole fan-out of `noc_req_ready`, and the corner rounds pad its control flops on the branch that their longest path does not take. A hold buffer after the port's side buffer had cost those flops up to 47 ps of setup at SS.
- The flow reads the ready path as sign-off does: the corner rounds read a SPEF from sign-off's extraction engine before the constraints, and `make worst-paths` runs in the open timer.
- The pdn stage puts an M5 pair at every row end beside a map macro, and `make ir-drop` fails above the 1.8% VDD share from its own figure and from sign-off's.
- The fast corner round gives back the master of every cell that its hold repair resized, since it cannot see the slew at SS: one such BUFx2 failed the slew limit at both grades on the first 1.4 build.
- The ECO's slew stage chooses, for each slow patch net, the free spare buffer or inverter pair that gives the lowest estimated transition, and moves to it only the loads nearer to it than to the driver. On the 1.4 layout this took the patch from 48 pins over the slew limit (148 ps) to 10 (84.6 ps).

## Status

Figures in this README come from the build of 92f91ea (release 1.4) and, where a column says so, from the build of eb7e318 (release 1.3).

Release 1.4 is **not signed off as a whole**. `make signoff` on a clean checkout of 92f91ea gave **SIGNOFF PASS for revision 01 at both grades**, `manghen_zns` and `manghen_zns_1ghz` (28 passed each), but revision 02 is open, and three of our own checks fail (the clock tree check on both revisions, the spare count on revision 02). `signoff run ... --release` on that build, from a checkout of e0ffb80, gave SIGNOFF PASS for both revision 01 levels too (29 passed each, the record check among them).

Revision 02 is **not signed off**. In the same run `manghen_zns_eco1` gave SIGNOFF OPEN with 27 passed, open on the electrical check and the goals, and `manghen_zns_eco1_1ghz` gave SIGNOFF FAIL with 26 passed: its slack check failed only on a pending row that nothing failed under any more (setup +13.6 ps at 1.0 GHz), and it is open on the same two items. The `--release` runs on the same build gave SIGNOFF FAIL for both revision 02 levels with 28 passed each, failed on the electrical check and the goals alone, since they take the pending rows as failures; the slack check passed at 1.0 GHz there. Frozen (base layers, pins, pin order, outline, M8, M9 and their vias), both equivalence checks, gate simulation, DRC, LVS, mutants and timing at both grades passed.

`make handoff` on that build wrote revision 02's views, and `check-handoff-lef`, `check-handoff-liberty` and `check-handoff-sdc` passed, the last at both grades against the whole runs' reports.

Open, each in `signoff/pending`:

- **Revision 02's patch slew**: 10 pins over the 70 ps limit at SS, worst `spare_93_xor2/A` at 84.6 ps. An AOI22 of the patch drives an XOR2 28 um away with no free spare buffer or inverter pair between them, and one BUFx4 drives five AOI22 inputs spread over 54 by 40 um. Both come from where the mapper placed the patch's gates.
- **Sign-off's count of cells added** takes the eight connected tie-high spares for new cells (`tool:` row; tried again at 1.6d with the same count). `make eco-layers` stands in: 0 cells added, removed, resized or moved.
- **Hold at FF on the port's control flops** is +2.4 ps (`noc_req_write`), under the +4.7 ps of 1.3, though it passes sign-off. Their shortest and longest paths from `noc_req_ready` are one path on a late clock branch, and the smallest pad costs twice its hold gain in setup at SS, where they keep 14.5 to 29 ps.
- **Our clock tree check** fails on both revisions: the register spread at SS is 54.1 ps against 50 (the NoC request control flops and `evict_key_q` on one late branch), and at FF the NoC response registers come up to 0.9 ps after the registers' mean. Sign-off's clock checks pass.
- **Our spare check** fails on revision 02: the ECO uses 153 spare cells against the 120 that the check allows, because its slew stage now takes 34 buffers and inverters.
- The tree's layer is left to the router and no tracks are reserved; the tree is not resized after routing (its transitions stay under 50 ps at SS at placement).
- Revision 02 costs the masks of M1 to M7 and V1 to V6, because the router reaches the cells' M1 pins.
- Mutant 95, the register bridge's early read-data load, is proved equal to the RTL only with `reg_clk` held to its ratio with `clk` (7 to 11 `clk` edges in a `reg_clk` cycle), as the integration notes require (`runs/mutants.rst`).
- Sign-off's IR check adds the specification's macro power to each SRAM's Liberty power, so it judges the grid at more macro current than the specification names, while our own script gives the cells about six times the workload's power. Both are reported.
- There are no TT views and no shift-mode Liberty models, and the FF SPEF equals the SS one (the kit has one set of extraction rules).

Closed: the RTL with all units and 22 macros, the testbench (12 of 12 runs pass on both revisions, also on the gate-level netlists), the protocol models, synthesis, the flow to GDS with 0 router markers, the spare cells, the ready tree, the row-end power pairs, both grades of revision 01, the metal-only ECO of revision 02 with its frozen check and every sign-off check on it but the patch slew and the cell count, 18 of the 21 own checks that `make signoff` runs on both revisions, and proofs of the three mutation survivors (`make mutant-proofs`, release 1.2).

Release 1.3 (eb7e318) is recorded in `runs/release_1_3.rst`, and earlier releases in `runs/release_1_2.rst`, `runs/release_1_1.rst` and `runs/release.rst`.

RTL freeze: declared at commit a90a7d1. Commit c5b0c9f changes two units for the 1.0 GHz grade, each with its run-zero path (`runs/speed_grade.rst`), and release 1.4 puts the request select behind the `data_select` wrapper, proved equal to 1.3's NoC interface. Revision 02's RTL is a patch in `eco/` and `rtl/` stays revision 01.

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
