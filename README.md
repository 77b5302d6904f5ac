# MANGHEN-ZNS

MANGHEN-ZNS is the zoned-namespace volume emulation engine of a DPU storage tile.
It presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
Host commands enter on the west edge, writes leave as zone appends on the east edge and their completions return there out of order, and a four-way forward map cache of 22 SRAM macros turns a line key into physical entries.
It is one flat block, `manghen_zns`, on ASAP7 under the long-life rules, built from SystemVerilog RTL to GDS by the scripts in this repository, in a 900 MHz and a 1.0 GHz speed grade on the same layout.

![Routed layout](doc/layout.png)

## Targets and results

Release 1.2 is commit 5c7d35d, beside release 1.1 at d6d5d54 and release 1.0 at 745e779. Figures come from the whole sign-off runs of each grade (`make signoff`) on a clean checkout of 5c7d35d, except where a row names another run.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | 1.2 at 900 MHz | 1.2 at 1.0 GHz | 1.1 (900 MHz) | 1.0 |
|---|---|---|---|---|---|
| Setup slack, slow corner with aging derate | >= 0 ps | +111.4 ps | +0.4 ps | +54.0 ps | +29.8 ps |
| Hold slack, slow / fast corner | >= 0 ps | +2.9 / +4.0 ps | same | +9.8 / +4.4 ps | +7.1 ps (fast) |
| Shift mode setup | >= 0 ps | +946.9 ps | +835.9 ps | +953.3 ps | +953.1 ps |
| Data maximum transition | 70 ps | 66.8 ps | same | 66.4 ps | 66.4 ps |
| Port register skew, clk | <= 5% of period | 25.5 ps | 25.5 ps | 15.6 ps | |
| Register spread, clk, SS / FF (own check) | <= 50 ps (55.6 ps in 1.1) | 42.4 / 29.5 ps | same | 42.0 / 32.2 ps | 41.8 / 39.5 ps |
| Map operations per 1,000 cycles | >= 500 | 500 | 500 | 500 | 500 |
| Hit latency, command to dispatch | <= 7 cycles | 5 | 5 | 5 | 5 |
| Cells at synthesis, planned 52,000 | <= 104,000 | 46,954 (WINDOW_DEPTH = 80) | same | 46,096 | 46,096 |
| SLVT share (own check) | <= 35% | 15.83% | same | 10.16% | 7.06% |
| Outline (own floorplan check) | frozen 1.4:1 | 240.03 x 171.45 um, 52.16% at synthesis | same | 52.01% | same |
| Die area (frozen) | 42,500 to 43,000 um2 | 42,949.4 um2 | same | same | same |
| Clock wires above the final stage | M5 to M7 | 768 of 768 trunks | same | 760 of 760 | 749 of 749 |
| Static IR drop per rail (sign-off) | <= 2% | 1.42% VDD, 1.09% VSS at 147.0 mW | 1.58%, 1.21% at 163.1 mW | 1.79%, 1.11% | 1.80%, 1.19% |
| Router markers / DRC | none beyond a stock block's | 0 / 0 | same | 0 / 0 | 0 / 0 |
| Line / branch coverage | >= 90% | pass (whole run) | pass | 99.8% / 99.6% | same |
| Mutants caught, all / control | >= 85% / 70% | 100% / 85% | pass, 4 control survivors | 100% / 85% | same |
| Hold buffers (own count) | <= 3,700 | 2,174 | same | 2,549 | 14,888 |

Release 1.2 adds the 1.0 GHz grade. What changed and why (`runs/speed_grade.rst`, `runs/release_1_2.rst`):

- The 1.1 layout timed at 1.0 ns missed setup by 57.0 ps on 175 end points. The worst, `noc_req_ready`, reached a clock gate whose clock came 185 ps ahead of the mean. The ready inputs of the NoC request and dispatch ports now select the output flops' data, and the NoC response capture is ungated (RTL, commit c5b0c9f; no unit's pipeline changed).
- The flow builds at 1.0 GHz, clocks the tag macros one stage ahead of the registers and the data macros one behind (tag-to-data from -40.0 to +25.7 ps), and hangs the NoC response registers ahead of the mean on their own buffers, held to a window of their own.
- A scan restitch fault, latent in 1.1, changed the logic where repair shared an inverter with a chain's tail; it is fixed. Each corner is now repaired last in a session of its own, because the port reference chosen for both corners together hid hold misses at SS.
- A denser M8 mesh over the south macro row and a finer grid over the register files keep IR under the 1.8% VDD share at 1.0 GHz with the feed points unchanged.

Release 1.1 recovers the hold buffering of 1.0 with the RTL and the testbench unchanged:

| Figure | 1.0 | 1.1 |
|---|---|---|
| Hold buffers in the final netlist (`make hold-buffers`) | 14,888 | 2,549 |
| Standard cell area (sign-off) | 12,916 um2 | 11,913 um2 |
| Power (sign-off workload), of it standard cells | 146.1 mW, 9.09 mW | 145.9 mW, 8.82 mW |
| Post-route ECO, cells changed / nets rerouted | 2,404 / 4,703 | 20 / 40 |

## Status

Release 1.2 (commit 5c7d35d) is **signed off at both grades**. A clean checkout gave SIGNOFF PASS in `make signoff` at 900 MHz (28 passed) with every own check passing; at 1.0 GHz that run failed only on a pending row that listed the ready path as open, which sign-off then met, and the row was removed (commit d8e3b03). On the same build `signoff run signoff/manghen_zns.toml --release` and `signoff run signoff/manghen_zns_1ghz.toml --release` each gave SIGNOFF PASS (29 passed, the record check among them). `make handoff` built every view, the SDC of each grade, mode and corner among them, and the three hand-off checks passed at both grades. `make mutant-proofs` proved survivors 92, 106 and 95 and saw controls 2 and 4 fail. `signoff/pending` holds no item. Figures are in `runs/signoff.csv` for both names.

