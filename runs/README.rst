Runs
====

Each run that decided something has a record of its own. Timing is at SS (0.63 V, 100 C) with 5%
OCV and the macros' 10% derate, and hold is the worse of SS and FF. The placement runs have ideal
clocks, the clock tree and global route runs propagated clocks on estimated wires, and the routed
runs extracted wires. Utilization counts cells, taps and macros over the core. For placement,
overflow is the global router's estimate for the most crowded spot, as a share of what detailed
routing fills with ease, and no measurable share of the die was over 100% in any run. For the
later runs it is the number of tracks by which gcell edges exceed the capacity left after the
router's 25% reduction for detailed routing. No edge exceeded its full capacity in any run.

===========  =========  ========  ==========  =========  ===========  =====  ===================
run          stage      WNS ps    TNS ps      hold       overflow     DRC    area um2 (util.)
===========  =========  ========  ==========  =========  ===========  =====  ===================
place-1      placement  -388.8    -146,179.8  not run    106% peak    --     46,255 (64%)
place-2      placement  -101.4    -2,719.1    not run    106% peak    --     46,268 (64%)
place-3      placement  -16.4     -674.4      not run    108% peak    --     46,227 (64%)
place-4      placement  -13.1     -194.2      not run    107% peak    --     46,228 (64%)
cts-1        tree       -73.1     -48,072.9   -11.7      not run      --     48,822 (67%)
route-1      routing    --        --          --         not judged   41     --
final-1      routed     +20.5     0.0         +3.1       137 tracks   0      49,677 (68%)
final-2      routed     +10.2     0.0         +8.0       118 tracks   0      48,625 (67%)
final-3      routed     +23.0     0.0         +5.9       130 tracks   0      48,570 (67%)
eco-1        ECO        +0.7      0.0         +9.0       236 tracks   0      47,167 (67%)
final-4      ECO        +3.5      0.0         +9.6       167 tracks   0      47,144 (67%)
final-5      routed     +8.7      0.0         +5.4       229 tracks   0      47,068 (67%)
final-6      ECO        +0.5      0.0         +9.6       167 tracks   0      47,156 (67%)
signoff-1    sign-off   +18.0     0.0         +6.5       --           0      47,156 (67%)
signoff-2    sign-off   +2.0      0.0         +7.9       --           0      47,051 (67%)
final-7      ECO        +1.4      0.0         +8.8       154 tracks   0      47,051 (67%)
final-8      ECO        +1.4      0.0         +8.8       280 tracks   0      47,000 (67%)
final-9      ECO        +1.4      0.0         +8.8       280 tracks   0      47,000 (67%)
final-10     ECO        +3.2      0.0         +8.9       about 290    0      46,472 (66%)
final-11     ECO        -3.9      -4.8        +8.3       2,528        0      46,594 (66%)
final-12     ECO        --        -0.3        --         2,855        0      46,553 (66%)
final-13     ECO        +3.3      0.0         +8.9       2,760        0      46,362 (66%)
final-14     ECO        -0.4      -0.4        +8.2       2,255        0      46,117 (66%)
signoff-3    sign-off   +7.3      0.0         +7.5       --           45     46,117 (66%)
final-15     ECO        +10.1     0.0         +8.2       2,255        0      46,117 (66%)
final-16     ECO        +11.7     0.0         +7.9       2,401        0      46,229 (66%)
final-17     ECO        +11.1     0.0         +8.2       1,161        0      46,124 (66%)
final-18     ECO        +11.1     0.0         +8.2       1,161        0      46,125 (66%)
final-19     ECO        +10.0     0.0         +7.8       --           0      46,397 (66%)
final-20     ECO        +5.4      0.0         +8.6       1,348        0      46,217 (66%)
signoff-4    sign-off   +13.7     0.0         +7.9       --           0      46,217 (66%)
signoff-5    sign-off   +13.7     0.0         +7.9       --           0      46,217 (66%)
final-21     ECO        +10.1     0.0         +9.4       804          0      46,114 (66%)
final-22     ECO        +8.1      0.0         +8.4       749          0      46,081 (66%)
final-23     tree       --        --          --         362% peak    --     --
final-24     ECO        +0.6      0.0         +7.3       824          0      46,107 (66%)
final-25     ECO        -225.6    -3,299.8    +8.1       --           0      --
final-26     ECO        +4.7      0.0         +7.5       771          0      46,111 (66%)
final-27     ECO        +4.0      0.0         +7.5       459          0      46,070 (65%)
final-28     ECO        +2.8      0.0         +7.3       553          0      45,995 (65%)
final-29     ECO        +2.2      0.0         +7.3       495          0      45,848 (65%)
signoff-6    sign-off   +0.8      0.0         +7.3       --           0      45,848 (65%)
release-1.0  sign-off   +0.8      0.0         +7.3       --           0      45,848 (65%)
final-30     ECO        +2.6      0.0         +9.9       663 tracks   0      45,135 (66%)
final-31     ECO        +3.8      0.0         +11.2      663 tracks   0      45,151 (66%)
final-32     ECO        +3.6      0.0         +11.2      663 tracks   0      45,150 (66%)
final-33     ECO        --        --          --         663 tracks   0      --
final-34     ECO        +3.6      0.0         +11.2      663 tracks   0      45,150 (66%)
signoff-7    sign-off   -2.7      -2.7        +11.2      --           0      45,150 (66%)
final-35     ECO        --        --          --         505 tracks   0      45,133 (66%)
final-36     ECO        +4.0      0.0         +11.8      --           0      --
final-37     ECO        +4.2      0.0         +11.4      463 tracks   0      45,131 (64%)
signoff-8    sign-off   +4.6      0.0         +9.6       --           0      45,131 (64%)
release-1.1  sign-off   +4.6      0.0         +9.6       --           0      45,131 (64%)
final-38     ECO        +3.0      0.0         +3.5       416 tracks   0      44,610 (63%)
final-39     ECO        +3.0      0.0         +3.2       536 tracks   0      44,517 (63%)
signoff-9    sign-off   +2.8      0.0         +2.6       --           0      44,517 (63%)
release-1.2  sign-off   +2.8      0.0         +2.6       --           0      44,517 (63%)
eco1-1       ECO        +1.9      0.0         +2.2       --           0      --
signoff-10   sign-off   +3.0      0.0         +2.1       --           0      --
final-40     ECO        +0.0      0.0         +3.1       960 tracks   0      44,771 (64%)
signoff-11   sign-off   --        --          --         --           --     44,771 (64%)
signoff-12   sign-off   +0.4      0.0         +2.8       --           0      44,771 (64%)
signoff-13   sign-off   +0.4      0.0         +2.8       --           0      44,771 (64%)
final-41     ECO        +13.8     0.0         +3.2       1,143 tracks 0      44,752 (64%)
signoff-14   sign-off   +13.8     0.0         +3.1       --           0      44,752 (64%)
signoff-15   sign-off   +13.8     0.0         +3.1       --           0      44,752 (64%)
===========  =========  ========  ==========  =========  ===========  =====  ===================

