Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below was shown with a failing case, and the plan was
fixed. The later changes to the design got the same review, in two rounds. Bench runs are named
by their testbench run names, and flow runs by their record in ``runs/``. At commit 3b7f2f1,
which holds the fixes of D1, E1 and E2, the twelve bench runs (workload, mix, backpressure,
config, resets, reset_min, r1, r3, r4, l1, l2 and l4) pass on 12 seeds. The protocol models
give the results listed in the specification. The sign-off crossings check read the routed
netlist in signoff-2 and found E1. The layouts from final-9 on are of the RTL at e70f79f, which
holds every fix below, and the crossings check passed on final-14, final-20 and final-29
(signoff-3, signoff-5 and signoff-6).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 14 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With 32 tracker entries and an entry per unit, only 16 KiB are in flight, which the
       four lanes bring in 410 core cycles, so healthy reads are held below full rate.
     - high
     - Only sub-reads take tracker entries. Healthy units take a reorder block only.
     - bench run r1
     - r1 passes, and so does r1 at 32 entries (``make bench-r1``)
   * - R2
     - Four lanes of members bring 40 bytes per core cycle, and each member byte needs a read
       and a write of the 64-byte rebuild store.
     - high
     - Intake capped at 32 bytes per cycle less read-back, first member written plainly,
       member reads paced by ``MEMBER_LIMIT``
     - bench run mix
     - mix passes
   * - R3
     - Two reads on one channel complete out of order, and per-channel block queues freed in
       host order leave a block both in use and free, so it is handed out twice.
     - high
     - Blocks are taken when the command is sent and linked in host order into one return queue, and freed
       at its head.
     - bench run r3
     - r3 passes
   * - R4
     - A rebuild sub-read joins a page slot after its completion event, and waits forever or
       reads back another stripe after the slot is reused.
     - high
     - Slot done state, a join on a done slot goes to read-back, slot freed when its join
       count is zero, join and event in one stage
     - bench run r4, tracker pipeline model
     - r4 passes. The ``tracker`` model run passes, and ``tracker_done_at_event`` gives
       the counterexample.
   * - R5
     - Two single-port fill-count macros need about 1.25 accesses per cycle, and the return
       rate falls to about 80%.
     - medium
     - Fill count of a block being written kept in registers and written once, streamer
       follows line writes, macros split by the low block bit
     - bench run workload
     - workload passes, at least 39.5 bytes per cycle
   * - L1
     - A lane reset at beat 13 of a unit leaves its block short and hangs the return stream,
       or joins the next unit's beats to the partial line with good status.
     - high
     - Lane reset reaches the core as an abort, partial line dropped, waiting units and slots
       completed in host order with error status
     - bench run l1
     - l1 passes
   * - L2
     - Across a lane reset, flushed entries lose their credits, the Gray count jumps by
       several bits, or a beat in the first cycle after reset is dropped.
     - high
     - Back-end credit receiver reset by the lane reset, credits granted one per core cycle
       after the core sees the lane out of reset
     - bench runs l2, reset_min
     - l2 and reset_min pass
   * - L3
     - As R4, found separately.
     - high
     - As R4
     - bench run r4
     - r4 passes
   * - L4
     - A unit read and a member read of the same die and page have the same header, so the
       sector is XORed twice and the unit never completes.
     - high
     - Each command carries an 8-bit tag echoed in its completion, and matching is by tag.
     - bench run l4
     - l4 passes
   * - L5
     - With the test enable held at 1 the timer passes no edge through a clock gate, so the
       flow leaves shift paths behind gates unrepaired.
     - medium
     - Gate test enable is ``scan_en``, and the flow sets only ``scan_mode`` by case analysis.
     - sign-off shift mode hold at FF
     - Failed in final-5 on paths between clock roots (58.7 ps on 621 ends at FF). A shift hold
       ECO on the routed design closed it. From final-26 shift hold is repaired one corner a
       session, as the sign-off times it, and sign-off shift hold passes on final-20 and
       final-29 (signoff-5, signoff-6)
   * - B1
     - Thirty-two macros need at least 155 um of the west edge against 120 um for the return
       pins, and cover the request, command and credit pins.
     - medium
     - Array in the south 165 um as facing slice pairs, control logic east of it, pin spans
       set by the floorplan in the frozen order
     - placed floorplan (runs/)
     - Placed and routed in every layout from final-5 on, the current one final-29. The array
       lies in the south 170 um, with 62% utilization and a west edge to depth of 1.20.
   * - B2
     - One stripe page of 16 needs 1,920 store cycles against 1,536 cycles of lane data.
     - medium
     - As R2
     - bench run mix
     - mix passes

