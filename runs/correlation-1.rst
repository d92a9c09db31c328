correlation-1: the flow's and the sign-off's parasitics on final-20
===================================================================

This run timed the routed design of final-20 (``final.def`` of the ECO stage) under the flow's
parasitics and under the sign-off's, with ``make timing-correlation`` (``scripts/timing_correlation``).
Each mode and corner had one timer session with the sign-off's Liberty set (RVT, LVT and SLVT, its
SEQ copies and the macros' typical view), the mode's SDC with its derates and propagated clocks,
and the sign-off's SPEF read first. The worst 200 setup and 200 hold endpoints were chosen on the
sign-off's SPEF, and the other sets were then read in turn. The session reproduced the sign-off's
worst slacks to the last digit, and its 200 worst endpoints agree with the sign-off's ``sta.tsv``:

.. code-block:: text

   signoff worst max slack 13.712 ps
   signoff worst min slack 26.955 ps
   flow worst max slack 7.090 ps
   flow worst min slack 26.957 ps

Cause
-----

The cut resistance is not the cause. The flow's database already holds 17.2, 11.8, 8.2 and 6.3 ohm
on V1 to V8, the values of the sign-off, because ``set_wire_values`` sources the platform's
``setRC.tcl`` and the router's ``set_layer_rc -via`` writes them into the technology. Extracting
``final.def`` again in the router with the cut resistances set explicitly gave the flow's SPEF
again (the same capacitance on every net, 48.02 Mohm of resistance in all against 48.02), and its
slacks equal the flow's on every endpoint. OpenROAD's extraction with the same settings
reproduces the sign-off's ``SS.spef`` byte for byte, apart from its date, and without them it
loses 42% of the resistance and reads 5 ps more setup slack.

The gap comes from the two extractors, which read the same rules differently. Over the 108,307
nets that both extract, the flow's SPEF has 8.2% more capacitance and 1.6% less resistance:

=====================  ==========  ============  ==============================
figure                 flow        sign-off      flow over sign-off
=====================  ==========  ============  ==============================
total capacitance      255.75 pF   236.35 pF     1.082
coupling capacitance   90.14 pF    130.54 pF     0.691
total resistance       48.02 Mohm  48.81 Mohm    0.984
capacitance of a net                             median 1.155 (5% 1.047, 95% 1.447)
resistance of a net                              median 0.981 (5% 0.972, 95% 0.992)
=====================  ==========  ============  ==============================

The flow therefore reads setup 7 ps worse on average, and hold 0.4 to 0.7 ps better. The long
``scan_mode`` nets of the reset bypasses show no such gap in final-20, with their INVx4 drivers.
The longest, 294 um with nine loads, has 238 ps of slew at its worst load under the flow's SPEF
and 232 ps under the sign-off's, so the 332 ps that the sign-off read there before the inverters
were sized up cannot be put down to the parasitics.

Results
-------

Slack under each set of parasitics minus slack under the sign-off's, in ps, over the sign-off's
200 worst endpoints. "Before" is the flow's SPEF as it is and "after" the router's extraction with
the cut resistances set, which equals it.

======  ======  =====  ===========  ======  =====  ======  ======
mode    corner  check  parasitics   mean    sd     min     max
======  ======  =====  ===========  ======  =====  ======  ======
func    SS      setup  before       -7.00   4.49   -15.61  +18.14
func    SS      setup  after        -7.00   4.49   -15.61  +18.14
func    SS      hold   before       +0.71   0.42   -0.24   +1.96
func    SS      hold   after        +0.71   0.42   -0.24   +1.96
func    FF      hold   before       +0.42   0.22   -0.08   +1.25
func    FF      hold   after        +0.42   0.22   -0.08   +1.25
shift   SS      setup  before       -9.71   3.18   -14.15  +4.57
shift   SS      setup  after        -9.71   3.18   -14.15  +4.57
shift   SS      hold   before       +0.71   0.42   -0.24   +1.96
shift   SS      hold   after        +0.71   0.42   -0.24   +1.96
shift   FF      hold   before       +0.44   0.33   -0.08   +3.77
shift   FF      hold   after        +0.44   0.33   -0.08   +3.77
======  ======  =====  ===========  ======  =====  ======  ======

In func at SS the flow is optimistic on only two of the 200 setup endpoints, by 2.7 ps on a
register (``u_request.head_data[30]``) and by 18.1 ps on the port ``ret_data[506]``, which has
43.8 ps of slack at sign-off. At FF the setup ends that it reads best are ``ret_data`` ports too (up
to 25.6 ps). On hold it is optimistic on 193 of 200 endpoints at SS and on 196 at FF, almost all of
them scan inputs.

Over the 50 longest nets and the eight outputs of the bypass inverters in func at SS, the flow
reads 4.4 ps less slew at the worst load (standard deviation 10.4 ps, from 57.7 ps less to 9.4 ps
more) and 2.0 ps less wire delay (standard deviation 4.5 ps, from 22.1 ps less to 6.5 ps more). The
long nets with one load read least: ``ret_data[218]``, 310 um long, has 334 ps of slew and 93.5 ps
of wire delay under the flow's SPEF against 392 ps and 115.6 ps under the sign-off's, and such
output nets are where the flow is optimistic on setup.

Without the cut resistances OpenROAD's extraction reads setup 5.2 ps better in func and 12.2 ps
better in shift than with them, and 9.8 ps less wire delay on the long nets.

Margins
-------

After the fix the residual gap is unchanged: setup reads 7.0 ps (func) and 9.7 ps (shift)
pessimistic on average, with register ends at most 2.7 ps and long output nets up to 18.1 ps
optimistic, and hold reads up to 2.0 ps (func) and 3.8 ps (shift at FF) optimistic. The ECO stage
can keep its 10 ps setup margin, which covers every optimistic register end and most of the port
outliers. It should repair hold to 4 ps instead of 0, since the flow reads hold up to 3.8 ps better
than the sign-off.

Unchecked
---------

The four sessions took 11 minutes, two at a time, and peaked at 4.1 GB each. The flow's own
session differs from this one in its Liberty set (the kit's SEQ files, without the
sign-off's change to the clock gates' arcs) and in timing both corners at once. That is why the
flow's report reads +5.4 ps where this session reads +7.1 ps on the flow's SPEF. This was not
taken apart further. No setting of the router's extraction that narrows the capacitance gap was
tried.

Follow-up
---------

Since no setting of the router's extraction was found that reads like the sign-off's, the flow
extracts the routed DEF with OpenROAD from final-24 on (``flow/extract.tcl``), with the cut
resistances that the sign-off sets. The flow's parasitics then equal the sign-off's by
construction, and the difference that is left is the timer session's (correlation-2). The ECO
margins were set from that record instead of this one.
