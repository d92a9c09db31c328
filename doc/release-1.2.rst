Release 1.2
===========

Release 1.2 of ``cre`` is commit ``7af22aa``: hold repair and rebuffering at their causes, at the
same function, ports, interface budgets and outline as release 1.1, on the same locked bench and
limits, and from the same RTL and netlist. Its layout is final-39 (``final.def`` sha256
``59c3177e...``), recorded with ``--record`` in signoff-9 (a clean clone of 8df7efb, which
differs from 7af22aa only in records, documents, the open items of ``signoff/pending`` and a
comment of the settings). A clean checkout
of 7af22aa, beside the locked copy, ran ``make signoff SIGNOFF_FLAGS=--release`` and rebuilt the
layout byte for byte and gave SIGNOFF PASS, 31 checks passed, the record's 18 figures matched
and nothing open, in 3,562 s (59 minutes) from the clone to the verdict (run release-1.2).

What changed, and why
---------------------

- Hold repair pads only the ends that miss its margin. The router's repair also padded ends that
  met the margin narrowly: release 1.1's func ECO found one end under its margin and put in 1,259
  delay cells, and its shift ECO put in 6,040 for about 1,900 ends (runs/final-38). The router's
  own option for this sits in ``tools/pnr_hooks.tcl``, and every stage calls the hold repair
  through one procedure of the settings.
- ECO margins from the measured flow-to-sign-off gap on one extracted layout: 3 ps of hold in
  both modes and 2 ps of setup, in place of 8, 10 and 4 ps. The core's inputs are asked 4 ps more
  hold in shift, and the final stage ends with a last hold pass in shift on the ends that the func
  ECO left short, since its setup repair took shift pads of two request inputs back (final-39a,
  -3.3 ps at the sign-off).
- The stages before routing repair hold only below -30 ps. On global routes the lane inputs read
  about 25 ps worse in shift than routed, and their pads, up to 45 ps a pin, widened the lane skew
  span to 54.2 ps in release 1.1.
- The timing-driven placement keeps the netlist. Its buffering at 18% and 30% overflow, which it
  kept by default, left about 900 more repair buffers at the end.
- The macro taps start at the root end of the trunk and are set about 44 ps ahead of their
  earliest input register at FF, so that the lead gives the macros' hold without delay cells.
- ``scripts/buffer_kinds`` counts the repair buffers by the net they buffer, and the cell-kind
  and power scripts count the capacitance repair's ``max_capN`` buffers.

