# Brucite-CRE

The cross-die copy recovery engine of an enterprise SSD controller, one flat block (`cre`) in ASAP7 at
1.44 GHz. It takes host reads and configuration packets, splits reads that touch a failed plane into
512-byte sub-reads (plain, soft-decode or die-parity rebuild), issues flash commands, receives flash data
on four forwarded-clock lanes at 900 MHz, rebuilds or forwards it, and returns 512-byte units to the host
in host order at 64 bytes per core cycle. It holds 44 SRAM macros: 32 for the 64 KiB reorder buffer, 8
for the rebuild store and 4 for the reorder buffer's descriptors.

![routed design, clock wires over the macros](runs/final-29.png)

## Release 1.0.1

Release 1.0.1 is commit `de95474`: the layout, views and figures of release 1.0 (final-29,
`final.def` sha256 `f20f5dd8...`), with `patience = 6` in `signoff/cre.toml` so that every tool
run of the sign-off ends within about half its time-out on this machine kind. Release 1.0's
sign-off from a clean checkout had failed on another machine of the kind, where the functional
mode's timing audit at SS did not finish within its 60 minutes; every tool run of three whole
sign-offs is now timed against its time-out (runs/tool-times-1.rst), and the audit's length was
traced to its per-input path searches, which the constraints do not change, so they stay as they
were. A clean checkout of `de95474` beside the locked copy ran
`make signoff SIGNOFF_FLAGS=--release` and gave **SIGNOFF PASS**, 31 checks passed, in 92 minutes
(runs/release-1.0.1.rst). Release notes: [doc/release-1.0.1.rst](doc/release-1.0.1.rst).
Release 1.0 stays buildable from its commit: `git checkout a399a9a && make signoff`.

## Release 1.0

