# Brucite-CRE

The cross-die copy recovery engine of an enterprise SSD controller, one flat block (`cre`) in ASAP7 at
1.44 GHz. It takes host reads and configuration packets, splits reads that touch a failed plane into
512-byte sub-reads (plain, soft-decode or die-parity rebuild), issues flash commands, receives flash data
on four forwarded-clock lanes at 900 MHz, rebuilds or forwards it, and returns 512-byte units to the host
in host order at 64 bytes per core cycle. It holds 44 SRAM macros: 32 for the 64 KiB reorder buffer, 8
for the rebuild store and 4 for the reorder buffer's descriptors.

![routed design, clock wires over the macros](runs/final-41.png)

## Layout final-41: lane fault counts, flush sequence, reset window and clock tree

final-41 is a new layout of the whole block, made by `make final` from this repository's sources
(runs/final-41), with these changes against release 1.2:

- The lane fault counts of ECO 1 are part of the RTL: `LANE_FAILED` (0x04) and `LANE_DROPPED`
  (0x05), per-lane 8-bit saturating counts of completions received with the error bit and of
  completions dropped because their tag is not outstanding
  ([doc/interface.rst](doc/interface.rst), Lane fault counts).
- The flush sequence steps when a flush leaves the command port, including the flush that the
  port holds with `cmd_ready` high at the first or second edge of a core reset, a lane's next
  flush waits behind one held at the port, and no reset clears the sequence. A core reset that
  discarded a flush at the port, and the two resets together, could bring back the tag of a flush
  whose answer was still owed, so that a stale answer opened the lane.
- The functional constraints set the timer's clear and preset arcs, so that the core reset's
  assertion is timed through its synchronizer's clear to the gates of `req_ready`, `cmd_valid`
  and `ret_valid`, in the flow, the views' timing models and the sign-off. The shift constraints
  leave out the removal check at the bypassed synchronizers' clear pins, whose repair had put
  150 ps of hold cells on the core reset's input. At SS the three paths arrive at 341.4, 329.9
  and 331.9 ps against 384.4, 364.4 and 414.4 ps.
- The core clock's taps are balanced on their latest register, which sets the insertion delay
  (361.7 ps at SS against 380 ps), and each root multiplexer's select has a driver beside it, so
  that the sign-off's timer reads the roots' output slew from their clock inputs
  ([doc/specification.rst](doc/specification.rst), Clocking).
- The timing models are written with the sign-off's timing of a gate's inputs that carry one
  signal, one by one. Every port group is within 1 ps or 1% of flat timing except the shift setup
  of three lane resets, which is listed.

`make ci` judges setup and hold of both modes and the router's markers of all four routing
passes that shape the layout against `signoff/pending`. The tests are in the bench in `tb/`
([tb/README.rst](tb/README.rst)), with ECO 1's sixteen counts cases and three flush sequence
cases. `flush_core_resets` and `flush_both_resets` fail on the RTL before the mend. A second bench,
`tests/cre_reset_tb.sv` (`make bench-reset`, in CI and in the sign-off's coverage and mutants),
sweeps a core reset over every core cycle of a lane completion's way to the lane fault counts,
which must read zero after it. It fails when the reset leaves any of the counts' three event
registers as it was; with the failed event register left, every run of the main bench passes
([tb/README.rst](tb/README.rst), Core reset bench).

ECO 1 itself, made on release 1.2's routed database and signed off as `cre-eco1` (runs/eco1-1,
signoff-10), is no longer part of the build: its patch, scripts, stages and configuration
(`eco/`, `scripts/eco_*`, `flow/eco_*.tcl`, `signoff/cre_eco1.toml`) stay in the tree and run at
`9662b22` (`git checkout 9662b22 && make signoff`). Release 1.2 stays the released block, built
by `git checkout 7af22aa && make signoff`.

Against release 1.2's layout, from the sign-off runs (signoff-9, signoff-14) and the project's
checks (runs/final-41):