Tried and dropped: copies of the lane fifo's entry gates by place, on a tree from a tap beside
the spine, came out no earlier than the one gate an entry with its driver and leaves (196 to
204 ps at SS against the capture bank's 132 to 135 ps), and added 444 cells on the fifo's read
paths (final-38b). No RTL change was made; the capture bank to fifo paths keep 251 delay cells.

Figures
-------

From signoff-9, ``make power-split`` (power-3) and the project's checks on final-39, against
release 1.1's final-37 (signoff-8, power-2):

======================================  ====================  ====================
figure                                  release 1.1           release 1.2
======================================  ====================  ====================
power, total, TT, workload              323.38 mW             323.21 mW
macros (Liberty and allowance)          258.52 mW             258.54 mW
cells' share                            64.86 mW              64.67 mW
  register clock pins                   10.82                 10.91
  register data, scan, outputs          10.43                 10.45
  clock network                         29.28                 29.98
  logic                                 6.89                  6.87
  repair buffers                        4.28                  4.59
  port buffers                          1.68                  1.69
  hold cells                            1.48                  0.20
cells, no fill or taps                  89,922                79,403
hold repair cells                       10,764 (12.0%)        1,189 (1.5%)
repair and port buffers                 8,464                 7,366
clock gates                             1,008                 1,040
cell area (sign-off)                    16,356 um2            15,742 um2
wire length                             1,231,160 um          1,218,960 um
setup, hold at the sign-off             +4.6 ps, +9.6 ps      +2.8 ps, +2.6 ps
core insertion, skew at SS              362.9 ps, 45.5 ps     369.2 ps, 45.1 ps
lane skew span, worst at SS and FF      54.2 ps, 22.7 ps      11.0 ps, 5.8 ps
capture bank insertion, spread          130.1 ps, 1.9 ps      131.2 ps, 2.4 ps
macro lead at FF                        2.1 to 33.2 ps        34.1 to 66.1 ps
                                        (over the mean)       (over the earliest)
SLVT share                              19.1%                 20.1%
static IR drop, VDD and VSS             1.79%, 1.19%          1.79%, 1.22%
die                                     246.46 x 294.84 um    246.46 x 294.84 um
======================================  ====================  ====================

Hold repair cells by class (``make hold-classes``):

=========================  ===========  ===========
class                      release 1.1  release 1.2
=========================  ===========  ===========
core data paths            4,559        545
macro inputs               2,475        0
capture bank to fifo       1,495        251
lane fifo to core          662          259
lane pins to capture bank  655          0
scan links                 630          55
output ports               149          0
synchronizers              75           28
other input ports          62           51
=========================  ===========  ===========

Repair and port buffers by the net they buffer (``make buffer-kinds``):

======================  ===========  ===========
kind                    release 1.1  release 1.2
======================  ===========  ===========
port buffers            1,239        1,239
clock gate enables      375          224
macro inputs            67           381
scan and reset nets     223          192
fan-out                 2,616        2,019
long wires              2,414        2,049
other                   1,530        1,262
======================  ===========  ===========

The lane table of final-39 is in the integration notes.

Targets of the release
----------------------

- Hold repair cells at most 3% of cells: 1,189 of 79,403, 1.5%. Met.
- Repair and port buffers at most 8,426: 7,366. Met.
- Hold with no negative slack at the sign-off in every mode and corner, the 8 ps uncertainty in:
  +2.6 ps worst (shift, FF). Met. Setup no worse than release 1.0's +0.8 ps: +2.8 ps. Met.
- The cells' power no worse than release 1.1's 64.86 mW: 64.67 mW. Met.
- About 10 ps kept on the core insertion (369.2 ps against 380 ps, 10.8 ps) and on the lane span
  (11.0 ps against 70 ps). Met. SLVT share 20.1%, against at most 32%.
- Every specification target and the locked limits: the sign-off.

Views
-----

From the manifest of the release run. The GDS and the SPEF hold their write date, so their
checksums are this build's.

==================  ============  ================================================================
file                       bytes  sha256
==================  ============  ================================================================
cre.lef                  263,638  7d78dbf732998aee721a02d0f7316c4d92926938f955d1c6307e367da8f33cae
cre.v                 11,870,851  7d1027b3edb778792a106f7d0ae3a3e714bf9fb45ead570f9ad2c9afe51a365e
cre_func_ss.lib        3,179,670  8b58093f5841127364cee8d8a3739f215f4d58756887a53d694aabcb508c848f
cre_func_ff.lib        3,116,229  adeaf4fad7704fe7a6c30a2ea9b16b6b884e49321ed4a71a6a9110df2d9db0c3
cre_shift_ss.lib       3,395,106  724eec9a9da44bfa7144da2d2bc90fa74e1afa1e910bc7f8047174430c685d49
cre_shift_ff.lib       3,380,178  bcd157659e511aa9969b1632154f3954a350da07f975888718ee8a5986582771
cre_func.sdc               5,841  29ea0ef760297e4b18901690413c5e6237b9f826c33661045ea842305864328e
cre_shift.sdc              1,701  98d874b548fa0ad1fb4e0666649ab570e4f7f9d1ff36461a7499c0a8e0ee88de
cre.gds              195,245,566  bce1706a4101ee0969b39fa166818ebda9bf7f5ea847883cdd7535f201593dd7
cre_ss.spef          206,998,575  73501300bce951ad4b348947665d5d667715470a14a1388dd5c2677ec706ee4a
cre_ff.spef          206,998,575  73501300bce951ad4b348947665d5d667715470a14a1388dd5c2677ec706ee4a
==================  ============  ================================================================

Open
----

In ``signoff/pending``, none a sign-off item: the macro clock lead's spread (34.1 to 66.1 ps at
FF against about 44 ps), the timing models' ``cmd_ready`` hold (up to 12.4 ps above flat,
pessimistic) and ``ret_ready`` setup (up to 3.8 ps above flat, optimistic, which the chip must
keep in hand), and the sign-off's ``clock_skew_ns`` figure of 145.8 ps (107.3 ps on final-34),
which the sign-off does not limit and whose pins it does not name; the registers' skew is 45.1 ps.