Release 1.0 is commit `a399a9a`, and its figures come from that commit's layout, final-29. A
clean checkout of it rebuilt the layout byte for byte, its views and its project checks, and
`make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** with the release bars, 31 checks
passed and nothing open (runs/release-1.0.rst). Later commits add that record and documents only.

- Closed: every sign-off check, from the testbench, mutants and gate simulation through
  equivalence, crossings, DRC, LVS, timing of both modes at SS and FF, power and IR drop, to the
  eight committed views rebuilt equal and six planted faults of the block's own risks caught; and
  the project's own checks (lane table, SLVT share, scan shift, reset X, equivalence of the routed
  netlist, flow results, hold classes, view pins and view timing).
- Open, the project's own items in `signoff/pending`: the macro clock lead (6.3 to 31.3 ps at FF,
  mean 20.8 ps, against about 20 ps), the hold repair cells (7,268 of 98,484 cells), the timing
  models' hold at the lane inputs (1.5 to 1.6 ps under flat timing at SS, against 1 ps), and the
  models' `cmd_ready` (1.3 to 5.1 ps) and `req_valid` and `ret_ready` hold (2.5 to 5.5 ps) above
  flat timing.
- Views, built by `make views` and described in [doc/integration.rst](doc/integration.rst): the
  LEF abstract, Liberty models of the functional and shift modes at SS and FF, the routed netlist
  and integration constraints (all committed in `views/`), and the GDS and SPEF, whose sizes and
  checksums are in [doc/release-1.0.rst](doc/release-1.0.rst).

## Targets and results

Timing figures are at SS (0.63 V, 100 C) with 5% OCV and a 10% derate on the macros, whose views are
typical only, so figures that include a macro path are estimates. The design is flat, so the level's
timing is the flat timing.

| target | limit | measured | run |
|---|---|---|---|
| return throughput, four lanes healthy | at least 39.5 B/cycle | 40.02 to 40.06 B/cycle | bench workload, r1 |
| pass-through, healthy unit next in order | at most 14 core cycles | 11.2 to 11.6 cycles | bench, all runs |
| rebuild member intake | no goal | 14.85 B/cycle, no lane stalled | bench mix |
| cells | about 80,000 | 78,206 synthesized (64 tracker entries); 98,440 placed at sign-off, of which 7,268 are hold repair cells (a miss, listed) | synthesis; runs/final-29, signoff-6 |
| utilization | 62% at the floorplan | 62%, 65% routed | runs/final-29 |
| west edge to depth | 1:1 to 1.4:1 | 1.2 | runs/final-29 |
| die area | at most 72,700 um2, the outline at RTL freeze | 72,665 um2 | runs/signoff-6 |
| setup, func and shift, SS | no negative slack | +0.8 ps in func, at the `ret_ready` input path (+3.03 ns in shift) | runs/signoff-6 |
| hold, func and shift, SS and FF | no negative slack | +7.3 ps worst (FF, a scan link, in both modes) | runs/signoff-6 |
| core_clk insertion, skew | 380 ps, 60 ps | insertion 272.9 to 360.0 ps, skew 36.4 ps at SS (203.4 to 269.1 ps, 30.5 ps at FF) | scripts/lane_table on final-29 |
| rx_clk insertion, spread | 150 ps, 25 ps | insertion at most 131.1 ps, spread at most 1.9 ps at SS | scripts/lane_table on final-29 |
| lane skew span | 70 ps | 31.9 ps worst (lane 1, SS) | scripts/lane_table on final-29 |
| credit bits' spread at the pins | 100 ps | 34.2 ps worst (lane 1, SS) | scripts/lane_table on final-29 |
| SLVT share | at most 32% | 11.7% | scripts/slvt_share on final-29 |
| router DRC, sign-off DRC and LVS | none | router 0; sign-off DRC and LVS pass | runs/final-29, signoff-6 |
| port registers near their clock's mean arrival | 34.7 ps (core); lanes timed at the pin | core port registers within 16.6 ps of the mean at SS; the 568 capture registers are listed as clocked apart for pin timing | runs/signoff-6 |
| clock pin slew at TT | 60 ps | 32.4 ps worst, no pin over | runs/signoff-6 |
| static IR drop | 2.5% per rail | 1.79% VDD, 1.12% VSS at 338 mW | runs/signoff-6 |
| scan shift through every chain, reset X check, equivalence of the routed netlist | pass | pass, pass, EQUIVALENT | runs/final-29, signoff-6 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS on final-29 from a clean checkout, with the release bars, figures recorded in runs/signoff.csv | runs/signoff-6, release-1.0, release-1.0.1 |
| timing models against flat timing | each port group within 1 ps or 1% | 180 of 204 groups and figures; the 24 misses are listed (at most 5.5 ps) | runs/views-1 |

## RTL freeze

The RTL is frozen as it stands since e70f79f. The floorplan that 62% utilization gives is a die of 246.46 x 294.84 um
and a core of 242.14 x 290.52 um (70,345 um2), 2.16 um in from each die edge. From here on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` from a clean checkout |
| `make ci` | the sign-off function groups (lock, design, bench, coverage, mutants), the bench with the Gray checker, synthesis, the layout through routing and the GDS, the floorplan and SLVT checks, the flow's slack and router markers against `signoff/pending`, the equivalence of the routed netlist, the scan shift, the early sign-off on the placed DEF, the views and the pin check of the LEF |
| `make bench` | the twelve testbench runs in Verilator; `make bench-sim` runs them in the simulator, and `make bench-gray` with a checker of the lane write pointers' Gray steps bound into the design |
| `make model` | the protocol models (outside CI; needs Debian's rumur) |
| `make synth`, `make place`, `make final` | synthesis to `build/synth/cre.v`, the layout stages to `build/flow/` |
| `make lane-table`, `make scan-shift`, `make xprop-final`, `make flow-results` | the project's own checks on the routed design |
| `make hold-classes` | the hold repair cells of the routed netlist by the path they pad, and the ends that each stage repaired from |
| `make picture`, `make congestion`, `make paths`, `make cell-kinds` | records of the layout in `build/flow/`: the placement density and the global route's congestion as pictures, the worst setup and hold paths of each mode and corner, and the cell counts by kind; `LAYOUT_DIR` reads another layout's folder |
| `make equivalence-final` | the routed netlist against the RTL, with scan held off |
| `make views` | the hand-off views of the routed layout in `build/views/`: LEF abstract, timing models of both modes at SS and FF, routed netlist, integration constraints, GDS and SPEF, with a manifest of sizes and checksums; `make views-copy` puts the committed ones in `views/` |
| `make view-pins`, `make view-timing` | the LEF pins against the routed DEF and the frozen pin order; the timing models against flat timing of the routed design, each port group within 1 ps or 1% (listed misses aside) |
| `make tool-times`, `make port-search-cost` | every tool run of the last sign-off against its time-out; the cost of the per-port path searches of a constraint audit under `PORT_SDC` |
| `make signoff` | the layout from a clean checkout to GDS and its views, the project's own checks on them (lane table, SLVT share, scan shift, reset X, equivalence, flow results, hold classes, view pins and timing, and the model check's failing case) and the whole sign-off, with the planted faults; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` judges the release bars |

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
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with every view and its use
- [doc/release-1.0.1.rst](doc/release-1.0.1.rst): the release notes of release 1.0.1
- [doc/release-1.0.rst](doc/release-1.0.rst): the release notes of release 1.0
- [model/README.rst](model/README.rst): the protocol models and their results
- [tb/README.rst](tb/README.rst): the testbench runs
- [runs/](runs/README.rst): the table of layout runs and their records
