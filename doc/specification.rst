Cross-die copy recovery engine
==============================

The engine sits between the host read path and the flash back-end of the SSD controller, and
serves all 16 NAND channels. It takes host reads and configuration packets on the request
port, sends flash commands on the command port, receives flash data on four forwarded-clock
lanes, rebuilds or forwards it, and returns 512-byte units to the host in host order at
64 bytes per core cycle. When a whole plane has failed, a host read that touches the plane is
split into 512-byte sub-reads, each of which is a plain read, a soft-decode read or a
die-parity rebuild. The design is one flat level, ``cre``. The ports, registers and formats
are specified in the interface description, and this document describes how the engine
produces them.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Module
     - Contents
   * - Lane receiver (4)
     - ``cre_lane_rx``
     - 144-bit capture bank on ``rx_clkN``, 16-entry elastic FIFO with Gray pointers and
       two-flop synchronizers, credit counter, line assembler with a line buffer and a line
       output register
   * - Request decoder
     - ``cre_request``
     - Request skid buffer, configuration registers and acknowledgements, host read decode
   * - Splitter
     - ``cre_splitter``
     - Classifies each host read, carves it into units in host order, reserves a reorder
       block, a tracker entry and a page slot, and issues the commands
   * - Sub-read tracker
     - ``cre_tracker``
     - ``TRACKER_ENTRIES`` entries, a match stage and a select-and-update stage
   * - Rebuild unit
     - ``cre_rebuild``
     - Four page slots in eight 256x64 macros, XOR accumulation of members, read-back
   * - Reorder buffer
     - ``cre_reorder``
     - 32 data macros in four groups, four descriptor macros, free list and return queue
   * - Return streamer
     - ``cre_streamer``
     - Walks the return queue in host order, selects the group, inserts acknowledgements,
       drives ``ret_*`` through a three-entry queue, a skid register and the port register

SRAMs, clock gates, clock and reset multiplexers and synchronizers are used only through the
wrappers ``cre_sram_256x64``, ``cre_sram_64x28``, ``cre_clock_gate``, ``cre_clock_mux``,
``cre_reset_mux``, ``cre_sync`` and ``cre_reset_sync``. The wrappers of both macros carry
behavioural models written for the project, because the platform's model of the 256x64 macro ORs
each write into the old word and the 64x28 macro has no model. Both multiplexer wrappers are
built from kit cells (an inverter and an AO22). Synthesis builds a behavioural multiplexer as a
hazard-free gate whose consensus term leaves a path from the test input while ``scan_mode`` is
low.

A host read enters the request decoder and goes to the splitter, which compares it with the
failed-plane entries and carves it into one unit per sector. The splitter takes a block from
the free list for each unit and appends it to the return queue in host order, so each unit
owns its buffer space from command to return and the buffer cannot deadlock. A sub-read also
takes a tracker entry. Healthy units take none, so the entry count bounds the outstanding
sub-reads only, not the return rate. A unit read or soft-decode read is issued as one command.
A rebuild sub-read takes or joins a page slot, whose member page reads the splitter issues
separately.

A completion arrives on one lane as consecutive beats. The lane receiver packs four beats
into a line, and the line router sends unit lines to the reorder buffer (the tag names the
block) and member lines to the rebuild unit (the tag names the slot and member). When a unit's
last line is written, its completion event goes to the tracker, which frees the entry of a
sub-read. When a page slot has all its members, its event goes to the tracker, which hands each
waiting rebuild sub-read to read-back. Read-back copies the rebuilt sector from the slot into
the sub-read's block. The streamer returns blocks from the head of the return queue, line by
line, as soon as each line has been written.

Commands are arbitrated in the order flush, member page read, unit read. Every command to a
lane waits while that lane has a flush to send or a flush answer pending. A unit for such a lane
stops the carving in host order, and a member page read for it holds back the member reads
behind it.

Memories
--------

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer is one memory of 128 blocks of 512 bytes (64 KiB), carved into linked
blocks with a free list and queue pointers as in the buffer manager of *Design of High Speed
Link Buffer for HDLC Processor*, section IV, and *2-Level FIFO Architecture Design for Switch
Fabrics in Network-on-Chip*, section III. It is built from 32 macros of 256x64 in four groups
of eight. Each group is eight macros side by side, 512 bits wide, so one access moves one
64-byte line. Line l of block b is stored in group (b + l) mod 4 at word {b, l[2]}, so the
lines of a block rotate through the groups and accesses spread evenly over them.

Each group macro does one access per cycle. Within a group, the four lanes' line writes come
first (round-robin between lanes), then rebuild read-back, then streamer reads. A lane's line
waits at most three core cycles for its group, while its next line takes 6.4 core cycles to
arrive and its assembler holds two lines, so a group conflict does not stall a lane.

Descriptor macros
~~~~~~~~~~~~~~~~~

Four 64x28 macros hold the block descriptors. Two hold the links (the next block in the free
list or in the return queue, with the unit's host tag, last-unit flag, kind, lane and reset
count), and two hold the fill counts and status. Each pair is split by the block's low address
bit. The free list and the return queue each have a head and a tail pointer in registers. After
reset the blocks are handed out in address order before the linked part of the free list is
used, so the link macros need no initialization.