Review of the reset and timing changes
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 14 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - After a reset, a late completion of an old transfer matches a tag that has been issued
       again and writes into the new unit.
     - high
     - Flush command per lane, answered after the last old transfer. Failed blocks and slots
       are withheld until the answer, and no read follows a core reset before it.
     - bench runs resets, l1, l2, model run ``messages_no_flush_barrier``
     - The bench runs pass. The model run without the barrier gives its counterexample,
       and ``messages`` passes with it.
   * - C2
     - A member overtakes the first member of its slot at a line, and the plain write of the
       first member erases it.
     - high
     - A written bit per line per slot. The first arrival writes plainly, and later ones
       accumulate.
     - bench run mix with unequal lane pace, r4
     - mix and r4 pass
   * - C3
     - ``core_rst_n`` alone clears the credit count that the back-end still holds, so the
       FIFO overflows or the lane hangs.
     - high
     - Only ``laneN_rst_n`` clears FIFO pointers and credits. The FIFO keeps capturing during
       a core reset, and the old beats are drained, discarded and credited afterwards.
     - bench runs resets, reset_min
     - resets and reset_min pass
   * - C4
     - A lane reset asserts asynchronously into core-side registers, and the write pointer
       clears while the core reads it.
     - high
     - Core-side lane reset synchronized on assert and release. Write pointer cleared after a
       handshake with the read side.
     - bench run reset_min, sign-off crossings check
     - reset_min passes. The crossings check on a routed netlist found E1 (runs/signoff-2),
       whose fix also covers the bypass of the lane's core-side reset. The check passes on
       final-14, final-20 and final-29, which hold that fix (signoff-3, signoff-5, signoff-6).
   * - C5
     - Macro clocks 50 ps early use up most of the 60 ps skew, and the plan charges the cost
       to the read path, which in fact gains from it.
     - medium
     - Offset of about 20 ps within the skew limit, delay cells at the macro inputs, both
       charged to the address and write-data paths
     - clock tree skew report, sign-off hold at FF
     - Each macro has a padded line of its own from a macro branch, set ahead of its input
       registers at FF, where its hold binds. The lead was 6.3 to 31.3 ps at FF, mean 20.8 ps,
       in final-29, with 1,851 hold repair cells at the macro inputs. Release 1.2 sets it about
       44 ps ahead of the earliest input register, so that the lead alone gives the macros'
       hold: 34.1 to 66.1 ps at FF (55.9 to 95.5 ps at SS) in final-39, no delay cell at a
       macro input, and the address and write-data paths keep 88 ps or more of setup at SS.
       The lead is useful skew on purpose and outside the core's skew target, which is met
       among the registers (45.1 ps at SS); its spread stays listed in ``signoff/pending``

Review of the later changes
---------------------------

