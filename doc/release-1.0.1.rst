Release 1.0.1
=============

Release 1.0.1 of ``cre`` is commit ``de95474``. It has the layout, the views and the sign-off
figures of release 1.0 (final-29, ``final.def`` sha256 ``f20f5dd8...``) and changes how long the
sign-off lets each of its tool runs take. A clean checkout of that commit, beside the locked
copy, ran ``make signoff SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS, 31 checks passed and
nothing open, in 5,541 s (92 minutes) from the clone to the verdict (run release-1.0.1).

What changed, and why
---------------------

- ``patience = 6`` in ``signoff/cre.toml``. Release 1.0's sign-off from a clean checkout passed on
  one machine of this kind and failed on another: the timing audit of the functional mode at SS
  had not finished after its 60 minutes, so ``clocks``, ``sdc``, ``constrained`` and
  ``exceptions`` could not be judged and ``record`` missed four figures. The audit searches the
  paths from each of the 651 functional inputs on its own, twice, at about 2 s a search on this
  layout, and took 49 to 54 minutes here. The clock periods (which have no common period, so the
  timer warns) and the crossing exceptions were measured and cost nothing, so the constraints are
  unchanged. Every tool run of three whole sign-offs was timed against its time-out
  (runs/tool-times-1.rst and the tables ``runs/tool-times-1.txt`` to ``-3.txt``); with 6 each ends
  within about half its time-out, the audit, the longest, within 15% (14% in the release run).
- ``scripts/tool_times`` (``make tool-times``) prints every tool run of a sign-off against its
  time-out, and ``scripts/port_search_cost.tcl`` (``make port-search-cost``) measures what the
  constraints cost that audit.
- The integration notes now say where the corners' parasitics come from: the sign-off's minimum
  and maximum RC are one and the same extraction, since the kit has one set of rules, so the SS
  and FF SPEF are equal and carry no RC spread.

Nothing else changed: the RTL, the constraints, the flow, the layout and the committed views are
those of release 1.0, and ``runs/signoff.csv`` stands, since every recorded figure is the same
(``record`` passed 18 of 18).

Views
-----

As in release 1.0, from the manifest of the release run. The GDS and the SPEF hold their write
date, so their checksums are this build's.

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
cre.gds              213,522,732  c84e93479277e9d416cd7b81251c689df9ad3fc8528fe2e8143ca24593e9d8bf
cre_ss.spef          236,443,210  2281833438fef31c0979181315491e2b7036f4020e507e025e2c5ccb963521fd
cre_ff.spef          236,443,210  2281833438fef31c0979181315491e2b7036f4020e507e025e2c5ccb963521fd
==================  ============  ================================================================

Open
----

The same items of the project's own as in release 1.0 stay in ``signoff/pending``: the macro
clock lead, the hold repair cells, and the four rows of the timing models' misses. None is a
sign-off item.
