views-1: hand-off views of final-29 and their checks
=====================================================

``make views`` built the views from final-29 (``final.def`` sha256 ``f20f5dd8...``) in 20 s with
four jobs: the abstract and the netlist from the routed database in one router session, and each
timing model in a session of its own with one corner loaded. The same files are committed in
``views/``, and the sign-off's ``rebuilt`` check found each equal to the one just built (8 of 8,
``signoff run --only lock,rebuilt,faults,goals`` in the working checkout).

Abstract and pins
-----------------

The router's own abstract blocks each layer with the cells' shapes grown together, the implant
layers included, and its full-blockage form blocks M8 and M9 as well. The view keeps the router's
pins and replaces the blockage by the outline on M1 to M7, with a window of one spacing around each
pin on M4 and M6, and by the 54 strap shapes on M8. The clock pins are marked as clocks.

::

  view_pins: 1331 signal pins and 2 supplies in build/flow/final.def, 1333 pins in build/views/cre.lef, 1331 in flow/pin_order.txt
  view_pins: PASS

On its cases (``make check-cases``), the check passes the good cut and fails two pins out of order
and a pin moved by 0.1 um. The fault ``pin_order`` swaps two lane pins in the built LEF and the
routed DEF of a copy, and ``make view-pins`` fails there with "out of the frozen order".

Timing models
-------------

The first models came from the sign-off's timer (OpenSTA's ``write_timing_model`` on the routed
netlist and SPEF). Against flat timing they read setup up to 29 ps apart at the core inputs and the
earliest output arrival up to 151 ps late (``req_ready`` at 582 ps against 431 ps). The router's
models, written from the same database, were far closer and are the ones kept. Their delays carry
no derate: before the check applied the constraints' derates to the model too, every output group
read 5% early at SS (``cmd_data`` 502.1 ps against 527.2 ps).

The flat side needed one workaround. With ``scan_en`` held at 1, the timer passes no rising edge
through a clock gate, so in shift the chains that start behind a lane fifo gate (``scan_in[1]`` to
``scan_in[5]`` and ``scan_out[0]`` to ``scan_out[4]``) had no path at all. The flat session now
holds the test enable at the scan flops alone.

``make view-timing`` then took 4 minutes (eight sessions side by side, two threads each). Of the
204 port groups and figures, 180 agree within 1 ps or 1% and 24 do not. The misses are listed in
``signoff/pending``:

::

  mode  crn group           figure     clock      ports      flat     model    diff  limit port max
  func  ss  cmd_ready       hold       core_clk       1     188.6     193.7    5.06   1.89     5.06  pending
  func  ss  cmd_ready       setup      core_clk       1     -10.6      -6.8    3.78   1.00     3.78  pending
  func  ss  lane0_data      hold       rx_clk0      128      97.4      95.8   -1.59   1.00     1.59  pending
  func  ss  lane0_data      setup      rx_clk0      128     -27.8     -27.9   -0.16   1.00     0.17  ok
  func  ss  req_data        hold       core_clk      54     210.9     210.9   -0.03   2.11    14.70  ok
  func  ss  req_valid       hold       core_clk       1     218.1     221.2    3.18   2.18     3.18  pending
  func  ss  ret_data        output_max core_clk     512     671.4     671.4    0.02   6.71     0.59  ok
  func  ss  ret_ready       hold       core_clk       1     214.3     219.8    5.54   2.14     5.54  pending
  func  ss  ret_ready       setup      core_clk       1      44.2      44.3    0.12   1.00     0.12  ok
  shift ff  scan_out        output_max scan_clk      16     569.2     569.8    0.60   5.69     0.60  ok

=====================================  ============  ==========================
group                                  groups         model minus flat
=====================================  ============  ==========================
lane data and sideband hold, func SS   8             -1.53 to -1.59 ps
``cmd_ready``, both modes and corners  8             +1.32 to +5.06 ps
``req_valid`` and ``ret_ready`` hold   8             +2.53 to +5.54 ps
every other group                      180           within 1.51 ps and 1%
=====================================  ============  ==========================

The lane hold misses are the only optimistic ones, and the lane inputs keep over 290 ps of hold
margin. The three single-bit core inputs each fan out to many registers, and their model reads
above flat timing. The cause of both is not found. Within a group single ports differ more than
the worst figures do (one ``req_data`` bit by 14.7 ps of hold at SS).

With one model's ``req_valid`` setup table moved by 5 ps, the check fails
(``make view-timing-case``, with the flat figures of the run before):

::

  miss: func ss: req_valid setup 21.4 ps in the model against 16.2 ps flat
  view_timing: FAIL, 1 misses

Faults
------

The faults check (same run as above) planted the six faults in copies and took 253 s, each caught:
``pin_order`` by ``make view-pins``, ``gray_pointer`` by ``make bench-gray``, ``sync_stage`` by
the crossings check, and ``flush_barrier``, ``return_select`` and ``credit_binary`` by the bench.
No fault moves a capture flop away from its bank, since that needs a layout run of its own.
