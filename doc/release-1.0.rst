Release 1.0
===========

Release 1.0 of ``cre`` is commit ``a399a9a``. Its layout is final-29, which a clean checkout of
that commit rebuilds byte for byte (``final.def`` sha256 ``f20f5dd8...``) with ``make signoff``,
together with its views and its sign-off. The sign-off with the release bars
(``make signoff SIGNOFF_FLAGS=--release``) gave SIGNOFF PASS on that checkout, with 31 checks passed and nothing open
(run release-1.0).
Later commits add only this record and documents.

Views
-----

``make views`` builds the views below in ``build/views/``. The first eight are also committed in
``views/`` and are compared with the built ones by the sign-off. Sizes are in bytes, from the
manifest of the release run.

==================  ============  ================================================================
file                       bytes  sha256
==================  ============  ================================================================
cre.lef                  263,638  7d78dbf732998aee721a02d0f7316c4d92926938f955d1c6307e367da8f33cae
cre.v                 13,926,129  58fe8a672e5cab6addfa789a0827880484171ef452d364d28b12f4e4747a8145
cre_func_ss.lib        3,134,486  701e5d61f96afa81af81c0deaa50f0084e66ffdc6a6ba03d0fc42ad6822496eb
cre_func_ff.lib        3,075,922  bc0933e952f2ecbbed7e273ff66c3ee5819fc1696768f86804532bf2fa197d67
cre_shift_ss.lib       3,388,326  3f72feebedcfbc7161ba7d25acaaf8738ed2fff16573ac757041075d8b65b328
cre_shift_ff.lib       3,349,913  14564813c5a203c60b7958d20190b5ffb61f13d65bfb4d0153318519694b3988
cre_func.sdc               5,841  882496dc270bd0ea43901691a23d63195786d4ed9e280d98a02a89309b290963
cre_shift.sdc              1,701  8cac835396f20962b2a5672055bf3f99dcfa9e299fc92b48ac5c58b20f5fcba6
cre.gds              213,522,732  b4cd11ba4fb89851085dbc8a7a39e2ce0b5552dcb36360e7cdb3b0f93b67ecaa
cre_ss.spef          236,443,211  54d3cf2d35e31c001c31d7f4386995c4f2180efb311051527646f7193c645e96
cre_ff.spef          236,443,211  54d3cf2d35e31c001c31d7f4386995c4f2180efb311051527646f7193c645e96
==================  ============  ================================================================

The two SPEF files are equal, because the kit has one set of extraction rules for both corners.
The GDS and the SPEF hold the date they were written, so each build has checksums of its own; the
files differ from another build's in those dates alone.
The integration notes describe each view and its use.

Closed
------

- Sign-off of the full design at 1.44 GHz, from RTL to GDS, with every check of the sign-off
  passed: function, logic, layout, timing in both modes at SS and FF, power and IR drop, the
  views rebuilt and the six planted faults caught.
- The project's own checks: the lane table (insertion, spread, skew span, credit spread), the
  SLVT share, scan shift through all 16 chains, the reset X check, the equivalence of the routed
  netlist, the flow's slack and router markers, the hold cell classes, the LEF pins against the
  layout and the frozen order, and the timing models against flat timing.

Open
----

These items of the project's own stay in ``signoff/pending``. None is a sign-off item.

============================================  =====================================================
item                                          figure
============================================  =====================================================
macro clock lead                              6.3 to 31.3 ps at FF, mean 20.8 ps, against about 20 ps
hold repair cells                             7,268 of 98,484 cells, against a few percent
model hold at the lane inputs, SS             1.5 to 1.6 ps under flat timing, against 1 ps
``cmd_ready`` in the models                   1.3 to 5.1 ps above flat timing, against 1 ps or 1%
``req_valid``, ``ret_ready`` hold in models   2.5 to 5.5 ps above flat timing, against 1%
============================================  =====================================================

The thinnest margin at sign-off is setup at the ``ret_ready`` input path, +0.8 ps at SS.