Open at 1.2:

- The 1.0 GHz grade meets `noc_req_ready` into the NoC request flops by 0.4 ps of setup; at SS that net's shortest branches need hold padding that its longest can't afford, so the margin can't grow with the present select structure.
- The 1.0 GHz release run's mutation draw left control mutant 101 (`read_advance` stuck at 1 in the window's issue lap) alive beside 92, 95 and 106; it has no proof and no catching test yet.
- The flow's own timing reads the ready path about 1 ps below sign-off.

Release 1.1:
A clean checkout of d6d5d54 gave SIGNOFF PASS in `make signoff` (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable) with every own check passing, and SIGNOFF PASS in `signoff run signoff/manghen_zns.toml --release` (29 checks passed, the record check among them).
`make handoff` built every view from that checkout, and the three hand-off checks passed. `signoff/pending` holds no item.
The runs are recorded in `runs/release_1_1.rst` and `runs/hold_recovery.rst`, and the figures are in `runs/signoff.csv`.

What changed from 1.0, all in the flow:

- The scan chains are stitched again once the clock tree stands, in the order of the tree, so that consecutive flops share a leaf. Links between leaves had been short paths across the tree's skew, and 8,389 hold buffers drove scan inputs; now 65 do.
- Hold repair pads only the ends that miss its margin, keeps its delay off segments that setup-critical paths share, and hold buffers that outlived their need come out at global route. The worst tag-to-data path no longer carries hold buffers.
- The DC clock gates, with twice the enable setup time of the others, are barred, and setup is repaired up to 40 ps of slack. The worst path is still `noc_req_ready` into the NoC request clock gate, at +54.0 ps against +29.8 ps.
- The hand-off Liberty models carry their corner's derates in their arcs, so a top applies no derate to the block's instance (`doc/integration.rst`).
- The own IR script now runs in `make signoff`; in 1.0 its figure came from a separate run.

Closed: the RTL with all units and 22 macros, the testbench (12 of 12 runs pass, also on both gate-level netlists), the protocol models, synthesis, the flow to GDS with 0 router markers, every sign-off check, the own checks that `make signoff` runs (scan shift through all 16 chains, four-state reset, SLVT share, outline and utilization, register spread, SDC derates, clock layers, IR drop at 1.52% VDD and 1.42% VSS, and the hold-buffer count), and proofs of all three mutation survivors (`make mutant-proofs`).

Open:

- Mutant 95, the register bridge's early read-data load, is proved equal to the RTL only with `reg_clk` held to its ratio with `clk` (7 to 11 `clk` edges in a `reg_clk` cycle), which also keeps it running through every reset, as the integration notes require. With `reg_clk` stopped across core resets a read can return an earlier read's data; no testbench case catches it (`runs/mutants.rst`).
- Sign-off's IR check takes each macro's Liberty power for the workload and adds the specification's macro power to it, so the register files draw 7.0 mW and the data macros 6.6 mW, against the 2 and 4 mW that the specification names for IR analysis. The grid meets 2% at the higher figure; our own IR script, at the specification's figures, reads 1.52% VDD and 1.42% VSS.
- Each NoC response input still carries four or five hold buffers. They meet hold against the 0 ps minimum input delay for registers that sit 7 to 16 ps after the mean clock arrival at FF. Clocking those registers ahead of the mean removed them but broke the plan's 55.6 ps register spread, so it was not kept (`runs/hold_recovery.rst`).
- Hold slack at FF is +4.4 ps, against +7.1 ps in 1.0, because the repair no longer pads ends that meet its margin.
- There are no TT views and no shift-mode Liberty models, the FF SPEF equals the SS one (the kit has one set of extraction rules), and the flow's trunk reroute, kept as a safeguard, would drop a rerouted trunk's double spacing; it rerouted none in this release.

RTL freeze: declared at commit a90a7d1 with 46,081 cells and 8,103.7 um2 of standard cells at synthesis, 13,297.9 um2 of macros, and a core of 240.03 x 171.45 um at 52.00%. Later RTL changes need a reason from a report, a review or a failing test. Commit c5b0c9f changes two units for the 1.0 GHz grade, each with its run-zero path (`runs/speed_grade.rst`); it keeps every unit's pipeline.

The block is flat, so no flat timing across a hierarchy is needed. Tool details are in `tools/README.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: `.ci/run`, as CI runs it (about 7 minutes on 8 threads on the build machine) |
| `make bench` | Builds the testbench in Verilator and runs its twelve runs |
| `make synth`, `make place`, `make gds` | Synthesis, the flow through detailed placement, the flow to GDS |
| `make signoff` | Rebuilds every stage from a clean checkout, runs the sign-off command whole and then every own check |
| `make handoff` | Writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC of each mode and corner, clock-layer report) into `build/handoff/` |
| `make check-handoff-sdc`, `-liberty`, `-lef` | Hold the hand-off views to the sign-off run and the floorplan |
| `make mutant-proofs` | Proves the surviving mutants 92, 106 and 95 equal to the RTL, and sees the proof fail on two caught mutants (about 45 minutes) |
| `make hold-buffers`, `make worst-paths` | Count the hold buffers of the final netlist; report the tag-to-data, NoC response and NoC request ready paths with their hold buffers |
| `make model` | Runs the two Murphi protocol models (needs the Debian package `rumur`) |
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