From final-1 on, the routed runs start from the netlist with the return skid stage, and eco-1 from
a later one with 16,613 core registers. final-8 starts from the netlist with the per-lane flush
sequence and the reset bypass of kit cells, and final-9 from the RTL of e70f79f (78,250 cells), whose flow
figures equal final-8's to the last digit. final-11 on have the denser power grid, whose M5 and M6 straps
leave fewer tracks, so their global-route excess is not comparable with the runs before. From
final-24 on the routed design is extracted as the sign-off extracts it (correlation-1 and
correlation-2), which reads setup worse before the ECO and closer to the sign-off after it. The
sign-off figures of each routed run are in its record.

Note that place-1 and place-2 printed their slack by clock after the list of failing paths, whose
pricing of the best wires can leave the estimates optimistic. Their WNS agrees with that list, and
their TNS is approximate. Later runs read their slack first.

The first synthesis counted 85,822 cells at 128 tracker entries, 77,388 at 32 and 78,977 at 64,
each with the 44 macros, so ``TRACKER_ENTRIES`` is 64, the size nearest 80,000. The committed RTL
synthesizes to 79,168 cells at 2deb449, 79,703 at 3b7f2f1 and 78,250 at e70f79f.

final-30 on start from the netlist with clock gates on the registers' enables (67,723 cells at
synthesis), and their trial runs a to o are in final-30's record. The floorplan stage then sized
the core from the netlist's cell area at 62%, so final-30 to final-35 and their trials have a
smaller outline than the frozen one (die 242.78 x 290.52 um against 246.46 x 294.84 um, found in
signoff-7's figures); final-37 takes the frozen outline from the settings. final-31 to final-34 differ only
after the clock trees. The sign-off figures of final-30 to final-33 come from runs with
``--only slack,electrical,power``, and final-33's failed (its record is final-32's).

final-38 is the last of its trials a to f, which start from release 1.1's netlist; final-39 is the
layout of release 1.2 (final-39b in its record; final-39a failed the sign-off's shift hold).
eco1-1 is ECO 1 on final-39 (trial l kept, with 638 cells added and 190 removed), signed off in
signoff-10 as ``cre-eco1``. final-40 is a new layout of the whole block with the lane fault counts
in its RTL, the flush sequence mended and the core reset's window timed (trial b in its record);
signoff-11 stopped after its lock check had failed on the bench files, signoff-12 failed one
planted fault whose bench ran on the unplanted RTL, and signoff-13 signed it off. final-41 is a
new layout from the same RTL, with the core taps balanced on their latest register and a driver
beside each root multiplexer's select; signoff-14 signed it off, and signoff-15 again with the core
reset bench as an extra bench and its planted fault.

Other records: power-1 to power-4 (the power of final-29, final-37, final-39 and final-40 on the
sign-off's workload, by kind and by unit), correlation-1 and correlation-2 (the flow's timing against the sign-off's),
views-1 (the hand-off views and their checks), and tool-times-1 (every tool run of a whole
sign-off against its time-out, and the length of the functional mode's timing audit, from which
``patience`` is set), views-2 (ECO 1's views and one attempt at the models' ready inputs), release-1.0.1 (the release sign-off of de95474, with its tool times), release-1.1 (the
release sign-off of 5026f89) and release-1.2 (the release sign-off of 7af22aa).
