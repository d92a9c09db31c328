Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below was shown with a failing case, and the plan was
fixed. Bench runs are named by their testbench run names, and flow runs by their record in
``runs/``. The bench and the flow are being built, so no covering test has run yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 12 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With 32 tracker entries and an entry per unit, only 16 KiB are in flight, which the
       return path empties in 410 core cycles, so healthy reads are held below full rate.
     - high
     - Only sub-reads take tracker entries. Healthy units take a reorder block only.
     - bench run r1
     - in RTL, not run yet
   * - R2
     - Four lanes of members bring 40 bytes per core cycle, and each member byte needs a read
       and a write of the 64-byte rebuild store.
     - high
     - Intake capped at 32 bytes per cycle less read-back, first member written plainly,
       member reads paced by ``MEMBER_LIMIT``
     - bench run mix
     - in RTL, not run yet
   * - R3
     - Two reads on one channel complete out of order, and per-channel block queues freed in
       host order leave a block both in use and free, so it is handed out twice.
     - high
     - Blocks are taken when the command is sent and linked in host order into one return queue, and freed
       at its head.
     - bench run r3
     - in RTL, not run yet
   * - R4
     - A rebuild sub-read joins a page slot after its completion event, and waits forever or
       reads back another stripe after the slot is reused.
     - high
     - Slot done state, a join on a done slot goes to read-back, slot freed when its join
       count is zero, join and event in one stage
     - bench run r4, tracker pipeline model
     - in RTL, not run yet
   * - R5
     - Two single-port fill-count macros need about 1.25 accesses per cycle, and the return
       rate falls to about 80%.
     - medium
     - Fill count of a block being written kept in registers and written once, streamer
       follows line writes, macros split by the low block bit
     - bench run workload
     - in RTL, not run yet
   * - L1
     - A lane reset at beat 13 of a unit leaves its block short and hangs the return stream,
       or joins the next unit's beats to the partial line with good status.
     - high
     - Lane reset reaches the core as an abort, partial line dropped, waiting units and slots
       completed in host order with error status
     - bench run l1
     - in RTL, not run yet
   * - L2
     - Across a lane reset, flushed entries lose their credits, the Gray count jumps by
       several bits, or a beat in the first cycle after reset is dropped.
     - high
     - Back-end credit receiver reset by the lane reset, credits granted one per core cycle
       after the core sees the lane out of reset
     - bench runs l2, reset_min
     - in RTL, not run yet
   * - L3
     - As R4, found separately.
     - high
     - As R4
     - bench run r4
     - in RTL, not run yet
   * - L4
     - A unit read and a member read of the same die and page have the same header, so the
       sector is XORed twice and the unit never completes.
     - high
     - Each command carries an 8-bit tag echoed in its completion, and matching is by tag.
     - bench run l4
     - in RTL, not run yet
   * - L5
     - With the test enable held at 1 the timer passes no edge through a clock gate, so the
       flow leaves shift paths behind gates unrepaired.
     - medium
     - Gate test enable is ``scan_en``, and the flow sets only ``scan_mode`` by case analysis.
     - sign-off shift mode hold at FF
     - in RTL and constraints, not run yet
   * - B1
     - Thirty-two macros need at least 155 um of the west edge against 120 um for the return
       pins, and cover the request, command and credit pins.
     - medium
     - Array in the south 165 um as facing slice pairs, control logic east of it, pin spans
       set by the floorplan in the frozen order
     - placed floorplan (runs/)
     - not built yet
   * - B2
     - One stripe page of 16 needs 1,920 store cycles against 1,536 cycles of lane data.
     - medium
     - As R2
     - bench run mix
     - in RTL, not run yet

Review of the reset and timing changes
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 12 10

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
     - bench runs resets, l1, l2
     - in RTL, not run yet
   * - C2
     - A member overtakes the first member of its slot at a line, and the plain write of the
       first member erases it.
     - high
     - A written bit per line per slot. The first arrival writes plainly, and later ones
       accumulate.
     - bench run mix with unequal lane pace, r4
     - in RTL, not run yet
   * - C3
     - ``core_rst_n`` alone clears the credit count that the back-end still holds, so the
       FIFO overflows or the lane hangs.
     - high
     - Only ``laneN_rst_n`` clears FIFO pointers and credits. The FIFO keeps capturing during
       a core reset, and the old beats are drained, discarded and credited afterwards.
     - bench runs resets, reset_min
     - in RTL, not run yet
   * - C4
     - A lane reset asserts asynchronously into core-side registers, and the write pointer
       clears while the core reads it.
     - high
     - Core-side lane reset synchronized on assert and release. Write pointer cleared after a
       handshake with the read side.
     - bench run reset_min, sign-off crossings check
     - in RTL, not run yet
   * - C5
     - Macro clocks 50 ps early use up most of the 60 ps skew, and the plan charges the cost
       to the read path, which in fact gains from it.
     - medium
     - Offset of about 20 ps within the skew limit, delay cells at the macro inputs, both
       charged to the address and write-data paths
     - clock tree skew report, sign-off hold at FF
     - not built yet