| figure | release 1.2 (final-39) | final-41 |
|---|---|---|
| cells, no fill or taps | 79,403 | 81,774 |
| hold repair cells (target at most 3%) | 1,189 (1.5%) | 1,579 (1.9%) |
| repair and port buffers | 7,366 | 7,340 |
| setup, hold at the sign-off | +2.8 ps, +2.6 ps | +13.8 ps, +3.1 ps |
| core reset to `req_ready`, `cmd_valid`, `ret_valid` at SS | not timed | 341.4, 329.9, 331.9 ps (bounds 384.4, 364.4, 414.4) |
| core insertion, skew at SS (limits 380, 60 ps) | 369.2 ps, 45.1 ps | 361.7 ps, 40.2 ps |
| lane skew span, worst at SS (limit 70 ps) | 11.0 ps | 12.2 ps |
| capture insertion, latest at SS (limit 150 ps) | 131.2 ps | 129.2 ps |
| macro lead at FF | 34.1 to 66.1 ps | 24.4 to 58.8 ps |
| SLVT share (at most 32%) | 20.1% | 18.8% |
| router markers, every routing pass | 0 | 0 |
| power, total (sign-off workload); the cells' share | 323.21 mW; 64.67 mW | 325.07 mW; 66.64 mW |

`signoff run signoff/cre.toml --record` on final-41 at commit `beb4928` gave **SIGNOFF PASS**,
30 checks passed (runs/signoff-14), and `make signoff`, which runs the project's checks first,
passed. `.ci/run` passed on a clean clone of `beb4928` with an empty HOME in 41 minutes, which
rebuilt `final.def` byte for byte (sha256 `4edbcba5...`), and again on `e7cb871`, whose
later changes are comments, in 27 minutes with the same `final.def`. With the core reset bench
added as an extra bench and its fault `failed_event_reset` planted, `make signoff
SIGNOFF_FLAGS=--record` at `585f164` passed the project's checks and gave **SIGNOFF PASS** again,
30 checks passed, faults 8 of 8, with the same figures (runs/signoff-15); `.ci/run` passed on a
clean clone of `585f164` in 35 minutes with the same `final.def`. Open, in `signoff/pending`: the macro
clock lead's spread, the timing models' shift setup of `lane0_rst_n`, `lane1_rst_n` and
`lane3_rst_n` (5.6 to 5.9 ps under flat timing at SS, through a full adder's output-to-output
arc that the model writer leaves out), and the sign-off's `clock_skew_ns` figure, which has no
limit. final-41 has had no `--release` run from a clean checkout, and no release was cut.

## Release 1.2

Release 1.2 is commit `7af22aa`: hold repair and rebuffering at their causes, at the same
function, ports, interface budgets, outline, locked bench and limits as release 1.1, and with the
same RTL and netlist. The layout is final-39 (`final.def` sha256 `59c3177e...`; runs/final-38
and final-39). Its sign-off was recorded with `--record` (runs/signoff-9), and a clean checkout
of `7af22aa` beside the locked copy ran `make signoff SIGNOFF_FLAGS=--release`:
**SIGNOFF PASS**, 31 checks passed, record 18 of 18, nothing open, in 59 minutes from the clone, with the layout rebuilt byte for byte (runs/release-1.2). Release notes: [doc/release-1.2.rst](doc/release-1.2.rst).

What changed: hold repair pads only the ends that miss its margin (it had also padded ends that
met it narrowly, 1,259 cells for one failing end in a func ECO); the ECO margins come from the
measured flow-to-sign-off gap (3 ps of hold, 2 ps of setup); the stages before routing repair only
ends below -30 ps, since the global-route estimate read up to 40 ps worse than the routed design;
a last hold pass in shift ends the final stage; the timing-driven placement keeps the netlist,
whose own buffering had left 900 more repair buffers; and the macro taps start at the root end of
the trunk and lead their earliest input register by about 44 ps, so that the lead gives their hold.

