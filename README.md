# MANGHEN-ZNS

MANGHEN-ZNS is the zoned-namespace volume emulation engine of a DPU storage tile.
It presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
Host commands enter on the west edge, writes leave as zone appends on the east edge and their completions return there out of order, and a four-way forward map cache of 22 SRAM macros turns a line key into physical entries.
It is one flat block, `manghen_zns`, on ASAP7 under the long-life rules, built from SystemVerilog RTL to GDS by the scripts in this repository, in a 900 MHz and a 1.0 GHz speed grade on the same layout.
Revision 01 carries spare cells, and revision 02 adds a free-list low mark to the registers as a metal-only change on revision 01's layout.

![Routed layout of revision 02, release 1.7](doc/layout.png)

## Targets and results

Release 1.7 is built from commit 5930493: one `make signoff` on a clean checkout with 8 layout threads built revision 01, signed it off at both grades, applied the ECO, signed off revision 02 at both grades and ran every own check on both. The RTL, constraints and patches are those of release 1.6. Later commits refine the clock slew repairs after their review, which rebuilt from the floorplan give the same final DEF (sha256 cc16231f...), plant real faults for the clock slew check's twin, and add the records and documents.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Rev 01 at 900 MHz | Rev 01 at 1.0 GHz | Rev 02 at 900 MHz | Rev 02 at 1.0 GHz | 1.6 rev 01, 900 MHz | 1.6 rev 01, 1.0 GHz |
|---|---|---|---|---|---|---|---|
| Verdict of `make signoff` | SIGNOFF PASS | PASS (28 passed) | PASS (28 passed) | OPEN (28 passed; tool count) | OPEN (28 passed; tool count) | PASS | PASS |
| Clock transition at every clock network pin, SS / TT / FF, both modes (own check) | <= 45 ps | 39.71 / 37.29 / 37.60 ps | same | 39.71 / 37.29 / 37.60 ps | same | 57.83 / 55.14 / 55.12 ps (5 / 3 / 3 pins over) | same |
| Setup slack, slow corner with aging derate | >= 0 ps; ready path >= 10 ps at 1.0 GHz | +126.1 ps | +15.1 ps | +126.7 ps | +15.7 ps | +126.3 ps | +15.3 ps |
| Hold slack, slow / fast corner | >= 0 ps; 3.7 / 4.7 ps as in 1.3 | +7.0 / +5.8 ps | same | +7.6 / +5.8 ps | same | +8.4 / +6.0 ps | same |
| Shift mode setup | >= 0 ps | +943.8 ps | +832.8 ps | +943.8 ps | +832.8 ps | +943.1 ps | +832.1 ps |
| Data maximum transition at SS | 70 ps | pass | pass | pass | same | pass | pass |
| Port register skew, clk | <= 5% of period | 20.5 ps | 20.5 ps | as rev 01 (same clock tree) | as rev 01 (same clock tree) | 22.3 ps | 22.3 ps |
| Register spread, clk, SS / FF (own check) | <= 50 ps | 46.3 / 29.0 ps | same | 46.3 / 29.0 ps | same | 47.0 / 30.8 ps | same |
| NoC response registers ahead of the mean, SS late / FF early (own check) | 0 to 50 ps | 23.3 to 47.1 / 7.8 to 21.7 ps | same | 23.3 to 47.1 / 7.9 to 21.7 ps | same | 15.4 to 43.1 / 4.1 to 21.3 ps | same |
| Ready tree branch spread at SS (own check) | | 5.4 ps | same | 5.4 ps | same | 5.6 ps | same |
| Map operations per 1,000 cycles | >= 500 | 500 | 500 | 500 | 500 | 500 | 500 |
| Hit latency, command to dispatch | <= 7 cycles | 5 | 5 | 5 | 5 | 5 | 5 |
| Cells at synthesis, planned 52,000 | <= 104,000 | 47,679 | same | resynthesized for equivalence (equiv passed) | same | 47,679 | same |
| SLVT share, spares left out (own check) | <= 35% | 17.13% | same | 17.13% | same | 13.16% | same |
| Standard cell area (sign-off) |  | 12,184 um2 | same | same (no cell changed) | same | 12,202 um2 | same |
| Spare clusters, farthest row point (own check) | about 15 um | 110, 14.6 um | same | 120 spares used of 120 allowed | same | 110, 14.6 um | same |
| Clock trunks on M5 to M7 (a trunk is any clock net that drives a buffer, inverter or clock gate) | all | 679 of 679 | same | 679 of 679 | same | 675 of 675 | same |
| Static IR drop, VDD / VSS (sign-off) | <= 2%, 1.8% VDD share | 1.40 / 0.98% | 1.55 / 1.09% | 1.40 / 0.98% | 1.55 / 1.09% | 1.40 / 1.01% | 1.55 / 1.12% |
| Static IR drop, VDD / VSS (own script) | <= 2%, 1.8% VDD share | 1.45 / 1.52% | 1.61 / 1.69% | 1.45 / 1.52% | 1.61 / 1.69% | 1.39 / 1.36% | 1.55 / 1.51% |
| Power on the workload | | 147.8 mW | 164.0 mW | 147.8 mW | 164.0 mW | 147.8 mW | 164.0 mW |
| Router markers / DRC | none beyond a stock block's | 0 / 0 | same | 0 / 0 | same | 0 / 0 | same |
| Line / branch coverage | >= 90% | 99.8% / 99.6% | same | 99.8% / 99.6% | same | 99.8% / 99.6% | same |
| Mutants caught, all / control | >= 85% / 70% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% | 100% / 85% |
| Hold buffers, pads of the corner rounds included (own count, spares left out) | <= 3,700 | 1,858 | same | 1,858 | same | 1,871 | same |
| ECO: cells added, removed, resized, moved / nets rerouted | 0 / recorded | | | 0, 0, 0, 0 / 169, 114 new (own comparison; sign-off counts the 7 tie-high cells used as added, **tool: open**) | same | | |

