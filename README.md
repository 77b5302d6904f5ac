# MANGHEN-ZNS

MANGHEN-ZNS is the zoned-namespace volume emulation engine of a DPU storage tile.
It presents conventional LBA volumes to the host and writes the zoned backends only by zone append.
Host commands enter on the west edge, writes leave as zone appends on the east edge and their completions return there out of order, and a four-way forward map cache of 22 SRAM macros turns a line key into physical entries.
It is one flat block, `manghen_zns`, on ASAP7 at 900 MHz under the long-life rules, built from SystemVerilog RTL to GDS by the scripts in this repository.

![Placed layout](doc/layout.png)

## Targets and results

Figures come from the whole sign-off run on the routed layout of commit c98d7f0 (RTL of commit 6587710), except where a row names another run.
Every figure that involves the SRAMs rests on their typical-only views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner with aging derate | >= 0 ps | +26.4 ps | sign-off, c98d7f0 |
| Hold slack, fast corner | >= 0 ps | +7.0 ps | sign-off, c98d7f0 |
| Shift mode setup / hold | >= 0 ps | +950.7 / +7.0 ps | sign-off, c98d7f0 |
| Data / clock maximum transition | 70 / 45 ps | electrical passes (clock slew 24.9 ps) | sign-off, c98d7f0 |
| Clock skew, clk | | 36.7 ps, insertion 306.9 ps at SS | sign-off, c98d7f0 |
| Map operations per 1,000 cycles | >= 500 | 500.0 | bench workload run, 1585241 |
| Hit latency, command to dispatch | <= 7 cycles | 5 | bench workload run, 1585241 |
| Cells at synthesis, planned 52,000 | <= 104,000 | 46,081 (WINDOW_DEPTH = 80) | synthesis, 6587710 |
| SLVT share | <= 35% | 4.7% | own check, c98d7f0 |
| Outline | 1.4:1 at 52% | 240.03 x 171.45 um, 52.00% | own floorplan check, c98d7f0 |
| Clock wires above the final stage | M5 to M7 | all trunks on M5 to M7 | own clock-layer report, c98d7f0 |
| Static IR drop per rail | <= 2% | 1.46% VDD, 1.59% VSS | own IR script, c98d7f0 (sign-off's stopped, see below) |
| Router markers / DRC | none beyond a stock block's | 0 / 44 (M9 maximum width) | sign-off, c98d7f0 |
| Line / branch coverage | >= 90% | 99.6% / 99.3% | sign-off function checks, 8fecd25 |


## Status

The design is **not signed off**: the whole sign-off run ended in SIGNOFF FAIL, and `signoff/pending` lists every open item with its figure.

Closed: the RTL with all units and 22 macros, the testbench (12 of 12 runs pass in Verilator at 1585241), the protocol models, synthesis, the flow to GDS with 0 router markers, setup and hold in both modes at every corner, electrical, parasitics, routing, placement, grid, LVS, equivalence, clocks, SDC and exceptions in sign-off, and the own checks (scan shift through all 16 chains, four-state reset, SLVT share, clock layers, outline and utilization, clock tree, SDC derates).

Open:

- The flush run failed in the sign-off run on STATUS.IDLE during a flush. The RTL was fixed in a90a7d1; the whole sign-off, gate-level simulation, coverage and mutants have not been rerun since.
- Structure (14 constant outputs and 95 unread inputs, reserved bits) and crossings (82 crossings without an entry) still need their listed reasons.
- Sign-off's power and IR checks stop because the specification's macro power names `fakeregfile_64x64`, which WINDOW_DEPTH = 80 replaces by `fakeregfile_128x64`. Our own IR script stands in.
- DRC: 44 markers where the M9 straps (4.4 um) exceed the 2.0 um maximum width.
- `runs/signoff.csv` has no recorded run yet.

RTL freeze: declared at commit a90a7d1 with 46,081 cells and 8,103.7 um2 of standard cells at synthesis, 13,297.9 um2 of macros, and a core of 240.03 x 171.45 um at 52.00%. Later RTL changes need a reason from a report, a review or a failing test.

The block is flat, so no flat timing across a hierarchy is needed. Tool details are in `tools/README.rst`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: `.ci/run`, as CI runs it (about 17 minutes on 4 threads) |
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