Against release 1.1, from the sign-off runs, `make power-split` (runs/power-2, power-3) and the
project's checks:

| figure | release 1.1 (final-37) | release 1.2 (final-39) |
|---|---|---|
| cells, no fill or taps | 89,922 | 79,403 |
| hold repair cells (target at most 3%) | 10,764 (12.0%) | 1,189 (1.5%) |
| repair and port buffers (target at most 8,426) | 8,464 | 7,366 |
| power, total | 323.38 mW | 323.21 mW |
| cells' share (target no more than release 1.1's) | 64.86 mW | 64.67 mW |
| clock network, registers, logic, repair, hold (mW) | 29.28, 21.25, 6.73, 4.28, 1.48 | 29.98, 21.35, 6.74, 4.59, 0.20 |
| setup, hold at the sign-off (setup target at least +0.8 ps) | +4.6 ps, +9.6 ps | +2.8 ps, +2.6 ps |
| core insertion, skew at SS | 362.9 ps, 45.5 ps | 369.2 ps, 45.1 ps |
| lane skew span, worst at SS and FF (limit 70 ps) | 54.2 ps, 22.7 ps | 11.0 ps, 5.8 ps |
| capture insertion, latest at SS (limit 150 ps) | 130.1 ps | 131.2 ps |
| macro lead at FF | 2.1 to 33.2 ps over the mean input register | 34.1 to 66.1 ps over the earliest |
| SLVT share | 19.1% | 20.1% |

Hold repair cells by class (`make hold-classes`):

| class | release 1.1 | release 1.2 |
|---|---|---|
| core data paths | 4,559 | 545 |
| macro inputs | 2,475 | 0 |
| capture bank to fifo | 1,495 | 251 |
| lane fifo to core | 662 | 259 |
| lane pins to capture bank | 655 | 0 |
| scan links | 630 | 55 |
| output ports | 149 | 0 |
| synchronizers | 75 | 28 |
| other input ports | 62 | 51 |

Cells by kind (`make cell-kinds`): clock tree builder 1,049 and 1,057, flow clock buffers 1,378
and 1,455, clock gates 1,008 and 1,040, hold cells 10,764 and 1,189, repair buffers 7,225 and
6,127, port buffers 1,239 and 1,239, remapped logic 794 and 797, synthesis logic 65,759 and
65,790, scan 637 and 637. The lane table of final-39 is in
[doc/integration.rst](doc/integration.rst). Open, in `signoff/pending`: the macro clock lead's
spread (34.1 to 66.1 ps against about 44 ps) and the timing models' `cmd_ready` hold and
`ret_ready` setup against flat timing. Releases 1.1 and 1.0 stay buildable from their commits:
`git checkout 5026f89 && make signoff` and `git checkout a399a9a && make signoff`.

## Release 1.1

Release 1.1 is commit `5026f89`: a power and area recovery at the same function, ports,
interface budgets and outline as release 1.0, on the same locked bench and limits. Synthesis
now turns the registers' enables into clock gates, and the layout places, sizes and balances them
(runs/final-30 to final-37; release layout final-37, `final.def` sha256 `ea5e40b5...`). The
sign-off of final-37 was recorded with `--record` (runs/signoff-8), and a clean checkout of
`5026f89` beside the locked copy ran `make signoff SIGNOFF_FLAGS=--release`:
**SIGNOFF PASS**, 31 checks passed and nothing open, in 62 minutes from the clone (runs/release-1.1). Release notes: [doc/release-1.1.rst](doc/release-1.1.rst).
Release 1.0 stays buildable from its commit: `git checkout a399a9a && make signoff`.

Against release 1.0, at the sign-off's workload (TT, the bench's `workload` run), from the
sign-off runs and `make power-split` (runs/power-1, power-2):