Figures in bold miss their target and are listed in `signoff/pending`. The ready path's figure at 1.0 GHz is also the design's worst setup end at that grade.

What 1.7 changes (`runs/release_1_7.rst` gives the pins that the 1.6 layout had over 45 ps, their cause and the figures before and after):

- A buffer that the clock stage hangs on a tree net, an SRAM clock buffer or a clone that feeds response twins, stands beside that net's nearest pin and drives the rest of the way itself, so that the tree net gets no long branch.
- The slow corner round reads clock slew on sign-off's parasitics, sizes up clock drivers over 40 ps, and gives a clock net whose BUFx24 still slews over 40 ps a second BUFx24 for its far pins. Four gated trees of the dispatch FIFO, whose far leaves are 46 to 70 um from their roots in a corridor of trunks, take one.
- Our clock slew check reads every pin of the clock network at SS, TT and FF in both modes and runs in `make signoff` on both revisions.
- The changes were reviewed from the plan, the record and the scripts (DR-50 to DR-55).

## Status

Figures in this README come from the build of 5930493 (release 1.7) and, where a column says so, from the build of ea7244a (release 1.6).

Revision 01 of release 1.7 is **signed off at both grades**: `make signoff` on a clean checkout of 5930493 gave SIGNOFF PASS for `manghen_zns` and `manghen_zns_1ghz` (28 passed each), with the ready path at +15.1 ps of setup at 1.0 GHz.

Revision 02 is **not signed off**. In the same run `manghen_zns_eco1` and `manghen_zns_eco1_1ghz` gave SIGNOFF OPEN with 28 passed each: every check passed but the goals, which stay open on sign-off's count of the 7 connected tie-high spares as added cells, the listed `tool:` row. Frozen, both equivalence checks, gate simulation, DRC, LVS, mutants, electrical and timing at both grades passed, with +15.7 ps on the ready path at 1.0 GHz.

The clock pins over 45 ps that were found on release 1.6 are gone: our clock slew check reads at most 39.71 ps at SS, 37.29 ps at TT and 37.60 ps at FF over the 19,954 pins of the clock network, in both modes, on both revisions, at `sram_clock_buffer_9/A`. Sign-off 1.6d does not show such pins: its electrical check does not apply the SDC's clock-path limit (release 1.6 passed it with a clock pin at 57.83 ps at SS), and its clock check holds only the 16,170 register clock pins, at TT (33.14 ps on this release). Our check stands in for that part of the specification's clock limit, and `make check-clock-slew-bad` sees a cut clock pin and a weakened leaf buffer refused.

Our own checks on revision 01 (SDC, floorplan, clock layers, scan shift, four-state reset, SLVT share, clock tree, clock slew, hold buffers, spares, ready tree, IR at both grades) and on revision 02 (the same without SDC and floorplan, and with the layer comparison) pass, run on the release build beside `make signoff` from the same make targets.

