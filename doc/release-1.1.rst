Release 1.1
===========

Release 1.1 of ``cre`` is commit ``5026f89``: a power and area recovery of release 1.0 at
the same function, ports, interface budgets and outline, on the same locked bench and limits. Its
layout is final-37 (``final.def`` sha256 ``ea5e40b5...``), recorded with ``--record`` in signoff-8 (a clean clone of 425b7ad, which differs from
5026f89 only in records and documents).
A clean checkout of that commit, beside the locked copy, ran ``make signoff SIGNOFF_FLAGS=--release``
and gave SIGNOFF PASS, 31 checks passed and nothing open, in 3,733 s (62 minutes) from the clone
to the verdict (run release-1.1).

What changed, and why
---------------------

- Clock gates. power-1 found that 16,015 registers with an enable took every clock edge and drew
  32.2 mW, most of it at their clock pins. Synthesis now turns their enables into clock gates
  (789 gates for 12,241 bits; 2,048 bits with a late or untimed enable keep their multiplexers),
  and the netlist fell from 78,206 to 67,679 cells. The routed netlist proves equal to the RTL
  with each gate standing for its registers' enable, and the sign-off's RTL proof, equivalence,
  gate-level bench, crossings and mutants pass on it.
- The layout's clock. The gates of one enable are regrouped by place, copied where a share
  would span over 40 um (944 register gates in the layout), and sized to ICGx6p67DC; their test
  enable is ``scan_en``. The port taps start from drivers of their own (one branch carried 11 of
  their lines and ran 30 to 40 ps late), and on extracted wires the shift ECO takes out the pads
  of taps that came out late (17 pads). Core insertion 362.9 ps and skew 45.5 ps at SS, against
  360.0 and 36.4 in release 1.0 and the 380 and 60 ps limits.
- Shift timing. The flow now holds ``scan_en`` at the scan flops' SE pins in shift, so that it
  times the registers behind the gates as the sign-off does, and asks the scan inputs 40 ps more
  hold than the constraints, since the func ECO after the shift ECO speeds their nets up.
- The ``scan_en`` tree is built by plan (603 buffers in three levels in place of the 1,364 that
  placement had put in).
- ECO margins 4 ps of setup and 8 ps of hold (10 ps in shift), so that the sign-off's slack is at
  least release 1.0's.
- The outline is a setting: the floorplan had sized the core from the netlist's cell area at
  62%, which the smaller netlist would have shrunk (final-30 to final-36); the floorplan check
  holds it.

Figures
-------

From signoff-8, ``make power-split`` (power-2) and the project's checks on final-37, against
release 1.0's final-29 (signoff-6, power-1):

======================================  ==================  ==================
figure                                  release 1.0         release 1.1
======================================  ==================  ==================
power, total, TT, workload              337.93 mW           323.38 mW
macros (Liberty and allowance)          258.50 mW           258.52 mW
cells' share                            79.44 mW            64.86 mW (-18.4%)
  register clock pins                   25.67               10.82
  register data, scan, outputs          12.10               10.43
  clock network                         23.63               29.28
  logic                                 7.54                6.89
  repair buffers                        7.36                4.28
  port buffers                          1.76                1.68
  hold cells                            1.37                1.48
synthesis cells                         78,206              67,679
cells, no fill or taps                  98,484              89,922
clock gates                             64                  1,008
hold repair cells                       7,268 (7.4%)        10,764 (12.0%)
repair and port buffers                 11,235              8,464 (-24.7%)
cell area (sign-off)                    17,072 um2          16,356 um2
wire length                             1,326,600 um        1,231,160 um
setup, hold at the sign-off             +0.8 ps, +7.3 ps    +4.6 ps, +9.6 ps
core insertion, skew at SS              360.0 ps, 36.4 ps   362.9 ps, 45.5 ps
lane skew span, worst at SS             31.9 ps             54.2 ps
capture bank insertion, spread          131.1 ps, 2.1 ps    130.1 ps, 1.9 ps
macro lead at FF                        6.3 to 31.3 ps      2.1 to 33.2 ps
SLVT share                              11.7%               19.1%
static IR drop, VDD and VSS             1.79%, 1.12%        1.79%, 1.19%
die                                     246.46 x 294.84 um  246.46 x 294.84 um
======================================  ==================  ==================

Targets of the release
----------------------

- Power: the cells' share 64.86 mW against 79.44 mW, 18.4% under it (target at least 10%). Met.
- Hold repair cells 10,764 of 89,922 cells, 12.0% (target at most 3%). Missed: the ECO margins that
  keep the sign-off's hold at release 1.0's cost about 3,000 of them, and the shift holds across
  clock roots and the tap skew the rest. No change aimed at this count alone was tried. Listed.
- Repair and port buffers 8,464 against 11,235, 24.7% fewer (target a quarter). Missed by 38
  cells; final-34 on the smaller outline had 7,668. Listed.
- Setup and hold at the sign-off +4.6 ps and +9.6 ps against +0.8 and +7.3 ps. Met.
- Core insertion 362.9 ps, 17.1 ps under its limit; lane skew span at most 54.2 ps, 15.8 ps under
  its limit. Met.
- Every specification target and the locked limits: the sign-off.

Views
-----

From the manifest of the release run. The GDS and the SPEF hold their write date, so their
checksums are this build's.

==================  ============  ================================================================
file                       bytes  sha256
==================  ============  ================================================================
cre.lef                  263,638  7d78dbf732998aee721a02d0f7316c4d92926938f955d1c6307e367da8f33cae
cre.v                 12,655,812  a553f3da5c0d2d53e7f82a66bd3b89987908265e16adea812b5669d46bb41a89
cre_func_ss.lib        3,113,690  f00756a0f6540e949d6f8133636b523e721d54b69f0bfc9d0fee93fece3dfffe
cre_func_ff.lib        3,064,531  32f434039a687cc55169633abf66f6efbe21a92dc3575c7c5ac6b5e9b641a7f8
cre_shift_ss.lib       3,405,098  a91538aed166cb149f378f9464b22bb7afd14355e383a2f271011246f466c793
cre_shift_ff.lib       3,368,486  7b3a0b0da5a027f31f2412e4c8709b9318c0c96d1909f0a94342d46ab04680d7
cre_func.sdc               5,840  223beff6d41c29ce8d11e2d527fffb1d9f39651a8813becfe931b0034b0e3cd9
cre_shift.sdc              1,701  43d78c5339f0fd7dde3a229d387dd34206acfae3e857d1f1827edb8b0dd91bbf
cre.gds              196,809,154  16cf4918d3e5dece26e5b2562d13625b7fb11c11eae6f8ab4f453e4e9a2fb993
cre_ss.spef          210,470,493  525059fd0bc6f66693cfb5cc4f50e4dcd5889d4f909c06467f56030383f1eca0
cre_ff.spef          210,470,493  525059fd0bc6f66693cfb5cc4f50e4dcd5889d4f909c06467f56030383f1eca0
==================  ============  ================================================================

Open
----

In ``signoff/pending``, none a sign-off item: the hold repair cells, the repair buffers, the macro
clock lead (2.1 to 33.2 ps at FF, mean 20.7 ps, against about 20 ps) and the timing models' misses
against flat timing in 14 groups (at most 2.7 ps).
