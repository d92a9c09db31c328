final-32 to final-34: shift timing behind the clock gates, and the scan inputs last
===================================================================================

final-32 is final-31 with the flow reading the shift constraints through ``read_constraints``
(``flow/settings.tcl``): the case value of ``scan_en`` moves from the port to the scan flops' SE
pins once the constraints are read, so that every shift stage times the registers behind the
clock gates. The trees and the hold of final-31 stood (insertion 362.8 ps, skew 38.3 ps at SS;
flow setup +3.63 ps and hold +11.22 ps; 10,939 hold cells, 89,326 cells). The sign-off
(``--only slack,electrical,power``) failed the same item as final-31:

::

  FAIL  slack        44 of 45 items passed, 575 s
        fail hold/shift/FF: -0.002014 ns (at least 0), scan_in[15] to
        u_reorder.u_streamer.queue_data[1][113]$_DFFE_PP_/SI

Timed in the flow's own session on the final design, with the reference register that the
sign-off chose (``g_lane[0]...g_entry[5].stored[50]``, 234.0 ps at FF), the path read -1.4 ps. It
runs from the port through ``load_slew17469``, a slew buffer that the func ECO's electrical repair
put on the net after the shift ECO had timed it, and ``scan_in_buffer_15``. The shift ECO comes
first so that the func ECO can mend setup behind its delay cells, but the func ECO does not time
shift.

final-33 added a last pass to the final stage (``flow/final_shift.tcl``): the final design timed
again in shift at FF and every end under the shift ECO's margin repaired. It found 3 ends (worst
-1.4 ps) and left shift hold at +11.9 ps in the flow, but its delay cells landed on ``cmd_ready``'s
paths, which func times too, and the sign-off failed func setup by 82 ps (``cmd_ready`` into
``u_splitter.cmd_data``, 76 ends), the lane 2 credit outputs by 35 ps, and the slew limit at
``scan_in_buffer_15`` (328 ps against 320).

final-34 keeps the pass but opens only the scan inputs' nets to it, from each ``scan_in`` port
through its buffers to the first scan flop (69 nets); every other net is held as it stands,
since every other shift path is also a func path. The pass found the same 3 ends and left shift
hold at +10.2 ps in the flow.