Revision 02's first sign-off runs and own checks in `make signoff` read an ECO folder that a picture target had overwritten with a fresh layout of revision 02's RTL (see Open); the ECO was laid again, with its GDS equal to the first but for the dates of its records, and revision 02's sign-off runs and own checks were run again on it. They gave the same sign-off figures, and every revision 02 figure here comes from them.

`make handoff` on that build wrote revision 02's views, and `check-handoff-lef`, `check-handoff-liberty` and `check-handoff-sdc` passed (197 PASS lines, none failing). `--release` was not run on any level.

Open, each in `signoff/pending` where it is a miss:

- **Sign-off's count of cells added** takes the connected tie-high spares for new cells (`tool:` row; 7 in this ECO; tried again at 1.6d with the same kind of count). `make eco-layers` stands in: 0 cells added, removed, resized or moved.
- Sign-off's own checks do not judge the 45 ps limit at the clock network's buffer and gate pins (see above); our clock slew check stands in, and no pending row can carry it, because nothing in sign-off fails under it.
- Clock nets made after the clock stage gives the trunk rule (the request delay stage, the response delay buffers and clones) carry no non-default spacing rule, and neither do the six dispatch tree nets that the slow corner round's second drivers made the trunk reroute take again; all are routed on M5 to M7 and the clock-layer report passes on them (DR-46, DR-50).
- The second drivers are judged at SS only, from 40 ps; TT and FF, which read 2 to 3 ps lower on this layout, are judged by our check alone.
- The NoC response registers land 23.3 to 47.1 ps ahead of the mean at SS, inside the 50 ps window by 2.9 ps (6.9 ps in 1.6); the twins' predicted arrivals drift by up to 16 ps once routed.
- The SLVT share rose from 13.16% to 17.13%, because the setup repair at global route, which the 1.6 layout had taken back whole, was kept on this one (`runs/release_1_7.rst`).
- The request registers' leaf step moved no register on this layout, so it has not been seen to act on a layout that needs it; the delay stage carries the fix.
- The router's session reads the request outputs about 45 ps below sign-off (DR-43); only sign-off's and the open timer's figures are reported.
- The ready tree's layer is left to the router and no tracks are reserved; the tree is not resized after routing.
- `make picture-route` with the ECO's folder as `BUILD_DIR` follows the flow's own stage rules, lays revision 02's RTL out there from synthesis and writes over the ECO's database; it did so during this release's run (`runs/release_1_7.rst`). The ECO's picture is drawn with `flow/picture.tcl` on its DEF.
- Revision 02 costs the masks of M1 to M7 and V1 to V6, because the router reaches the cells' M1 pins, and it now uses all 120 of the spares it may.
- The reference model in the testbench stops following zone entry numbers when a burst leaves more than 64 possible entry tables; it then checks room, the free-list head, the failed flag and one report a zone until the next drain.
- Mutant 96, the register bridge's early read-data load, is proved equal to the RTL only with `reg_clk` held to its ratio with `clk` (7 to 11 `clk` edges in a `reg_clk` cycle), as the integration notes require (`runs/mutants.rst`).
- Sign-off's IR check adds the specification's macro power to each SRAM's Liberty power, so it judges the grid at more macro current than the specification names, while our own script gives the cells about six times the workload's power. Both are reported.
- There are no TT views and no shift-mode Liberty models, and the FF SPEF equals the SS one (the kit has one set of extraction rules).

Closed: the RTL with all units and 22 macros, the testbench (12 of 12 runs pass on both revisions, also on the gate-level netlists), the protocol models, synthesis, the flow to GDS with 0 router markers, the spare cells, the ready tree, the row-end power pairs, both grades of revision 01 with the ready path's 10 ps margin at 1.0 GHz, the NoC response registers' clock window, the 45 ps clock transition at every clock pin at SS, TT and FF, the metal-only ECO of revision 02 with its frozen check, and proofs of the three mutation survivors (`make mutant-proofs`, run on the RTL of 1.5, which 1.7 keeps).

Release 1.6 (ea7244a) is recorded in `runs/release_1_6.rst`, release 1.5 (26cac73) in `runs/release_1_5.rst`, release 1.4 (92f91ea) in `runs/release_1_4.rst`, and earlier releases in `runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst` and `runs/release.rst`.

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
| `make check-clock-slew` | Reads the transition at every pin of the clock network, traced from the clock ports, at SS, TT and FF in both modes on sign-off's extraction, and fails above 45 ps (`make check-clock-slew-bad` must see a cut clock pin and a weakened leaf buffer refused) |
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
