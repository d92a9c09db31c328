# Brucite-CRE

The cross-die copy recovery engine of an enterprise SSD controller, one flat block (`cre`) in ASAP7 at
1.44 GHz. It takes host reads and configuration packets, splits reads that touch a failed plane into
512-byte sub-reads (plain, soft-decode or die-parity rebuild), issues flash commands, receives flash data
on four forwarded-clock lanes at 900 MHz, rebuilds or forwards it, and returns 512-byte units to the host
in host order at 64 bytes per core cycle. It holds 44 SRAM macros: 32 for the 64 KiB reorder buffer, 8
for the rebuild store and 4 for the reorder buffer's descriptors.

![routed design, clock wires over the macros](runs/final-6.png)

The design is **not signed off**. It has been routed to GDS and run through the whole sign-off twice
(runs/signoff-1.rst, runs/signoff-2.rst); `signoff/pending` lists every open item with its figure.
The RTL is not frozen: the reviews and the crossings check of those runs changed the flush handling
and the reset bypass after the last layout was made, so the routed layout (final-7) is behind the
RTL, and the static IR drop misses its limit.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) with 5% OCV and a 10% derate on the macros, whose views are
typical only, so figures that include a macro path are estimates.

| target | limit | measured | run |
|---|---|---|---|
| return throughput, four lanes healthy | at least 39.5 B/cycle | 40.02 to 40.06 B/cycle | bench workload |
| pass-through, healthy unit next in order | at most 14 core cycles | 11.0 to 11.8 cycles | bench, all runs |
| rebuild member intake | no goal | 14 to 16 B/cycle, no lane stalled | bench mix |
| cells | about 80,000 | 79,168 synthesized (64 tracker entries), 121,187 routed with about 28,000 hold delay cells | synthesis; scripts/slvt_share on final-6 |
| utilization | 62% at the floorplan | 62.0%, 67% routed | runs/final-6 |
| west edge to depth | 1:1 to 1.4:1 | 1.2 | runs/place-4 |
| setup, func, SS | no negative slack | +2.0 ps on final-7; -7.8 ps on final-8, the layout of a later RTL (a miss) | runs/final-7, final-8 (sign-off slack) |
| hold, func and shift, SS and FF | no negative slack | +7.9 ps worst (FF) | runs/final-7 (sign-off slack) |
| core_clk insertion, skew | 380 ps, 60 ps | 358.2 ps and 51.1 ps at SS by the flow's measure (final-7); skew 61.5 ps by scripts/lane_table on final-6 (a miss) | runs/final-7, final-6 |
| rx_clk insertion, spread | 150 ps, 25 ps | 124.2 ps, 4.1 ps at SS | runs/final-7 |
| lane skew span | 70 ps | 66.3 ps worst (lane 3, SS) | scripts/lane_table on final-6 |
| credit bits' spread at the pins | 100 ps | 28.8 ps worst (lane 3, SS) | scripts/lane_table on final-6 |
| SLVT share | at most 32% | 7.8% | runs/final-6 |
| router DRC, sign-off DRC and LVS | none | 0, DRC and LVS pass | runs/final-7, signoff-2 |
| port registers near their clock's mean arrival | 55.6 ps (lanes), 34.7 ps (core) | capture banks 97 to 124 ps, return registers 39.9 ps (misses) | runs/signoff-2, signoff-1 |
| clock pin slew at TT | 60 ps | 245.8 ps at 86 pins of the reset synchronizers (a miss) | runs/signoff-2 |
| static IR drop | 2.5% per rail | 7.35% VDD, 5.05% VSS (a miss) | runs/signoff-2 |
| sign-off | SIGNOFF PASS | not passed | runs/signoff-2 |

The design is flat, so the level's timing is the flat timing.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` from a clean checkout |
| `make ci` | the sign-off function groups (lock, design, bench, coverage, mutants), synthesis, the layout through routing and the GDS, the floorplan and SLVT checks, and the early sign-off on the placed DEF |
| `make bench` | the twelve testbench runs in Verilator; `make bench-sim` runs them in the simulator |
| `make model` | the protocol models (outside CI; needs Debian's rumur) |
| `make synth`, `make place`, `make final` | synthesis to `build/synth/cre.v`, the layout stages to `build/flow/` |
| `make lane-table`, `make scan-shift`, `make xprop-final` | the project's own checks on the routed design |
| `make signoff` | the whole sign-off on the final layout |

`build/` is the output folder. Every result is rebuilt from the committed files.

## Tools

The project needs the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout and its
Python module, Python 3, Tcl, rumur for the protocol models, and the team's synthesis, layout,
simulation and equivalence tools. Everything that names the latter four, with their versions and the
steps each runs, is in [tools/](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and formats
- [doc/design_review.rst](doc/design_review.rst): the review findings and their tests
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [model/README.rst](model/README.rst): the protocol models and their results
- [tb/README.rst](tb/README.rst): the testbench runs
- [runs/](runs/README.rst): the table of layout runs and their records