This review covered the changes made since the earlier reviews: 64 tracker entries, the
allocation register, the line output register of the lane receiver, the return skid register,
the rule by which any flush answer cleared the pending state, the gating of the port valids and
readies by the core reset, a ``MEMBER_LIMIT`` reset value of 3, and the window in which a
command is still accepted for a lane being reset. E1 and E2 concern the resets and were found
afterwards, E1 by the sign-off crossings check and E2 by reasoning. E3 was found by reasoning
about the flush sequence that D1 introduced.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 14 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - One lane gets three flushes, with a command sent between the second and the third. The
       stale answer to the second flush opens the lane, and an old completion of that command
       lands in a block that has been reused.
     - high
     - The flush tag carries a 4-bit sequence per lane and the answer echoes it. Only the
       answer to the latest flush sent clears the pending state, and others are dropped.
     - bench run resets (four variants of the case, which fail on the RTL before the fix),
       message model run messages_three_flushes
     - Fixed in the RTL at 3b7f2f1, and in every layout from final-9 on (RTL e70f79f); the
       bench run resets passes
   * - D2
     - Commands that wait at the command port under back-pressure when the core sees a lane
       reset escape the abort. They are not failed, but their completions precede the flush
       answer and are discarded.
     - high
     - Commands held at the port are sent ahead of the flush and count as issued before the
       reset. Their units fail, and a member read among them fails its slot and stays
       outstanding until the flush answer.
     - bench run l1 (a member read and a unit read held at the port across a lane reset)
     - Already handled: a member read is counted outstanding when it enters the command path,
       so the abort fails its slot. The l1 phase passes on the RTL before and after D1 and
       fails on a variant whose aborts fail no slot
   * - D3
     - The ports were said to stop with ``core_rst_n`` itself, but a transfer at the first
       core edge after the fall can still complete.
     - low
     - The specification allows that transfer and counts it as lost, and a
       ``set_max_delay`` bounds the path from ``core_rst_n`` to the pins.
     - constraint on ``core_rst_n`` to the port valids
     - Settled in the specification
   * - D4
     - A rebuilt page that is read twice in all 8 sectors needs 16 read-backs and 2,048 store
       cycles, an intake of 30.0 bytes per cycle with no margin over three lanes. Three reads
       give 29.1 bytes per cycle, and the member lanes are slowed by the credits.
     - low
     - The intake claim is qualified by the number of read-backs per slot.
     - specification
     - Settled in the specification
   * - D5
     - The choice of 64 entries gives no rule and no supported latency, and its 819-cycle
       figure is labelled as the return path while it is the lane intake of 32 KiB.
     - low
     - The rule (the size nearest 80,000 cells at the trial synthesis) and the back-end
       latency that it supports are stated, and the figure is relabelled.
     - specification
     - Settled in the specification
   * - D6
     - The free-entry field of ``STATUS`` can lag a carve by up to four core cycles, which the
       register description does not state.
     - low
     - The lag is stated.
     - bench run r1 (``STATUS`` window)
     - Settled in the specification
   * - D7
     - "Lines already received are returned as received" cannot be checked once lines wait in
       the lane receiver's line output register.
     - low
     - The window in which received lines are returned as received is defined, and such
       lines form a prefix of the unit.
     - specification
     - Settled in the specification
   * - E1
     - ``core_rst_n`` reaches 1,828 core registers through the consensus term of the
       synthesized reset bypass (found by the sign-off crossings check on the routed netlist,
       runs/signoff-2).
     - high
     - The scan bypasses of the reset synchronizers and of the lane's core-side reset are
       built from kit cells in a wrapper (``cre_reset_mux``), as the clock multiplexer is.
     - sign-off crossings
     - Fixed in the RTL; the crossings check passes on final-14, final-20 and final-29
       (signoff-3, signoff-5, signoff-6)
   * - E2
     - An asynchronous assertion of the core reset into lane state that the core reset does
       not clear (credit count, read pointer, reset count, flush sequence) could leave a partly
       updated value (found by reasoning).
     - high
     - That state takes a synchronously asserted copy of the core reset (a two-flop
       synchronizer after the reset synchronizer), and reads stop on it. The credit count
       steps one Gray bit at a time towards a Gray limit of the read pointer less one, and the
       flush sequence steps through a flop of its own.
     - bench runs resets and reset_min
     - Fixed in the RTL. resets and reset_min pass, and no test shows the metastable case.
   * - E3
     - The flush sequence steps one core cycle after a flush is sent, and in that cycle the
       previous flush's tag still matched, so a stale answer arriving then could open the lane
       (found by reasoning).
     - high
     - The match also waits while the count of the flush just sent is on its way to the
       sequence (e70f79f).
     - bench run l1 (stale answer sweep)
     - Fixed in the RTL. The sweep fails on the RTL before e70f79f (lanes 2 and 3 open at 6.5
       and 7.0 core cycles after a core reset) and passes on the current one.

Findings on release 1.0
-----------------------

