Runs
====

Each run that decided something has a record of its own. Timing is at SS (0.63 V, 100 C) with 5%
OCV, the macros' 10% derate and ideal clocks. Utilization counts cells, taps and macros over the
core. Overflow is the global router's estimate for the most crowded spot, as a share of what
detailed routing fills with ease. In every run below, no measurable share of the die was over 100%.

=========  =========  ========  ==========  =========  ===========  =====  ===================
run        stage      WNS ps    TNS ps      hold       overflow     DRC    area um2 (util.)
=========  =========  ========  ==========  =========  ===========  =====  ===================
place-1    placement  -388.8    -146,179.8  not run    106% peak    --     46,255 (64%)
place-2    placement  -101.4    -2,719.1    not run    106% peak    --     46,268 (64%)
place-3    placement  -16.4     -674.4      not run    108% peak    --     46,227 (64%)
place-4    placement  -13.1     -194.2      not run    107% peak    --     46,228 (64%)
=========  =========  ========  ==========  =========  ===========  =====  ===================

Note that place-1 and place-2 printed their slack by clock after the list of failing paths, whose
pricing of the best wires can leave the estimates optimistic. Their WNS agrees with that list, and
their TNS is approximate. Later runs read their slack first.
