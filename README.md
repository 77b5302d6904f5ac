# MANGHEN-ZNS

MANGHEN-ZNS is the zoned-namespace volume emulation engine of a DPU storage tile.
It presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
Host commands enter on the west edge, writes leave as zone appends on the east edge and their completions return there out of order, and a four-way forward map cache of 22 SRAM macros turns a line key into physical entries.
It is one flat block, `manghen_zns`, on ASAP7 at 900 MHz under the long-life rules, built from SystemVerilog RTL to GDS by the scripts in this repository.

![Placed layout](doc/layout.png)

## Targets and results

Figures come from the whole sign-off run (`make signoff`) at commit 000f8cb, whose RTL is that of commit a90a7d1 and whose layout equals that of commit 935704f, except where a row names another run.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner with aging derate | >= 0 ps | +27.8 ps | sign-off, 000f8cb |
| Hold slack, fast corner | >= 0 ps | +7.1 ps | sign-off, 000f8cb |
| Shift mode setup / hold | >= 0 ps | +955.8 / +7.1 ps | sign-off, 000f8cb |
| Data / clock maximum transition | 70 / 45 ps | 66.4 / 26.1 ps | sign-off, 000f8cb |
| Clock skew and insertion, clk | | 40.4 ps, 304.6 ps mean at SS | sign-off, 000f8cb |
| Map operations per 1,000 cycles | >= 500 | 500.0 | sign-off bench, 000f8cb |
| Hit latency, command to dispatch | <= 7 cycles | 5 | sign-off bench, 000f8cb |
| Cells at synthesis, planned 52,000 | <= 104,000 | 46,096 (WINDOW_DEPTH = 80) | sign-off size, 000f8cb |
| SLVT share | <= 35% | 2.59% | own check, 000f8cb |
| Outline | 1.4:1 at 52% | 240.03 x 171.45 um, 52.01% | own floorplan check, 000f8cb |
| Clock wires above the final stage | M5 to M7 | 810 of 814 trunks; 4 with 0.10 to 0.58 um on M4 | own clock-layer report, 000f8cb |
| Static IR drop per rail | <= 2% | 1.47% VDD, 1.63% VSS | own IR script, 000f8cb (sign-off's stopped, see below) |
| Router markers / DRC | none beyond a stock block's | 0 / 0 | sign-off, 000f8cb |
| Line / branch coverage | >= 90% | 99.8% / 99.6% | sign-off, 000f8cb |
| Mutants caught, all / control | >= 85% / 70% | 100% / 85% | sign-off, 000f8cb |


## Status

The design is **not signed off**: the whole sign-off run at 000f8cb ended in SIGNOFF OPEN with 26 checks passed and power and IR open, and `signoff/pending` lists every open item with its figure.

Closed: the RTL with all units and 22 macros, the testbench (12 of 12 runs pass, also on both gate-level netlists), the protocol models, synthesis, the flow to GDS with 0 router markers, and in sign-off: lock, size, structure, placement, design, crossings, grid, equivalence, LVS, parasitics, electrical, slack in both modes at every corner, corners, RTL comparison, coverage, bench, gate-level simulation, macros, routing, DRC, mutants, exceptions, clocks, constrained, SDC and goals. The record check was not applicable, since the run wrote runs/signoff.csv.
The own checks pass apart from the clock-layer report: scan shift through all 16 chains, four-state reset, SLVT share, outline and utilization, clock tree skew, SDC derates.

Open:

- Sign-off's power and IR checks stop because the specification's macro power names `fakeregfile_64x64`, which WINDOW_DEPTH = 80 replaces by `fakeregfile_128x64`. Our own IR script stands in (1.47% VDD, 1.63% VSS).
- Clock layers: 4 of 814 clock trunks, all behind the dispatch unit's clock gates, have 0.10 to 0.58 um of wire on M4 away from any pin. Routing them again inside the ECO did not clear them.
- Three control mutants survive (zone allocator least-room close, register bridge read capture, map idle term). Probes that replay them beside the real logic over the whole bench saw no difference at any port or register, so we take them as unobservable, but no proof of equivalence was run.

RTL freeze: declared at commit a90a7d1 with 46,081 cells and 8,103.7 um2 of standard cells at synthesis, 13,297.9 um2 of macros, and a core of 240.03 x 171.45 um at 52.00%. Later RTL changes need a reason from a report, a review or a failing test.

The block is flat, so no flat timing across a hierarchy is needed. Tool details are in `tools/README.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: `.ci/run`, as CI runs it (about 7 minutes on 8 threads on the build machine) |
| `make bench` | Builds the testbench in Verilator and runs its twelve runs |
| `make synth`, `make place`, `make gds` | Synthesis, the flow through detailed placement, the flow to GDS |
| `make signoff` | Rebuilds every stage from a clean checkout, runs the sign-off command whole and then every own check |
| `make model` | Runs the two Murphi protocol models (needs the Debian package `rumur`) |

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off.
It also needs the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions, OpenROAD and KLayout for pictures and the GDS merge, Verilator, and the ASAP7 platform under `$FLOW_HOME`.
`build/` holds every generated file and is not committed.

## Documents

- `doc/plan.rst`: the plan, which is the specification of the block's inside, its floorplan and clocking.
- `doc/interface.rst`: ports, word formats, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what the NoC stop, the backends, the NVMe target and firmware must do.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `runs/runs.rst`: the run table and the records of runs that decided something.