Release 1.0 (final-29) was read again after its sign-off, for the power and area recovery of
release 1.1. Each finding is closed by a run, a test or a change, or kept with its reason.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 14 16

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Setup at the sign-off was +0.8 ps, on ``ret_ready`` into the streamer's data registers,
       where the flow read +2.1 ps: a ready input reaches the whole 528-bit return word.
     - medium
     - The ECO stages' setup margin is set from the gap measured between the flow and the
       sign-off (2.0 ps on the first layout with clock gates), 4 ps in place of 2. On final-37
       the flow reads +4.2 ps and the sign-off +4.6 ps at its worst, the lane 2 credit output;
       ``ret_ready`` into the return tag is next at +5.0 ps. The ready still reaches the return
       word's enables, which the RTL as frozen keeps.
     - sign-off slack check (runs/release-1.1, runs/signoff-9)
     - Closed by the margin; the cause in the RTL stays (a change would need the bench
       changed, which release 1.1 may not). Release 1.2 sets the setup margin from the gap
       measured on final-38c (the sign-off 0.05 ps above the flow), 2 ps; on final-39 the flow
       reads +2.95 ps and the sign-off +2.8 ps, still above release 1.0's +0.8 ps.
   * - F2
     - Synthesis warns 301 times (SV-265) that a change of ``scan_mode`` reaches a register's
       reset or clock by two paths that act against each other, so a change could pulse a
       reset.
     - medium
     - The integration notes state when ``scan_mode`` may change (clocks stopped low, resets
       settled) and argue from the root and reset multiplexers that such a change gives no
       register an edge and resets nothing.
     - doc/integration.rst, section on ``scan_mode``
     - Closed by a written argument; no gate-level run was made.
   * - F3
     - The timing models had 24 listed misses against flat timing (``cmd_ready``, ``req_valid``
       and ``ret_ready`` above flat, the lane inputs' hold 1.5 to 1.6 ps under flat at SS).
     - low
     - The models were rebuilt on each release 1.1 layout. On final-37, 14 groups and figures
       miss (rows in ``signoff/pending``): the lane hold offset in 8 groups (1.27 to 1.35 ps
       under flat at SS, alike in every lane group and at no other corner, which points at a
       term that the model leaves out of the clock path at SS rather than at the data paths),
       ``cmd_ready``, ``req_valid`` and ``ret_ready`` 1.7 to 2.7 ps above flat at FF in 5, and
       one reset input in shift at SS. Which single-bit inputs miss changed from layout to
       layout (final-34: ``cmd_ready`` up to 7.5 ps, ``req_valid`` and ``ret_ready`` within
       0.3 ps), so these misses move with each layout's paths from those inputs rather than
       standing as a fixed fault of the models. The cause of either kind was not found.
     - ``make view-timing``
     - Kept, listed with figures; the cause of the offsets was not found. On final-39 the lane,
       ``req_valid`` and reset misses are gone and two groups miss in both modes:
       ``cmd_ready`` hold 12.3 to 12.4 ps above flat at SS (6.8 to 6.9 ps at FF) and
       ``ret_ready`` setup 3.7 to 3.8 ps above flat at SS (2.3 to 2.4 ps at FF), the second
       optimistic at the chip and named in the integration notes.
   * - F4
     - The notes said that the SS and FF SPEF are equal without saying where the sign-off's
       minimum and maximum RC come from.
     - low
     - The integration notes now say that the kit has one set of extraction rules, so the
       sign-off's minimum and maximum RC are the same extraction and the corners differ in
       their Liberty and derates alone.
     - doc/integration.rst, the views table
     - Closed.

Review of the lane fault counts
-------------------------------

The change that adds ``LANE_FAILED`` (0x04) and ``LANE_DROPPED`` (0x05) was reviewed against the
requirement and the specification before its RTL was written, with release 1.2's RTL read at the
signals that the text names. Each finding gives a failing case and a fix to the text or to the
planned RTL. The bench runs named beside the findings were written from the interface after it was
changed for them, and were run on the RTL with the counts, first ECO 1's (eco/eco1.patch) and
then final-40's, in the bench that ``tb/`` holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 14 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The interface judges a member completion when the rebuild unit takes its last line, but
       the engine decides in S1 (``decide_now``, ``s1_drop``) one or more cycles later, while
       store writes (``p2_write``) and read-back (``readback_take``) hold the decision, and a
       member stops being outstanding only when its last line is written to the store, two
       cycles after its decision. A faulty back-end answers member 3 of slot 0 (tag 0x83) on
       lanes 0 and 1, and the two completions end together. Lane 1's last line is taken while
       lane 0's is still in the pipeline. If its decision waits a cycle behind lane 0's store
       write, ``s1_drop`` sees member 3 retired and field 1 of ``LANE_DROPPED`` counts it;
       otherwise it is kept and not counted. Judged at the take, as the interface says, it is
       never counted, and the count's edge is wrong whenever the decision waits.
     - high
     - Interface: judge a member completion when the rebuild unit decides on its last line,
       state the longest wait after the take, and say that a member stays outstanding until its
       last line is written to the store. Add the row "two completions of one member tag that
       end together: the later one may or may not be counted". Planned RTL: set the event from
       ``decide_now & s1_drop & s1_last`` with ``last_lane`` sampled in that cycle, since the
       P1 registers carry no lane and ``last_lane`` moves at an intake that can share the
       decision's edge.
     - bench run counts_member_retire_race
     - Closed: the interface judges a member completion at the decision and gives the pair of one member tag a free outcome; the event is taken from the P1 registers. counts_member_retire_race passes on seeds 1 to 3. A pair of which both answers are kept retires the member twice and hangs the next rebuild (the run resets the core after each trial); this is outside the interface and left as it is.
   * - G2
     - The specification's decoder change widens reads and writes to 0x04 and 0x05, but not the
       acknowledgement. In release 1.2 a write acknowledges ``written_value``, which is built
       from the write data (``{28'd0, write_data[3:0]}`` outside ``FAILEDn``). With
       ``LANE_FAILED`` at 0x00000307, a write of 0x1 to 0x04 would acknowledge 0x00000001,
       where the interface requires the new contents 0x00000300. ``read_ok`` (addresses up to
       0x03) and ``read_value`` also lack the two addresses.
     - high
     - Specification: the acknowledgement of a write to 0x04 or 0x05 carries the counters'
       value sampled when the packet is applied, with the fields of the set lane bits at zero,
       and not ``written_value``. Name ``read_ok``, ``write_ok``, ``read_value`` and the
       acknowledgement value among the decoder's changes.
     - bench run counts_clear_ack
     - Closed: the specification names the decoder changes, and the RTL acknowledges the sampled counts with the cleared fields at zero. counts_clear_ack passes on seeds 1 to 3.
   * - G3
     - The two documents put a count in its field one edge apart. The interface says the count
       arrives at the second edge after the judging edge. In the specification the event
       register is set at the judging edge and steps the counter at the next one, the first. A
       read applied at the second edge therefore sees the count in the RTL as specified but not
       by the interface. The interface also judges a unit completion when its last line is
       offered to the reorder buffer, where the specification takes the grant. The line can be
       offered for several cycles (group conflict, ``writer_busy``), and it is not offered at
       all while its lane's completion event is held (``event_space``). None of these edges can
       be seen at the ports, so a bench cannot place a read or a clear at the same edge as a
       count.
     - medium
     - Interface: judge a unit completion at the grant of its last line, and take the
       specification's edge: the count is in the field at the first edge after the judging
       edge, and a packet applied at that edge reads the old value. Then give the window in
       port terms, as the lag of ``STATUS`` is given: a packet applied N or more core cycles
       after the lane edge that captures the last beat sees the count, unless the line is held
       by the reorder buffer or the rebuild unit. Before that the outcome is free. Derive N from
       the pass-through table.
     - bench run counts_read_window
     - Closed: the interface gives the edges and a free outcome at the ports, and the count is never lost. counts_read_window passes on seeds 1 to 3. The edge itself is not visible at the ports.
   * - G4
     - ``LANE_DROPPED`` field N has two events, unit dropped and member dropped, but the
       specification feeds each counter from one event register that steps it once. A faulty
       back-end sends on lane 2 a member completion whose member is not outstanding, then a
       four-beat completion with first and last bits and the tag of a free block. The member's
       last line is decided a cycle late, behind a store write, in the cycle in which the unit
       line, loaded from the line buffer, is granted. Field 2 steps by one where the interface
       says two. Neither document says what a clear and two counts at one edge leave.
     - medium
     - Planned RTL: two event registers per lane for ``LANE_DROPPED`` and a step of 0, 1 or 2
       that stops at 255, so 254 + 2 gives 255 and not 0. Interface: add the row "a clear and
       two counts at one edge: the field reads 2, the acknowledgement shows zero".
     - bench run counts_dropped_two_events
     - Closed: separate unit and member event registers and a step of up to two. counts_dropped_two_events passes on seeds 1 to 3; a clear at the edge of both drops was not arranged.
   * - G5
     - For a unit tag the interface defines "not outstanding" as "reorder block not waiting for
       data" (``awaiting``), which no port shows and which differs from the tags that the
       command port has sent. ``awaiting`` is set at the carve, whatever the lane, before the
       command leaves the port (a unit held by ``cmd_ready``, or a rebuild sub-read, whose block
       tag is never sent at all). It is cleared only when the block's final count is written to
       its status macro. With ``FAILED0`` set to rebuild sector 0 of a page, a host read of
       that sector takes block 0x00, and a faulty back-end sends a 32-beat completion with tag
       0x00 on lane 1. The engine writes it into block 0, and field 1 stays 0 although no
       command carried tag 0x00. A checker that follows the command port expects 1.
     - medium
     - Interface: define "outstanding" in port terms. A unit tag is outstanding from the carve
       of its unit (which can precede its command, and includes rebuild sub-reads and units of
       other lanes) until its eighth line is written. A member tag is outstanding from the hand-off
       of its read to the command port until its last line is written to the store, or until
       the answer to its lane's latest flush if the lane was reset. Say that completions in
       these windows are kept and not counted.
     - bench run counts_unissued_tag
     - Closed: the interface defines outstanding tags in port terms. counts_unissued_tag passes on seeds 1 to 3.
   * - G6
     - The rebuild unit takes the slot from tag bits [6:5] and the member from [3:0], and
       ignores bit 4. Tags 0x90 to 0x9F, 0xB0 to 0xBF, 0xD0 to 0xDF, and 0xF0 to 0xFF without
       the flush bit, are therefore taken as member tags. Slot 3 has member 3 outstanding (tag
       0xE3), and a faulty back-end sends a 256-beat completion with tag 0xF3 and sideband bit 4
       clear. It is XORed into slot 3, retires member 3 and is not counted. The real 0xE3
       completion that follows is dropped and counted. Lane transfers says that the engine
       drops a completion whose tag is not outstanding, and Commands says that no member tag
       takes 0xF0 to 0xFF, so a reader expects 0xF3 to be counted and 0xE3 kept.
     - medium
     - Interface: under Lane fault counts and Lane transfers, say that a member tag is read from
       bits [6:5] and [3:0] with bit 4 ignored (0xF3 without the flush bit is taken as 0xE3),
       and that a beat with the flush bit is a flush answer whatever its tag. Adding bit 4 to
       ``s1_drop`` would change the rebuild unit beyond the counts, so it is a separate change.
     - bench run counts_member_alias
     - Kept as stated in the interface: the rebuild unit ignores tag bit 4, which release 1.2 does; a fix would change the rebuild unit beyond the counts. counts_member_alias passes on seeds 1 to 3.
   * - G7
     - The table calls the registers RW1C, which usually means that a written 1 clears the bit
       it is written to, but here data bit N clears the whole field N. Software that clears what
       it has read by writing back the value reads ``LANE_FAILED`` as 0x00000005 (five on lane
       0) and writes 0x00000005, which clears lanes 0 and 2. The text says that write data bits
       [19:4] are ignored, but the decoder keeps only write data bits [19:0] (``head_data``),
       so bits [31:20] are not seen either. A clear by field bits could not reach field 3.
     - low
     - Interface: give the access as a write that clears by lane bit, defined under Lane fault
       counts, say that write data bits [31:4] are ignored, and say that writing back a value
       that was read does not clear that value. Keep the lane-bit rule, which fits the 20 bits
       that the decoder keeps.
     - bench run counts_clear_lane_bits
     - Closed: clear by lane bit, bits [31:4] ignored, with the warning in the interface. counts_clear_lane_bits passes on seeds 1 to 3.
   * - G8
     - A completion is counted at the line that carries the last bit, and the lane receiver
       closes a line only at every fourth beat from the first bit. A faulty 30-beat unit
       completion with the error bit and the last bit on beat 29, the second beat of line 7,
       closes no line with ``line_last``, and its last beat clears ``error_seen``. It is counted
       in neither register, although its unit is returned failed once the lane's next
       completion closes it. A completion with the last bit also on beat 15 and the error bit on
       beats 2 and 20 is counted twice in ``LANE_FAILED``. The requirement counts once per
       completion.
     - low
     - Interface: define a counted completion as the beats from a first bit to a last bit on
       the fourth beat of a line. Add rows: a last bit elsewhere ends no counted completion, and
       each last bit on a line boundary is counted. These counts serve to observe a faulty
       back-end, so the rows are needed even though a conforming one sends 32 or 256 beats.
     - bench run counts_short_completion
     - Closed: the counts are defined for whole-line completions. counts_short_completion passes on seeds 1 to 3; other framings are not sent.
   * - G9
     - A read of a count is applied once the earlier host reads have been carved, not once they
       have completed, but its acknowledgement is returned after their units. The host reads
       one sector on lane 1 and then ``LANE_FAILED``, and the completion arrives with the error
       bit after the packet has been applied. The acknowledgement follows the failed unit on
       the return port but shows field 1 without it. Lane fault counts does not warn of this.
     - low
     - Interface: add under Lane fault counts that a read shows the completions judged before
       it is applied, not those of the units returned ahead of its acknowledgement. To include
       a unit's completion, send the read after that unit's last line has been returned.
     - bench run counts_read_order
     - Closed: the interface says where a read is applied and how to be sure of a count. counts_read_order passes on seeds 1 to 3.