The fill count of a block that is being written is kept in registers (one agent per writer)
and written to its status macro once, when the block is final. The streamer reads the count of
the head unit from these registers while the block is being written and from the macro
otherwise, so it can start a block before the last line is written. This keeps the status
macros at less than one access per cycle.

Rebuild store
~~~~~~~~~~~~~

The rebuild store is eight 256x64 macros side by side, 64 bytes per access. It holds four page
slots of 4 KiB, and word {slot, line} holds line 0 to 63 of a slot. Each slot has one written
bit per line, cleared when the slot is allocated. The first member line to arrive at a line
writes it plainly and sets the bit, and later member lines read, XOR and write it back. The
members may therefore arrive in any order. The accumulate pipeline is read, register, XOR and
write, and forwards the word being written to a following member line of the same word.

Sub-read tracker
----------------

The tracker holds ``TRACKER_ENTRIES`` entries, each with a block pointer, lane, kind, page slot
and sector, and valid, due and failed bits. The entries are arranged in groups of 16, and every
input is copied once per group before the compare. The entry count is the size within the
allowed 32 to 128 whose trial synthesis of the whole block came nearest to 80,000 cells, which
is 64. It bounds the outstanding sub-reads only, because healthy units take no entry, and the
back-end latency that it supports is derived under Buffer and latency.

=======  ======================================
Entries  Cells with the 44 macros, trial synthesis
=======  ======================================
32       77,388
64       78,977
128      85,822
=======  ======================================

The synthesis of the RTL as it now stands gives 79,168 cells at 64 entries.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Operation
     - Cycles
     - Work
   * - Allocation
     - 2
     - The carve loads the allocation register with the lowest entry that the search found
       free, and the entry is written from it in the next cycle. The search is registered in
       two stages, so the next allocation waits three settle cycles for it to see the new
       table.
   * - Unit completion
     - 3
     - The tag and lane are registered, the match vector is registered, and every matching
       entry is freed. A completion is accepted in every cycle.
   * - Slot event
     - 3
     - The slot is registered, its waiting entries are matched, and all of them are marked
       due (and failed if the slot failed) in one cycle, which is also the event handshake.
   * - Select
     - 2
     - The lowest due entry of each group is registered. In the next cycle the lowest group
       wins, its entry is freed and the sub-read goes to the read-back or the fail output.
   * - Lane abort
     - 2
     - The abort is registered, and the plain and soft-decode entries of the lane are freed.
       Such an entry written in that cycle is written free.

The tracker has the following stalls.

* A new select starts only when the previous one has finished and the read-back and fail
  outputs are both empty. At most one sub-read leaves every three cycles, so a slot event
  with k waiting entries releases them over at least 3k cycles. Unit completions are matched
  meanwhile.
* After an allocation the tracker is not ready for three cycles, so sub-reads are carved at
  most once every four cycles. An entry freed in one cycle can be allocated from the third
  cycle after it. Healthy units take no entry and are not slowed.
* After the marking cycle of an event the rebuild unit presents no event for one cycle, so
  events are marked at most once every four cycles.

A rebuild sub-read that joins a slot reads the slot's done and failed bits when its entry is
written, a cycle after the carve. If either is set, the entry is due at once, and otherwise it
waits for the slot's event. Every join must be either in the event's match or due on entry. The
rebuild unit sets the done or failed bit before it presents the event, and the tracker matches
the event no earlier than two cycles after the bit is set. An entry written before the bit is
set is therefore valid at the match, and an entry written later is due on entry.

The rebuild unit counts a join in the cycle after the carve. A slot is freed when it is done or
failed, its join count is zero, all its member reads have been issued and none is outstanding,
and no event of it is pending. It is also kept while a read-back of it is active, while a join
for it is held and while the carve's lookup hits it. A joined sub-read leaves the slot when the
rebuild unit accepts its read-back, or when its failure has been accepted.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Tree targets
   * - ``core_clk``
     - 0.6944 ns
     - 21 ps
     - 8 ps
     - Insertion at most 380 ps, skew at most 60 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.1111 ns
     - 33 ps
     - 8 ps
     - Insertion at most 150 ps to the capture bank, spread within the lane at most 25 ps
   * - ``scan_clk``
     - 10 ns
     - 300 ps
     - 8 ps
     - Shift only

The five functional clocks are asynchronous to each other. Each root has a ``cre_clock_mux``
after its port that selects ``scan_clk`` when ``scan_mode`` is high. A lane crosses to the core
only through its FIFO (Gray pointers into two-flop synchronizers, data held until its pointer
is seen) and through two-flop synchronizers on level signals (the lane reset, the stop
handshake).

Each domain has a ``cre_reset_sync`` (asynchronous assert, synchronous release, two flops, left
out of the scan chains). Its output passes through a ``cre_reset_mux``, which takes the reset
port instead while ``scan_mode`` is high. All other registers reset synchronously, since ASAP7
scan flops have no asynchronous reset. The lane reset reaches the core side through a
``cre_sync``, so it is synchronized on both assert and release and does not reset a core
register asynchronously. A ``cre_reset_mux`` of its own takes ``laneN_rst_n`` directly while
``scan_mode`` is high.