| figure | release 1.0 (final-29) | release 1.1 (final-37) |
|---|---|---|
| power, total | 337.93 mW | 323.38 mW |
| macros (Liberty 176.9 mW and the specification's 81.6 mW) | 258.50 mW | 258.52 mW |
| cells' share (target at most 71.5 mW) | 79.44 mW | 64.86 mW (-18.4%) |
| clock network, registers, logic, repair, hold (mW) | 23.63, 37.77, 7.48, 7.36, 1.37 | 29.28, 21.25, 6.73, 4.28, 1.48 |
| cells, no fill or taps | 98,484 | 89,922 |
| synthesis cells | 78,206 | 67,679 |
| hold repair cells (target at most 3%) | 7,268 (7.4%) | 10,764 (12.0%), a miss, listed |
| repair and port buffers (target a quarter fewer) | 11,235 | 8,464 (-24.7%), a miss by 38 cells, listed |
| clock gates | 64 | 1,008 |
| cell area (sign-off) | 17,072 um2 | 16,356 um2 |
| setup, hold at the sign-off | +0.8 ps, +7.3 ps | +4.6 ps, +9.6 ps |
| core insertion, skew at SS | 360.0 ps, 36.4 ps | 362.9 ps, 45.5 ps |
| lane skew span, worst at SS (limit 70 ps) | 31.9 ps | 54.2 ps |
| SLVT share (at most 32%) | 11.7% | 19.1% |
| die | 246.46 x 294.84 um | 246.46 x 294.84 um |

The lane table of final-37 is in [doc/integration.rst](doc/integration.rst). Open items of the
project's own, all in `signoff/pending`: the hold repair cells and the repair buffers above, the
macro clock lead (2.1 to 33.2 ps at FF), and the timing models' misses against flat timing in 14
groups (at most 2.7 ps).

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
| return throughput, four lanes healthy | at least 39.5 B/cycle | 40.01 to 40.02 B/cycle | bench workload, r1 |
| pass-through, healthy unit next in order | at most 14 core cycles | 11.4 to 11.6 cycles | bench, all runs |
| rebuild member intake | no goal | 14.41 B/cycle, no lane stalled | bench mix |
| cells | about 80,000 | 69,530 synthesized (64 tracker entries, clock gates on the enables); 81,774 placed, of which 1,579 are hold repair cells (1.9%) | synthesis; runs/final-41, signoff-14 |
| hold repair cells, repair and port buffers | release 1.2: at most 3% of cells, at most 8,426 | 1,579 (1.9%), 7,340 | runs/final-41 |
| utilization | 62% to start | 62% at the RTL freeze, which froze the outline; 61% at the floorplan of final-41's netlist, 64% routed | runs/final-41 |
| west edge to depth | 1:1 to 1.4:1 | 1.2 | runs/final-41 |
| die area | at most 72,700 um2, the outline at RTL freeze | 72,665 um2 (246.46 x 294.84 um) | runs/signoff-14 |
| setup, func and shift, SS | no negative slack | +13.8 ps in func (+3.36 ns in shift) | runs/signoff-14 |
| hold, func and shift, SS and FF | no negative slack | +3.1 ps worst (shift and func, FF) | runs/signoff-14 |
| core reset's assertion at `req_ready`, `cmd_valid`, `ret_valid` | one core period less the output budgets: 384.4, 364.4, 414.4 ps | 341.4, 329.9, 331.9 ps at SS | final reports of final-41 (`reset_window.rpt`) |
| core_clk insertion, skew | 380 ps, 60 ps | insertion 269.4 to 361.7 ps, skew 40.2 ps among the registers at SS (191.2 to 257.2 ps, 30.9 ps at FF) | scripts/lane_table on final-41 |
| rx_clk insertion, spread | 150 ps, 25 ps | insertion at most 129.2 ps, spread at most 2.4 ps at SS | scripts/lane_table on final-41 |
| lane skew span | 70 ps | 12.2 ps worst (lane 3, SS) | scripts/lane_table on final-41 |
| credit bits' spread at the pins | 100 ps | 32.6 ps worst (lane 0, SS) | scripts/lane_table on final-41 |
| SLVT share | at most 32% | 18.8% | scripts/slvt_share on final-41 |
| router DRC, sign-off DRC and LVS | none | router 0 in all four routing passes; sign-off DRC and LVS pass | runs/final-41, signoff-14 |
| port registers near their clock's mean arrival | 34.7 ps (core); lanes timed at the pin | core port registers within 11.9 ps of the mean at SS (9.4 ps at TT, 8.5 ps at FF); the 568 capture registers are listed as clocked apart for pin timing | runs/signoff-14 |
| clock pin slew at TT | 60 ps | 35.6 ps worst, no pin over | runs/signoff-14 |
| static IR drop | 2.5% per rail | 1.79% VDD, 1.25% VSS at 325 mW | runs/signoff-14 |
| power at the sign-off workload | no limit; release 1.1: the cells' share at least 10% under release 1.0's; release 1.2: no more than release 1.1's | 325.07 mW, of which the cells 66.64 mW (323.21 and 64.67 mW on final-39, 64.86 mW of cells in release 1.1) | runs/signoff-14 |
| scan shift through every chain, reset X check, equivalence of the routed netlist | pass | pass, pass, EQUIVALENT | make signoff on final-41 (runs/signoff-14) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS on final-41 (30 passed, figures recorded in runs/signoff.csv); not a release run | runs/signoff-14 |
| timing models against flat timing | each port group within 1 ps or 1% | all groups in both modes but the shift setup of `lane0_rst_n`, `lane1_rst_n` and `lane3_rst_n`, 5.6 to 5.9 ps optimistic at SS, whose worst flat paths pass a full adder's output-to-output arc that the model writer leaves out; listed | make view-timing on final-41 |

## RTL freeze

The RTL is frozen as it stands since e70f79f. The floorplan that 62% utilization gives is a die of 246.46 x 294.84 um
and a core of 242.14 x 290.52 um (70,345 um2), 2.16 um in from each die edge. From here on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` from a clean checkout |
| `make ci` | the sign-off function groups (lock, design, bench, coverage, mutants), the bench with the Gray checker, the core reset bench, synthesis, the layout through routing and the GDS, the floorplan and SLVT checks, the flow's setup and hold in both modes and the router markers of every routing pass against `signoff/pending`, the equivalence of the routed netlist, the scan shift, the early sign-off on the placed DEF, the views and the pin check of the LEF |
| `make bench` | the twelve testbench runs in Verilator; `make bench-sim` runs them in the simulator, and `make bench-gray` with a checker of the lane write pointers' Gray steps bound into the design |
| `make bench-reset` | the core reset bench of the lane fault counts (`tests/cre_reset_tb.sv`) in Verilator, from a start of zeros and from all ones |
| `make model` | the protocol models (outside CI; needs Debian's rumur) |
| `make synth`, `make place`, `make final` | synthesis to `build/synth/cre.v`, the layout stages to `build/flow/` |
| `make lane-table`, `make scan-shift`, `make xprop-final`, `make flow-results` | the project's own checks on the routed design |
| `make hold-classes`, `make buffer-kinds` | the hold repair cells of the routed netlist by the path they pad, and the ends that each stage repaired from; the repair and port buffers of the routed DEF by the kind of net they buffer |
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
- [doc/release-1.2.rst](doc/release-1.2.rst): the release notes of release 1.2
- [doc/release-1.1.rst](doc/release-1.1.rst): the release notes of release 1.1
- [doc/release-1.0.1.rst](doc/release-1.0.1.rst): the release notes of release 1.0.1
- [doc/release-1.0.rst](doc/release-1.0.rst): the release notes of release 1.0
- [model/README.rst](model/README.rst): the protocol models and their results
- [tb/README.rst](tb/README.rst): the testbench runs
- [runs/](runs/README.rst): the table of layout runs and their records
