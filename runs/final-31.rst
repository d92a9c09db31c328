final-31: a higher hold margin for the shift ECO, and a hold miss that no stage saw
===================================================================================

final-30 read +6.9 ps of hold at the sign-off (shift, FF, ``req_data[93]`` into the request skid
registers), 0.4 ps short of release 1.0's +7.3 ps, with the ECO stages' hold margin at 8 ps. The
func ECO after the shift ECO can take back some of the shift margin, so final-31 raised the shift
ECO's margin alone to 10 ps (``shift_eco_hold_margin``).

``make final`` gave ``final.def`` sha256 ``bc83f589...`` (a scratch folder and ``build/`` agreed
byte for byte), with the same trees as final-30 (insertion 362.8 ps, skew 38.3 ps at SS), 2,320
shift ends under the margin before the shift ECO, 10,946 hold repair cells (238 more than
final-30) and 89,333 cells. ``signoff run signoff/cre.toml --only slack,electrical,power`` then
failed one item:

::

  FAIL  slack        44 of 45 items passed, 554 s
        fail hold/shift/FF: -0.001993 ns (at least 0), scan_in[15] to
        u_reorder.u_streamer.queue_data[1][113]$_DFFE_PP_/SI; 1 of 56444 endpoints miss

The register sits behind a register clock gate (``clockgate$_305``). With ``scan_en`` held at 1
at its port, as the shift constraints hold it, the timer of the flow passes no rising edge
through a clock gate, so in every shift stage of the flow the 12,241 registers behind the
register gates had no clock and their paths were not timed; the sign-off times them. In release
1.0 only the lane fifo entries sat behind gates, and their shift paths start and end within the
lane. final-30 met this path by chance (+8.6 ps).

The fix (final-32): the flow reads the shift constraints through ``read_constraints``
(``flow/settings.tcl``), which moves the case value of ``scan_en`` from the port to the scan flops'
SE pins and leaves the gates' test enables free, as the flat side of ``make view-timing`` already
did. Every shift stage and the shift path reports then time the registers behind the gates.
