# MANGHEN-ZNS

MANGHEN-ZNS is the zoned-namespace volume emulation engine of a DPU storage tile.
It presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
Host commands enter on the west edge, writes leave as zone appends on the east edge and their completions return there out of order, and a four-way forward map cache of 22 SRAM macros turns a line key into physical entries.
It is one flat block, `manghen_zns`, on ASAP7 at 900 MHz under the long-life rules, built from SystemVerilog RTL to GDS by the scripts in this repository.

![Routed layout](doc/layout.png)

## Targets and results

Release 1.0 is commit 745e779. Figures come from the whole sign-off run (`make signoff`) of a clean checkout of that commit, whose layout equals that of commit deb5e22 and whose RTL is that of commit a90a7d1, except where a row names another run.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner with aging derate | >= 0 ps | +29.8 ps | release run, 745e779 |
| Hold slack, fast corner | >= 0 ps | +7.1 ps | release run, 745e779 |
| Shift mode setup / hold | >= 0 ps | +953.1 / +7.1 ps | release run, 745e779 |
| Data / clock maximum transition | 70 / 45 ps | 66.4 / 27.3 ps | release run, 745e779 |
| Clock skew and insertion, clk | | 40.1 ps, 281.3 ps mean at SS | release run, 745e779 |
| Register spread, clk, SS / FF | <= 55.6 ps | 41.8 / 39.5 ps | own clock tree check, 745e779 |
| Map operations per 1,000 cycles | >= 500 | 500.0 | release run, 745e779 |
| Hit latency, command to dispatch | <= 7 cycles | 5 | release run, 745e779 |
| Cells at synthesis, planned 52,000 | <= 104,000 | 46,096 (WINDOW_DEPTH = 80) | release run, 745e779 |
| SLVT share | <= 35% | 7.06% | own check, 745e779 |
| Outline | 1.4:1 at 52% | 240.03 x 171.45 um, 52.01% | own floorplan check, 745e779 |
| Die area (frozen) | 42,500 to 43,000 um2 | 42,949.4 um2 | release run, 745e779 |
| Clock wires above the final stage | M5 to M7 | 749 of 749 trunks | own clock-layer report, 745e779 |
| Static IR drop per rail | <= 2% | 1.80% VDD, 1.19% VSS at 146.1 mW | release run, 745e779 |
| Router markers / DRC | none beyond a stock block's | 0 / 0 | release run, 745e779 |
| Line / branch coverage | >= 90% | 99.8% / 99.6% | release run, 745e779 |
| Mutants caught, all / control | >= 85% / 70% | 100% / 85% | release run, 745e779 |

## Status

The design is **signed off**. Release 1.0 is commit 745e779.
A clean checkout of that commit gave SIGNOFF PASS in `make signoff` (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable) with every own check passing, and SIGNOFF PASS in `signoff run signoff/manghen_zns.toml --release` (29 checks passed, the record check among them).
`make handoff` built every view from that checkout, and the three hand-off checks passed. `signoff/pending` holds no item.
The runs are recorded in `runs/release.rst` and `runs/route_closure.rst`, and the figures are in `runs/signoff.csv`.

Closed: the RTL with all units and 22 macros, the testbench (12 of 12 runs pass, also on both gate-level netlists), the protocol models, synthesis, the flow to GDS with 0 router markers, every sign-off check, and the own checks: scan shift through all 16 chains, four-state reset, SLVT share, outline and utilization, register spread, SDC derates, clock layers and IR drop.

Open:

- Three control mutants survive the mutation check, which passes with them. Two are proved equal to the RTL by `make mutant-proofs` (zone allocator least-room close, map idle term). The third, the register bridge's early read-data load, shows only with `reg_clk` stopped through two core resets, which the integration notes forbid; it has neither a catching test nor a proof (`runs/mutants.rst`).
- Sign-off's IR check takes each macro's Liberty power for the workload and adds the specification's macro power to it, so the register files draw 7.0 mW and the data macros 6.6 mW, against the 2 and 4 mW that the specification names for IR analysis. The grid meets 2% at the higher figure; our own IR script, at the specification's figures, reads 1.56% VDD and 1.43% VSS.

RTL freeze: declared at commit a90a7d1 with 46,081 cells and 8,103.7 um2 of standard cells at synthesis, 13,297.9 um2 of macros, and a core of 240.03 x 171.45 um at 52.00%. Later RTL changes need a reason from a report, a review or a failing test.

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
| `make mutant-proofs` | Proves the surviving mutants 92 and 107 equal to the RTL, and sees the proof fail on a caught mutant (about 45 minutes) |
| `make model` | Runs the two Murphi protocol models (needs the Debian package `rumur`) |

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off.
It also needs the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`.
`build/` holds every generated file and is not committed.

## Documents

- `doc/plan.rst`: the plan, which is the specification of the block's inside, its floorplan and clocking.
- `doc/interface.rst`: ports, word formats, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what integration receives, how to read each view, and what the NoC stop, the backends, the NVMe target, firmware and the tile's supply must do.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/runs.rst`: the run table and the records of runs that decided something.