The core reset also has a synchronously asserted copy. The output of the core reset
synchronizer passes through a further ``cre_sync`` on ``core_clk``, so the copy rises at the
second or third core edge after ``core_rst_n`` falls and falls two core edges after the core
reset ends. Only the lane state that the core reset does not clear uses the copy (see Core reset
alone).

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` clears the request decoder, the configuration, the splitter, the tracker, the
rebuild unit, the reorder buffer and the streamer, and sets the flush pending state of all
lanes. The reset synchronizer's output rises as soon as ``core_rst_n`` falls, and it gates
``req_ready``, ``cmd_valid``, ``ret_valid`` and the credit steps. The path from ``core_rst_n``
to these pins is bounded by a ``set_max_delay`` of one core period (694.4 ps), which gives the
window stated in the interface description. The path runs through the synchronizer's clear, so
the functional constraints set the timer's clear and preset arcs. Less the output budgets, the
bounds are 384.4 ps to ``req_ready``, 364.4 ps to ``cmd_valid`` and 414.4 ps to ``ret_valid``,
and on final-41 the paths arrive at 341.4, 329.9 and 331.9 ps at SS (``reset_window.rpt`` of
the final reports).

The core reset does not clear a lane's FIFO pointers, credit limit or credit count. The
back-end's credit receiver sees only the lane reset, so clearing the credit count under the
core reset alone would break the count that both sides keep. During the core reset the FIFO
keeps capturing the beats already credited and no further credit is granted. A lane's reset
count is cleared at each core edge at which the lane reset's synchronized copy and the
synchronous copy of the core reset are both asserted, as at power-up. The copies lag their
pins, so a lane reset that falls before the second core edge after ``core_rst_n`` is released
still clears the count. No unit is issued by then, because ``req_ready`` is still low. No reset
clears the flush sequence.

A register that the core reset clears can take the reset's asynchronous assertion, because the
reset clears it at the following edges. The lane state that outlives the core reset must not,
since an assertion close to a clock edge could leave a partly updated value in it. This state
is guarded as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Lane state
     - Guard against the asynchronous assertion
   * - Read pointer
     - Reads stop while the synchronous copy of the core reset is asserted. They stop at the
       second or third core edge after ``core_rst_n`` falls, and resume two core cycles after
       the core reset ends.
   * - Credit limit
     - Loaded from the read pointer on each read, so it stops with the reads.
   * - Credit count
     - Each step changes one Gray bit of the count and nothing else. The core reset closes the
       step as soon as ``core_rst_n`` falls, so an assertion close to an edge leaves the old or
       the new count.
   * - Reset count
     - Cleared on the synchronous copy. Its steps come from the lane's abort alone, which the
       core reset does not gate.
   * - Flush sequence
     - Never cleared. It steps at the edge at which a flush of its lane is held in the command
       port register with ``cmd_ready`` high, and its four bits sample only registers and
       ``cmd_ready``, never the reset.

The beats read before the reads stop are discarded, because the core reset clears the valid bit
of the beat register. The credit steps resume when the core reset ends. The reads resume two
core cycles later, and the beats left in the FIFO are read, discarded under the pending flush
and credited again.

Lane reset alone
~~~~~~~~~~~~~~~~

``laneN_rst_n`` asserts the lane-side reset synchronizer at once, which stops the capture bank
from writing the FIFO. On the core side the synchronized reset forces the read side into a
stopped state, clears the read pointer, the credit limit, the credit count and the assembler,
and raises an abort. The lane-side write pointer is cleared only while the synchronized stop
state is seen in the lane domain, and an acknowledgement returns through a synchronizer before
the read side starts again. The read side therefore does not see the write pointer jump. The
credit count then steps once per core cycle to grant 15 credits, and no beat can arrive before
that.

The core side sees ``laneN_rst_n`` through a two-flop synchronizer on ``core_clk``, up to three
core edges after the fall. The credit count can still step at those edges, and the back-end's
credit receiver, already in reset, ignores the steps. The splitter can still pass commands for
the lane to the command port until the end of the abort cycle, the first cycle in which the core
sees the reset. The commands for the lane that the port then holds, in its port register or
skid register, are sent ahead of the lane's flush as soon as ``cmd_ready`` allows, however long
the back-end holds the port back. They count as issued before the reset.

Units in flight on a reset lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abort increments the lane's 4-bit reset count and gives the lane a flush to send. Commands
held at the command port fail like those already sent. Their units have recorded the old reset
count and fail through it, and a member read among them fails its slot and stays outstanding
until the flush answer. The tracker frees the entries of plain and soft-decode sub-reads on the
lane. The lane receiver drops its partial line and the whole lines still waiting in its line
buffer and line output register. The unit whose transfer was cut off is closed with the count
of lines written to its block and marked in error. A unit on the lane that has received no line
is failed when it reaches the head of the return queue, by comparing the reset count recorded
when it was sent with the current one. A page slot with a member outstanding on the lane
fails, and its rebuild sub-reads fail with it. Failed units are returned in host order with
their missing lines as zeros and the error bit on the last line.

A rebuild sub-read of a page whose slot has failed allocates a new slot and never joins the
failed one, so a read issued after a reset is not failed by it. Each page has at most one live
slot.

Flush barrier
~~~~~~~~~~~~~

A reset leaves the back-end free to complete transfers that it owed before the reset, and
their tags may have been issued again. After each ``laneN_rst_n`` the lane therefore has a
flush to send and a flush pending, and after ``core_rst_n`` every lane has both, because the
back-end and the lane FIFOs keep the completions of commands that the core reset forgot. The
flush command follows the commands that the command port holds for the lane and precedes any
other command to it. The flush to send is cleared when the flush command is accepted. While a
lane has a flush to send or a flush pending, it receives no other command, and while it has a
flush pending every beat on it except the answer to its latest flush is discarded.

Each lane keeps a 4-bit flush sequence, which advances by one with each flush sent on the lane.
A flush command carries the tag {4'hF, sequence}, and the back-end echoes that tag in its
answer. A flush is sent at the edge at which the command port register holds it with
``cmd_ready`` high. That includes the first edge of a core reset, at which the transfer can
still complete at the pins, and the second, because the port register can take the reset one
edge after ``cmd_valid`` does: at the second edge it can hold a flush that it took at the first.
The port register is empty from the third edge of the reset on, so a flush that the reset
discards in the skid register, or in the port register with ``cmd_ready`` low, leaves the
sequence as it was, and a core reset counts at most one such flush of each lane. A lane's next flush waits while the skid or
port register holds one of the lane's flushes, so every flush carries the sequence that its
predecessor stepped. No reset clears the sequence, because the back-end may still owe the
answer to any flush sent before a reset of the core, the lane or both, and only a flush whose
answer is still owed after 16 more flushes on its lane is outside the interface. Its value
after power-up is arbitrary. Sending a flush leaves the lane's flush pending until the answer
with that flush's tag arrives. A flush answer with any other tag answers an earlier flush, and
it is dropped as stale.

The flush is a barrier on its lane. The back-end sends the answer after every completion of a
command issued earlier on that lane and before any completion of a command issued later, and a
transfer that a lane reset cuts off is never resumed. The answer to the latest flush therefore
follows every completion that the lane still owed, and no later completion can carry a tag
that has been issued again. An earlier answer bounds only the commands issued before its own
flush, so the lane never opens on it.

A member read on a reset lane stays outstanding until it completes or the answer to the lane's
latest flush arrives, so its slot and tag are not reused before then. The block of a failed unit
is also withheld until that answer. This rule is kept as a margin. It only delays the return
stream and is not needed for data integrity, because every beat on the lane is discarded until
the answer. With the barrier, a conforming back-end never sends a completion whose tag is not
outstanding. The engine drops such a completion, which guards against a faulty back-end only and
does not protect a tag that has been issued again.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum length of each reset is the time that it must be held to clear the clock
domains, pipelines and handshakes behind it.

========================================================================================  ===========  ============
``core_rst_n`` must cover                                                                 Core cycles  ns
========================================================================================  ===========  ============
Synchronous clear of the core registers behind the reset synchronizer                     1            0.69
Lane reset and core reset copy synchronized, then reset count cleared                     4            2.78
Free-entry search and status counts settled from the cleared tracker                      3            2.08
Longest of these, against the minimum of 8 cycles                                         4 of 8       2.78 of 5.56
========================================================================================  ===========  ============

=====================================================================  ======  ====
``laneN_rst_n`` must cover                                             Cycles  ns
=====================================================================  ======  ====
Lane reset seen by the core (wait for an edge, two-flop synchronizer)  3 core  2.08
Stop state registered on the core side                                 1 core  0.69
Stop state seen in the lane domain (wait for an edge, two flops)       3 rx    3.33
Write pointer cleared                                                  1 rx    1.11
Total, against the minimum of 10 rx cycles (11.1 ns)                   6.5 rx  7.22
=====================================================================  ======  ====

The lane reset thus leaves the lane side with its write pointer at zero, and 3.5 lane cycles of
margin (3.9 ns) cover the bound of one core period (694.4 ps) on the reset input. At power-up
the lane reset and the synchronous copy of the core reset pass their two-flop synchronizers
side by side (three core edges with the wait), and the reset count is cleared at the next edge.
The core reset has four cycles of margin.

Modes
-----

``func`` is the mission mode. ``shift`` holds ``scan_mode`` and ``scan_en`` at 1. Every
register is then clocked by ``scan_clk`` and shifts through 16 chains of equal length (within
one register) from ``scan_in[i]`` to ``scan_out[i]``. A chain that passes from one clock root
to another does so through a lockup latch. The macros' chip enables are held low while ``scan_en`` is high, and
the test enable of each clock gate is ``scan_en``.

The flow's constraints set only ``scan_mode`` by case analysis and leave ``scan_en`` free. With
the test enable held at 1 the timer passes no clock edge through a gate, so the chain links
behind clock gates would stay untimed and unrepaired during the flow. The sign-off ``shift``
mode holds both signals.

Sizes and margins
-----------------

Pass-through
~~~~~~~~~~~~

A healthy unit that is next in order has its first 64 bytes at the return pins within 14 core
cycles of the lane edge that captures their last beat. The count below gives at most 12.6
cycles, of which one is a synchronizer edge lost to metastability. The testbench measures 11.0
to 11.8 cycles over its twelve runs (commit 298747d).

=========================================================  ===========
Step                                                       Core cycles
=========================================================  ===========
FIFO write and write-pointer update on the next lane edge  1.6
Wait for a core edge, two-flop synchronizer, lost edge     3
FIFO read into the beat register                           1
Line closed into the line output register                  1
Write registers of the reorder group                       1
Macro write, fill count seen at the head of the queue      1
Streamer read address register                             1
Macro read                                                 1
Group select into the return register                      1
Port register at the pins                                  1
Total, against 14                                          12.6
=========================================================  ===========

With the port idle the return queue and the skid register are empty, and the line passes from
the return register straight into the port register.

Credit loop
~~~~~~~~~~~

The credit count and the credit limit are both held in Gray code. The limit is the read pointer
less one, loaded on each FIFO read, and the count steps once per core cycle towards it, one bit
at a time, while the lane is up and the core reset is not asserted. A lane reset sets the count
to zero and the limit to 15 (read pointer 0 less one), so the count grants 15 credits and then
one more for each entry read. No separate count of owed credit is kept.

The credit count must return a credit before the back-end runs out of its 15, or the lane
idles. The loop below assumes a two-flop synchronizer and a one-cycle send decision in the
back-end.

==========================================================  ===========  ===========
Step                                                        Lane cycles  Core cycles
==========================================================  ===========  ===========
Beat launched, captured, written into the FIFO              2
Write pointer synchronized into the core (wait, two flops)               3
Entry read, credit limit loaded                                          1
Credit count flops updated, which drive the pins                         1
Credit synchronized in the back-end (wait, two flops)       3
Next beat launched                                          1
Round trip (6 lane cycles and 5 core cycles, 10.1 ns)       9.1          14.6
==========================================================  ===========  ===========

Fifteen beats last 15 lane cycles (24 core cycles), so the lane sends back to back with 5.9
lane cycles (6.5 ns) of slack. The core reads one entry per core cycle, 1.6 times the lane
rate, so the FIFO stays nearly empty while the assembler is free. At most 15 beats are
outstanding, so the 16-entry FIFO does not fill and a full pointer cannot be mistaken for an
empty one.

Buffer and latency
~~~~~~~~~~~~~~~~~~

Four lanes bring 4 x 16 bytes per lane cycle, which is 40 bytes per core cycle. A unit holds
its 512-byte block from its command to the return of its last line, so the 64 KiB buffer
covers 65,536 / 40 = 1,638 core cycles (1.14 us) from command to return at full rate. Full rate
therefore needs a back-end latency, from command to last beat, below 1.14 us less the
pass-through.

A sub-read holds its tracker entry through its issue, the back-end latency, the pass-through to
its last line, its completion and the reallocation of the entry, which add about 20 core cycles
to the back-end latency. The 64 entries hold 32 KiB of sub-reads, which the four lanes bring in
32,768 / 40 = 819 core cycles at full rate, so every entry must be free again within 819 cycles.
Traffic of sub-reads alone therefore runs at full lane rate only up to about 800 core cycles
(0.56 us) of back-end latency. Beyond that its rate falls with the life of an entry, to about
56% of the lane rate at 1.0 us. Healthy units take no entry and are not affected.

Rebuild intake
~~~~~~~~~~~~~~

A lane carries 16 bytes per lane cycle, 10 bytes per core cycle. The rebuild store does one
64-byte access per cycle. Each member line takes a read and a write, and the accumulate
pipeline takes one member line each two cycles, so member intake is capped at 32 bytes per
core cycle less read-back. For a stripe of 16, one stripe page has 15 member pages of 64 lines
(60 KiB), which take 1,920 store cycles. Each read-back of a sector takes 8 more. Every rebuild
sub-read that joins a slot is read back separately, so a sector that is read twice while its
page is rebuilt is read back twice.

======================  ============  ===========================
Read-backs per slot     Store cycles  Member intake (bytes/cycle)
======================  ============  ===========================
8 (each sector once)    1,984         31.0
16 (each sector twice)  2,048         30.0
24 (three times)        2,112         29.1
======================  ============  ===========================

The splitter keeps at most ``MEMBER_LIMIT`` member page reads in flight, and issues the
members of one slot in channel order. With four reads in flight, the reads of two slots could
overlap on four lanes (40 bytes per cycle), over the store's rate. The reset value of 3 keeps
member traffic on three lanes or fewer (30 bytes per cycle). With up to 8 read-backs per slot
no lane is then stalled by member intake. At 16 the store keeps up with no margin, and with
more the member lanes are slowed by the credits to the store's rate, as member traffic on four
lanes always is. The rebuild runs of the testbench report the member rate
(``rebuild_bytes_per_cycle``) as a separate figure.

Timing plan
-----------

Corners are SS (0.63 V, 100 C) with 5% OCV for setup, and SS and FF for hold, in both modes.
The macros have a typical view only and carry a 10% derate, so the reorder read takes
0.218 x 1.10 = 0.240 ns from clock to output.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Plan
   * - Reorder read, group select, return register
     - 694 - 21 - 240 = 433 ps for the 4:1 group select, wire and register setup. The select
       and the return register bits sit beside the macros that feed them.
   * - Macro inputs
     - The macros need 50 ps of hold (55 ps derated) and 8 ps of uncertainty. Their clock pins
       are aimed about 44 ps ahead of the earliest register that drives them at FF, which with
       about 20 ps of clock-to-output and wire gives that hold without delay cells. The lead is
       charged to the setup of the address and write-data paths. The read path does not count
       on it. The lead reached in layout is given under Layout.
   * - Tracker match
     - The completion tag is registered and copied per group of 16 entries before the
       compare, so each copy drives 16 comparators.
   * - Tracker select
     - Lowest due entry per group registered, then the lowest group, over two cycles
   * - Rebuild accumulate
     - Read, register, XOR, write, with forwarding for back-to-back members to one word
   * - Lane FIFO read
     - 16:1 read multiplexer into a core register
   * - Core ports
     - Every ``*_ready`` input and ``*_valid`` output passes through a skid register.
       ``ret_ready`` loads only the port register and the two valid flags.
   * - Lane capture
     - Setup slack is 1,111 - 560 - 33 = 518 ps less the flop setup and less d, and hold
       slack is 420 - 8 = 412 ps less the flop hold and plus d, where d is the data pin-to-D
       delay minus the clock pin-to-CK delay. The span of d over the 144 flops of a lane must
       stay within 70 ps at SS and FF.

Flops, clock buffers and most logic use LVT. SLVT is used only where a path needs it, at most
32% of cells.

Floorplan
---------

The core is a rectangle with the west edge (height) to depth between 1:1 and 1.4:1, aimed at
1.2:1. Utilization counts standard cells and macros over the core area and starts at 62%, so
the core area is (macro area + cell area) / 0.62. The estimate of this plan is 40 x 702 um2 +
4 x 88 um2 = 28,400 um2 of macros and about 16,000 um2 of cells, which gives
44,400 / 0.62 = 71,600 um2, or about 293 um high by 244 um deep at 1.2:1. The flow computed the
core from the synthesized netlist in the same way until the RTL freeze, which froze the outline
that it gave (section Layout). Since then the outline is a setting of the flow, and a smaller
netlist, such as release 1.1's with clock gates, starts below 62% (60.1%).

* A band along the west edge holds each lane's capture bank beside its pins, the credit
  registers, and the command, request and return port registers.
* The south part, from the south edge to about 170 um, holds the 32 reorder macros as eight
  bit slices in two rows of four, from 10 um to about 192 um east of the core edge. Slice k
  holds macro k of each group (bits 64k to 64k+63) as a block of two facing pairs, with its
  4:1 group select and 64 return register bits in the 12 um channel between them, so no
  select path crosses the array. The return pins spread along the array's west side.
* East of the array lie the tracker, the splitter, the request decoder and the descriptor
  macros. Only the command and request skid registers sit in the west band by their pins.
* The north part holds the lane FIFOs east of their capture banks, then the eight rebuild
  macros as two blocks of four in the north-east corner.

Macro pins face the logic they serve, with routing channels at each pin edge. The pin order on
the west edge is frozen, and the floorplan sets the span of each interface so that the return
pins lie along the reorder array and each lane's pins along its capture bank. Pins alternate
between M4 and M6.

Clocking
~~~~~~~~

The core clock is a designed structure, because a stock tree misses the 380 ps insertion
target at this size. Its root multiplexer on the south edge feeds a trunk to the middle of the
registers and four register branches from there, each a line of buffers at most 150 um apart.
Sixteen taps serve the registers at large and sixteen more the registers on the core's port
paths, each tap with a small tree of its own; the port taps' lines start from a driver of their
own at the nearest branch point. The register taps are padded until the latest register of each
is at or below the latest register of the slowest tap, which sets the insertion delay, and the
port taps to the register taps' mean, from which the port budgets count. On the extracted wires of the routed design, before the shift hold repair, a tap
that came out more than half a pad step after the taps' median loses pads down to it.

Since release 1.1 most enabled registers sit behind clock gates that synthesis infers from their
enables (1,032 gates in final-41, ``ICGx6p67DC_ASAP7_75t_SL``, up to 16 registers each). The
gates of one enable are interchangeable, so the layout pools their registers, splits them again
by place and puts each gate among its own, with a copy of the gate where a share would span more
than 40 um. A gate drives its registers without a tree, in the place of a leaf buffer, and hangs
in its tap's tree; when sinks are split into branches and taps, a gate counts as its registers.
Each gate's test enable is ``scan_en``, so that shift clocks every register.

The macros have four branches of their own from the root end of the trunk, and each macro's clock
pin a padded line of its own with a buffer beside the pin. Since release 1.2 each macro is set
about 44 ps ahead of the earliest arrival at the registers that drive its inputs, at the fast
corner, where its hold binds, so that the lead gives the macro's hold and no delay cell is needed
at its inputs. Its line carries more wire than the register trees, so it leads by about 20 ps
more at the slow corner. The lead is useful skew on purpose: the core's skew target applies
among its registers, and the setup of the macros' address and write-data paths pays the lead out
of its margin (94.0 ps or more at SS in final-41, by the flow's timing).

Each lane clock is a short spine from its pin through its root multiplexer. The spine drives a
capture trunk, whose pads delay the lane's four capture taps alike to about 138 ps, a tap beside
the FIFO's sixteen entry clock gates and a small tree for the lane's other registers (pointers,
handshakes, the reset synchronizer, the lockup latches, and the register clock gates of the
line and slot registers). The entry gates are drawn together at the middle of the FIFO, since
each entry's registers spread over the whole FIFO, and each drives a driver and sixteen leaf
buffers. The lane's other registers are still clocked up to about 70 ps after the capture bank
at SS (final-39), so the capture banks are listed in the sign-off configuration as registers
clocked apart for pin timing. The kit cells of the root multiplexers are sized up to the AO22x2
SLVT cell, and the entry clock gates to ``ICGx5_ASAP7_75t_SL``, in the layout. Each root
multiplexer's select has a buffer of its own beside it, which drives the select pin and the
select inverter, itself moved beside the multiplexer and sized to INVx3. ``scan_mode`` is static
in both modes, but the sign-off's timer gives the multiplexer's output the slew of its slowest
input edge, so the select's edges are kept no slower than the clock's.

The scan chains are stitched once the trees stand. Each root's registers are grouped by leaf
buffer, and the chain walks from each group to the nearest one left, with a penalty for a group
under another tap or gate or clocked later, so that a link seldom crosses a difference in clock
arrival. A lockup latch sits wherever a chain passes from one root to another.

Power
~~~~~

Signals route on M1 to M7, and M8 and M9 carry only the power grid. Straps over the macros on
M5 and above reach their M4 supply pins. Static IR drop must stay within 2.5% per rail at the
workload's power, with 2.0 mW for each 256x64 macro and 0.4 mW for each 64x28 macro, which is
40 x 2.0 + 4 x 0.4 = 81.6 mW for the macros.

The grid has rails on M1 and M2, M5 straps at a 2.7 um pitch and M6 straps at 5.4 um, joined by
via stacks, M7 straps 0.544 um wide at 5.4 um (rule M7.W.2 allows at most 0.64 um), and a mesh
of M8 and M9 straps 1.6 um wide at 10.8 um.
Every M9 strap is a block pin over the full height of the core. Over each macro, M6 straps at
2.7 um join the M5 straps on its M4 supply rails to the M7 mesh. The sign-off charges each macro
its Liberty clock power (3.87 mW at 1.44 GHz) on top of the figures above, 258 mW for the 44
macros, so the grid carries 323 mW in all at release 1.2 (signoff-9; 323 mW at release 1.1 and
338 mW at release 1.0), with a static drop of 1.79% on VDD and 1.22% on VSS.

Layout
~~~~~~

The figures come from the layout runs in ``runs/``, named by their records.

=========================  ==========================================================  ========
Item                       Result                                                      Run
=========================  ==========================================================  ========
Die                        246.46 x 294.84 um, the outline frozen with the RTL         final-41
Core                       242.14 x 290.52 um (70,345 um2), 2.16 um in from each       final-41
                           die edge, west edge to depth 1.20
Utilization                61% at the floorplan, 64% routed (44,752 um2)               final-41
Reorder array              x 12.16 to 193.92 um, y 2.16 to 172.32 um from the die      final-41
                           origin
Descriptor macros          on the east edge, 10.8 um apart                             final-41
``core_clk`` registers     269.4 to 361.7 ps at SS, skew 40.2 ps                       final-41
``core_clk`` at FF         191.2 to 257.2 ps, skew 30.9 ps                             final-41
Capture banks              latest 129.2 ps, spread at most 2.4 ps, at SS               final-41
Capture banks at FF        latest 81.5 ps, spread at most 2.6 ps                       final-41
Lane skew span             12.2 ps at SS (lane 3), 6.3 ps at FF (lane 3)               final-41
Macro lead                 24.4 to 58.8 ps at FF, mean 43.2 ps (44.4 to 87.1 at SS)    final-41
Scan chains                16 chains of 1,642 or 1,643 registers, four lockup latches  final-41
Clock gates                1,096: 1,032 on register enables, 64 lane fifo entries      final-41
Hold repair cells          1,579 of 81,774 cells (1,329 delay cells, 250 buffers)      final-41
Repair and port buffers    6,101 and 1,239                                             final-41
=========================  ==========================================================  ========

The clock figures are those of ``scripts/lane_table`` on the routed design with its extracted
wires, and the macro lead is the flow's. The macro lead is the time by which a macro clock pin
is ahead of the earliest arrival at its input registers. It spreads about the 44 ps aim because
each macro's line is padded in steps of about 13 ps at FF and the routed wires differ from the
estimate at the tree, and no macro input carries a delay cell. The lane registers behind the
capture bank are clocked up to 133 ps after it at SS (the flow's arrivals on final-41), and the
capture-to-FIFO paths take 680 hold repair cells. The capture registers are held to an 8 um band
beside their lane's pins. ``runs/final-41.rst`` compares the layout with final-40's and release
1.2's (final-39); release 1.0's layout was final-29 and release 1.1's final-37.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands since e70f79f, with the outline above. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Lane fault counts
-----------------

The registers ``LANE_FAILED`` (0x04) and ``LANE_DROPPED`` (0x05), whose function the interface
gives under Lane fault counts, were first made as an engineering change order on release 1.2's
routed database (``runs/eco1-1.rst``), and are part of the RTL and of the layout since final-40.

* The unit ``cre_lane_counts`` (in ``cre``) holds the two registers: eight 8-bit saturating
  counters on ``core_clk``, fed by event registers, so that a counter's next state depends on
  registers alone. A counter steps at the edge after its event register is set, by up to two in
  ``LANE_DROPPED`` (a unit and a member event of one lane), and a clear from a configuration
  write applies first.
* Events per lane N: failed, set when a line with ``line_last`` and ``line_error`` leaves lane N's
  receiver (``line_valid`` and ``line_ready``); unit dropped, set when the reorder buffer's write
  arbitration grants lane N a last line whose block is not waiting for data, while the lane has
  no flush pending (a lane offers no line then, since its reset clears the line register);
  member dropped, set the cycle after the rebuild unit decides on a last member line that it
  drops, from its P1 stage registers (``p1_valid``, ``p1_drop``, ``p1_last``) and ``p1_lane``
  that holds ``last_lane`` of the decision's cycle, so that the event is taken from registers.
* The request decoder accepts reads and writes of 0x04 and 0x05 (``read_ok``, ``write_ok``),
  reads the counters into ``read_value``, and acknowledges a write with the counters sampled
  when it is applied and the cleared fields at zero. It sends the counters a clear per field
  (write data bit N for field N) with the write's go signal.

The events are taken from signals on ``core_clk``, so the counts add no clock-domain crossing and
change no path of the lanes, the return port or the commands.

Protocol models
---------------

The rules of the flush barrier and of the page slots were found and checked with two Murphi
models in ``model/``, which ``make model`` runs with rumur. Each run fails on an error, a
deadlock or a time-out of 300 s. The target also runs variants with one rule of the design
changed by a switch, seven of which must report a counterexample and three of which must pass.
The runs are not part of CI. The results below are those recorded in the section Results of
*Protocol models*, the README of ``model/``. A run that reports a counterexample stops at its
first error, so its state count covers only the states explored until then.

The message model follows host reads, commands, lane completions, lane and core resets,
flushes and back-end errors as atomic messages, with 2 lanes, 3 reorder blocks, 2 tracker
entries, 2 page slots, a stripe of width 3 and 4 units in 2 host reads. It leaves out the eight
lines of a unit, the XOR data, the command port and credits, configuration packets, the
synchronizer delay of a lane reset and the wrap of the reset count, and it does not combine
back-end errors with a core reset. In the runs below a flush answer carries no tag, so the
design's rule, by which only the answer to the latest flush clears the pending state, is not
among them. By default only an answer with no flush still to be sent clears the pending state,
and ``ANY_ANSWER_CLEARS`` lets any answer clear it. The second rule passes at these sizes, but
it opens a lane on a stale answer after three flushes on one lane with a command between the
second and the third, which one lane reset and one core reset cannot reach.

The tracker model follows the tracker and the slot logic of the rebuild unit cycle by cycle,
at the timing of the section Sub-read tracker, with 3 entries, 2 page slots, 5 sub-reads and
one slot failure. It leaves out lane aborts, the member reads, the slot key compare, the length
of a read-back, the groups of 16 and the free entry count. The run ``tracker_direct_write``
checks the entry written in the carve cycle with two settle cycles and the join counted at once.

==================================  ====================================  ==============  =========  =====
Run                                 Design switch                         Result          States     Time
==================================  ====================================  ==============  =========  =====
``messages``                                                              no error        3,765,019  46 s
``messages_errors``                 ``ERRORS=1``, ``CORE_RESETS=0``       no error        6,737,822  88 s
``messages_early_block_free``       ``EARLY_BLOCK_FREE``                  no error        4,281,293  62 s
``messages_any_answer``             ``ANY_ANSWER_CLEARS``                 no error        3,777,382  50 s
``tracker``                                                               no error        3,132,764  158 s
``tracker_direct_write``            ``WRITE_STAGE=false``, ``SETTLE=2``,  no error        2,511,843  120 s
                                    ``JOIN_STAGE=false``
``messages_no_flush_barrier``       ``NO_FLUSH_BARRIER``                  counterexample  835        0 s
``messages_early_slot_free``        ``EARLY_SLOT_FREE``                   counterexample  51,591     1 s
``tracker_done_at_event``           ``DONE_AT_EVENT``                     counterexample  777,343    54 s
``tracker_free_during_readback``    ``FREE_DURING_READBACK``              counterexample  2,448      0 s
``tracker_leave_at_select``         ``LEAVE_AT_SELECT``                   counterexample  1,074      0 s
``tracker_short_settle``            ``SETTLE=2``                          counterexample  56         0 s
``tracker_no_lookup_hold``          ``NO_LOOKUP_HOLD``                    counterexample  5,313      0 s
==================================  ====================================  ==============  =========  =====
