signoff-6: make signoff from a clean checkout, SIGNOFF PASS on final-29
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of f1abf04 with an empty build folder.
It synthesized the RTL, rebuilt the layout to GDS (its ``final.def`` equals final-29's byte for
byte, sha256 f20f5dd8...), ran the project's checks (lane table and SLVT share, scan shift, reset X,
equivalence of the routed netlist, flow results, hold classes; all passed), and then the whole
sign-off with the record. The target took 77 minutes, of which the sign-off took about 64.

.. code-block:: text

   PASS  bench        20 of 20 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 108 (control): rtl/cre_reorder.sv:716: u_reorder.slot_reading[1] inverted
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
figure                          signoff-5 (final-20)  signoff-6 (final-29)
==============================  ====================  ====================
setup, func at SS               +13.7 ps              +0.8 ps
hold, worse of SS and FF        +7.9 ps               +7.3 ps
shift setup, hold               +6.18 ns, +7.9 ps     +3.03 ns, +7.3 ps
core port skew (func, SS)       16.9 ps               16.6 ps
clock pin slew at TT            35.7 ps               32.4 ps
static drop VDD, VSS            1.79%, 1.52%          1.79%, 1.12%
power                           337.4 mW              337.9 mW
placed cells                    104,906               98,440
cell area                       17,442 um2            17,073 um2
wire length                     1.349 m               1.327 m
==============================  ====================  ====================

The worst setup end is ``ret_ready`` to ``u_reorder.u_streamer.ret_data[21]`` at +0.8 ps (the flow
read +2.1 ps on the same end), followed by ``req_valid`` into ``u_request.skid_data`` and the lane
credit outputs under their 150 ps bound (+3.1 ps). These are port paths whose budget counts from
the reference register, which the sign-off's one-corner session picks a little differently from
the flow's (correlation-2). The margin is the thinnest figure of this sign-off.

The clone lies outside the folder beside which the locked limits are kept, so ``lock`` had nothing
to compare there (N/A). ``signoff run --only lock,goals`` in the working checkout passed ``lock``
(2 of 2 items), and ``goals`` passed in the whole run (die area 72,665 um2 against 72,700).
