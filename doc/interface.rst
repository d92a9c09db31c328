Interface
=========

The engine (module ``cre``) takes host reads and configuration packets on the request port,
sends flash commands on the command port, receives completions from the flash back-end on
four forwarded-clock lanes, and returns 512-byte units to the host in host order on the
return port, one 64-byte line per core cycle. Configuration is written and read by packets
on the request stream and acknowledged in order on the return stream. All request, command
and return transfers are synchronous to ``core_clk``. Lane N is synchronous to ``rx_clkN``,
and its credit count is launched from ``core_clk``.

A valid/ready transfer takes place at a rising ``core_clk`` edge at which both signals are
high. While ``req_ready`` is low, the host may change or withdraw ``req_valid`` and ``req_data``.
``cmd_valid`` with ``cmd_data``, and ``ret_valid`` with ``ret_data`` and ``ret_tag``, hold until
their transfer. Only ``core_rst_n`` takes a valid down early. Every field given below as zero is sent as zero by the engine and must be sent as zero
by its neighbours. The engine ignores such bits on its inputs.

Ports
-----

The signal ports lie on the west edge, north to south in the order of the table. Lane 0 is the
northmost, and ``rx_clkN`` sits at the centre of its lane's bits. The clock, reset and scan
ports lie on the south edge. Outside delays on the core interfaces count from the mean clock
arrival at the engine's registers, and the inside budget is what remains of the 694.4 ps core
period after the outside delay and the 21 ps setup uncertainty.

===========================  =====  ===  ============  ====================================================================
Port                         Width  Dir  Clock         Timing budget
===========================  =====  ===  ============  ====================================================================
``laneN_data`` (N = 0 to 3)  128    in   ``rx_clkN``   Valid 420 ps to 560 ps after the clock pin edge
``laneN_sideband``           16     in   ``rx_clkN``   As ``laneN_data``
``rx_clkN``                  1      in   clock         900 MHz (1,111.1 ps), forwarded
``laneN_credit``             4      out  ``core_clk``  At most 150 ps from register to pin
``cmd_data``                 64     out  ``core_clk``  330 ps outside, 343 ps inside
``cmd_valid``                1      out  ``core_clk``  330 ps outside, 343 ps inside
``cmd_ready``                1      in   ``core_clk``  330 ps outside, 343 ps inside
``req_data``                 96     in   ``core_clk``  310 ps outside, 363 ps inside
``req_valid``                1      in   ``core_clk``  310 ps outside, 363 ps inside
``req_ready``                1      out  ``core_clk``  310 ps outside, 363 ps inside
``ret_data``                 512    out  ``core_clk``  280 ps outside, 393 ps inside
``ret_tag``                  16     out  ``core_clk``  280 ps outside, 393 ps inside
``ret_valid``                1      out  ``core_clk``  280 ps outside, 393 ps inside
``ret_ready``                1      in   ``core_clk``  280 ps outside, 393 ps inside
``core_clk``                 1      in   clock         1,440 MHz (694.4 ps), from the SoC PLL
``core_rst_n``               1      in   none          Asynchronous, at most 694.4 ps (one core period) to its synchronizer
``laneN_rst_n``              1      in   none          Asynchronous, at most 694.4 ps (one core period) to its synchronizers
``scan_clk``                 1      in   clock         100 MHz (10 ns), shift only
``scan_mode``                1      in   none          Static, 1 in shift
``scan_en``                  1      in   ``scan_clk``  0 to 3.0 ns outside delay in shift
``scan_in``                  16     in   ``scan_clk``  0 to 3.0 ns outside delay in shift
``scan_out``                 16     out  ``scan_clk``  0 to 3.0 ns outside delay in shift
===========================  =====  ===  ============  ====================================================================

Lane data is SDR and is captured on the rising edge of ``rx_clkN`` after the one that launched
it. Each ``laneN_credit`` bit comes straight from a flop that holds it inverted, and the bits
of one count arrive at the pins within 100 ps of each other.
``laneN_rst_n`` also resets the back-end's credit receiver of lane N.

In shift mode all inputs and outputs are held to 0 to 3.0 ns of the 10 ns scan clock. The
scan chains are stitched in the netlist, so ``scan_out`` is tied low in the RTL.

Requests
--------

A request is one 96-bit word on ``req_data``. Bits [95:92] hold the opcode and bits [11:0]
the host tag, which the engine returns unchanged.

======================  =======  =======================================================================
Field                   Bits     Used by
======================  =======  =======================================================================
opcode                  [95:92]  all requests (1 host read, 2 configuration write, 3 configuration read)
host tag                [11:0]   all requests
channel                 [15:12]  host read
die                     [19:16]  host read
plane                   [21:20]  host read
block                   [33:22]  host read
page                    [43:34]  host read
first sector            [46:44]  host read
sector count minus one  [49:47]  host read
register address        [19:12]  configuration write and read
write data              [51:20]  configuration write
======================  =======  =======================================================================

Bits that the opcode does not use are zero. A host read covers the sectors from the first
sector to the first sector plus the count minus one, clipped at sector 7, of one 4 KiB page. A
request with any other opcode is handled as a configuration packet that names no register. It
is acknowledged with the error bit set, a value of zero, and bits [19:12] of the packet in the
address field.

Classification of a host read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host read is compared with the valid ``FAILEDn`` entries, and the lowest entry whose channel,
die and plane match the read decides. If such an entry exists and at least one sector of the
read lies in its sector mask, the read is split into one 512-byte sub-read per sector. A
sector outside the mask is a plain sub-read. A sector inside the mask is a soft-decode
sub-read if the entry's mode is 0 and a die-parity rebuild sub-read if it is 1. Any other read
is a healthy page and gives one unit per sector. A sub-read holds a tracker entry until it
completes, and a healthy unit holds none.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - Kind
     - Code
     - Command
     - Data returned
   * - healthy
     - 0
     - unit read (opcode 0)
     - as the back-end sent it
   * - plain
     - 1
     - unit read (opcode 0)
     - as the back-end sent it
   * - soft-decode
     - 2
     - soft-decode read (opcode 1)
     - as the back-end sent it (the back-end decodes)
   * - rebuild
     - 3
     - member page reads of its page slot
     - sector s is the XOR of sector s of the W-1 member pages

Configuration registers
-----------------------

Registers are 32 bits wide. Bits that a register does not define read as zero, and writes to
them are ignored. The reset values apply after ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 50 14

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - [31:0] 0x43524501
     - 0x43524501
   * - 0x01
     - ``STRIPE``
     - RW
     - [3:0] stripe width W. A value of 0 means 16, and 1 is taken as 2.
     - 0
   * - 0x02
     - ``MEMBER_LIMIT``
     - RW
     - [3:0] limit of member page reads in flight. A value of 0 is taken as 1. A member read
       that a lane reset aborts stops counting at the abort.
     - 3
   * - 0x03
     - ``STATUS``
     - RO
     - [7:0] free reorder blocks, [15:8] free tracker entries, [19:16] busy page slots (bit
       16 is slot 0), [23:20] flush pending (bit 20 is lane 0)
     - 128 blocks, 64 entries (``TRACKER_ENTRIES``), no slot, 0xF
   * - 0x04
     - ``LANE_FAILED``
     - RW, clear by lane bit
     - [8N+7:8N] completions received on lane N with the error bit (see Lane fault counts).
       Write data bit N set clears field N.
     - 0
   * - 0x05
     - ``LANE_DROPPED``
     - RW, clear by lane bit
     - [8N+7:8N] completions on lane N dropped because their tag is not outstanding (see Lane
       fault counts). Write data bit N set clears field N.
     - 0
   * - 0x10 to 0x17
     - ``FAILED0`` to ``FAILED7``
     - RW
     - [0] valid, [1] mode (0 soft-decode, 1 die-parity rebuild), [5:2] channel, [9:6] die,
       [11:10] plane, [19:12] sector mask (bit i is sector i of the page)
     - 0

The members of a rebuild of a page on channel c are the same die, plane, block and page on
channels (c + m + 1) mod 16 for m = 0 to W-2. ``STATUS`` is sampled when the packet is applied.
Its free tracker entry field can lag a carve by up to four core cycles, so it may not yet
count the entry taken by the last sub-read carved before the packet.

Lane fault counts
~~~~~~~~~~~~~~~~~

``LANE_FAILED`` and ``LANE_DROPPED`` hold one 8-bit field per lane, field N in bits [8N+7:8N]
for lane N. Each field counts completions, once per completion, and stops at 255.
``core_rst_n`` clears both registers. ``laneN_rst_n`` clears neither.

* ``LANE_FAILED`` field N counts the completions received on lane N with the error bit (sideband
  bit 3) on any of their beats. A completion is judged when its last line leaves the lane
  receiver, and that line carries the error of every earlier beat, so an error on any beat,
  the first, a later one or the last, counts the completion once.
* ``LANE_DROPPED`` field N counts the completions on lane N that the engine drops because their
  tag is not outstanding. A unit completion (tag bit 7 clear) is judged when the reorder buffer
  grants its last line a write, and is dropped if its block is not waiting for data. A member
  completion (tag bit 7 set, flush bit clear) is judged when the rebuild unit decides on its last
  line, which can wait a few cycles after the unit takes the line, behind store writes and
  read-back, and is dropped if the member is not outstanding in the page slot that the tag names.

A unit tag is outstanding from the carve of its unit, before its command is sent, until its
unit's last line is written. The block of a rebuild sub-read waits for its read-back from the
same carve, though its tag is never sent. A member tag is outstanding from the member page read's
issue until its last line is written into the slot, two core cycles after the decision on it. A
completion inside these windows is kept as the engine keeps any completion, and is not counted.
The rebuild unit takes tag bits [6:5] as the slot and [3:0] as the member and ignores bit 4, so a
tag from 0x90 to 0x9F, 0xB0 to 0xBF, 0xD0 to 0xDF or 0xF0 to 0xFF without the flush bit stands
for the member tag with bit 4 clear (0xF3 for slot 3, member 3). Member 15 is never outstanding.
A beat with the flush bit is a flush answer.

Beats that lane N discards while its flush is pending, and flush answers, whether they end the
flush or answer an earlier one, are specified behaviour and are counted in neither register. The
counts are defined for completions of whole lines, with the last bit on the fourth beat of a
line, as the back-end sends them (see Lane transfers).

A completion judged at a rising ``core_clk`` edge (its last line leaves the lane receiver or is
granted a write at that edge) reaches its field at the next edge. A member completion decided on
at an edge reaches it at the second edge after that one. A packet applied at or before the edge at
which the count reaches the field reads or writes the field without it, and one applied at a
later edge with it. At the ports, a read applied while a completion's last beat is on
its way through the lane receiver and the core may return the field with or without it, and the
count is never lost. A configuration read is applied once the earlier host reads are carved, not
returned, so its acknowledgement can follow the last line of a failed unit on the return port and
still leave that unit's completion out. To be sure of reading a completion's count, send the read
after the unit's last line has been returned.

Either register is written by lane bit: write data bit N set clears field N, and the other
fields are left as they are. Write data bits [31:4] are ignored, so writing back a value that was
read clears the lanes whose bit 0 to 3 it happens to hold. A write with no lane bit set changes
nothing and acknowledges the register like a read. The acknowledgement of a write carries the
register's new contents: the value sampled when the packet is applied, with the cleared fields at
zero.

.. list-table:: Events that meet on one field
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A count and a clear of the field at the same edge
     - The clear is applied first and the count after it: the field reads 1. The
       acknowledgement shows the field as zero.
   * - A count while the field is 255
     - The field stays at 255 until it is cleared. A clear and a count at the same edge leave 1.
   * - A unit completion and a member completion of lane N reaching ``LANE_DROPPED`` at one edge
     - Both are counted: the field steps by two, and stops at 255 (254 and two counts give 255).
       A clear and both counts at one edge leave 2.
   * - A completion with the error bit on a later beat than its first
     - Counted once in ``LANE_FAILED``, when its last line leaves the lane receiver.
   * - A completion that ``laneN_rst_n`` cuts off before its last beat
     - Counted in neither register, whether or not an earlier beat had the error bit: its last
       line never leaves the lane receiver. Its unit or page slot fails through the lane reset
       (see Lane reset alone). A completion whose last line is still in the lane receiver when
       the core sees the reset is cut off in the same way. A member line that the rebuild unit
       has already taken is decided on and counted as any other.
   * - A dropped completion that also carries the error bit
     - Counted in both registers: it was received with the error bit, and it was dropped.
   * - A read applied while a count is on its way from the lane receiver
     - The read returns the field with or without that count, as above. A count that it leaves
       out reaches the field afterwards and is kept: the next read shows it. A clear applied in
       that window is applied first, so the field then reads 1.
   * - Two completions of one member tag whose last lines are decided on within two core cycles
     - The second is decided on before the first has been written, finds the member outstanding,
       and is kept and not counted. The order of the two is free, so a checker must accept a count
       of zero or one for the pair. A conforming back-end never sends a tag twice.
   * - A completion on a lane whose counts are cleared while it arrives
     - Counted after the clear, since it is counted only at its last line.

The counts live in the core clock domain: the lane receiver's line output, the reorder buffer's
write arbitration and the rebuild unit's intake are all on ``core_clk``, so no new clock-domain
crossing is added. Reads, pass-through, throughput and the ordering of configuration packets
are as in release 1.2.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is applied when all earlier host reads have been carved into units, and
no later request is decoded before it has been applied. Its acknowledgement is one line on the
return port, placed after the last line of all units of earlier reads and ahead of the
units of later ones. A write acknowledges the register's new contents, and a read acknowledges
the value read. The error bit is set, and the value is zero, for a write to a read-only or
undefined address, a read of an undefined address, and an unknown opcode. A packet with the
error bit set changes no register.

Commands
--------

The engine sends one 64-bit command per unit, per member page read and per flush.

=======  =====================================================================
Bits     Field
=======  =====================================================================
[63:61]  opcode (0 unit read, 1 soft-decode read, 2 member page read, 3 flush)
[60:53]  tag
[52:49]  channel
[48:45]  die
[44:43]  plane
[42:31]  block
[30:21]  page
[20:18]  sector (zero for member page reads)
[17:0]   zero
=======  =====================================================================

===========================  ==============================  =======================================
Command                      Tag [7:0]                       Other fields
===========================  ==============================  =======================================
unit read, soft-decode read  {0, block[6:0]}                 address of the sector
member page read             {1, slot[1:0], 0, member[3:0]}  address of the member page, sector zero
flush                        {4'hF, sequence[3:0]}           channel 4N for lane N, the rest zero
===========================  ==============================  =======================================

A unit's tag names its reorder block, and a member tag names its page slot (0 to 3) and member
(0 to 14). Unit tags (0x00 to 0x7F) and member tags (0x80 to 0xEF) never take a flush tag (0xF0
to 0xFF). The sequence of a flush is a 4-bit count kept per lane, which advances by one with
each flush sent on the lane (see Flush barrier). No reset clears it, so its value after
power-up is arbitrary. The lane of a command is its channel divided by four, so channels 0 to 3
use lane 0. The back-end must answer each command on that lane. Commands to different lanes may
be sent in any order relative to host order. A page slot serves one 4 KiB stripe page, and
sends W-1 member page reads, of which at most ``MEMBER_LIMIT`` are in flight at a time.

Lane transfers
--------------

The back-end sends one beat of 16 bytes on a rising edge of ``rx_clkN`` at which sideband
bit 0 is set. A completion is 32 consecutive beats for a unit (512 bytes) or 256 beats for a
member page (4 KiB). The beats of one completion are not interleaved with another within a
lane, and idle edges between beats are allowed. Completions on one lane may come in any order
relative to their commands, except that the flush answer is a barrier (see Flush barrier).

========  ================================================================
Sideband  Meaning
========  ================================================================
[0]       beat valid
[1]       first beat of a completion
[2]       last beat of a completion
[3]       error. Set on any beat, it marks the whole completion as failed.
[4]       flush answer
[12:5]    tag of the command, repeated on each beat
[15:13]   zero
========  ================================================================

Four beats make a 64-byte line. Beat k of a line holds bytes 16k to 16k+15 of the line and
appears at ``ret_data[128k+127:128k]``. Line l of a unit is beats 4l to 4l+3, and lines 8s to
8s+7 of a member page hold its sector s. A flush answer is one beat with sideband bits 0, 1, 2
and 4 set and the tag of the flush command that it answers. Its data is ignored. A conforming
back-end never sends a completion whose tag is not outstanding. The engine drops one, but this
does not protect a tag that has been issued again.

Credits
-------

``laneN_credit`` is a 4-bit Gray count of the beats that the engine can take, modulo 16. The
back-end keeps a count of beats sent, modulo 16, and may send a beat while that count
differs from the credit count that it has synchronized. At most 15 beats are then
outstanding, and the 16-entry FIFO of the lane cannot overflow. Both counts start at zero
under the lane reset. After the lane reset ends and the core sees the lane side out of reset,
the credit count steps once per core cycle until it has granted 15 credits, and then once for
each FIFO entry read. For up to three core edges after ``laneN_rst_n`` falls, before the core
sees the reset, the count can still step. The back-end's credit receiver is then already in
reset and ignores these steps.

Each step of the count changes one bit. ``core_rst_n`` stops the steps as soon as it falls,
and a step that it cuts short at a ``core_clk`` edge leaves the old or the new count, so no two
bits of the count change at one edge.

Return
------

The return port carries one 64-byte line per transfer. A unit is eight lines in order, and
the units of a host read come in order of their sectors. Host reads and acknowledgements come
in request order.

===========  ======================================
``ret_tag``  Meaning
===========  ======================================
[11:0]       host tag of the read or packet
[12]         last line of a unit
[13]         last line of the host read
[14]         error, on the last line of a unit only
[15]         configuration acknowledgement
===========  ======================================

An acknowledgement is a single line with ``ret_tag[15]``, ``[13]`` and ``[12]`` set,
``ret_tag[14]`` the error bit, the register value on ``ret_data[31:0]``, the register address
on ``ret_data[39:32]`` and zeros above.

A unit fails when its lane is reset before its last line arrives, when the back-end sets the
error bit in its completion, or when the page slot of a rebuild sub-read fails. A member
completion with the error bit fails its page slot. A failed unit still returns all eight lines
in order, with the error bit on its last line. Lines that the engine has received are returned
as received, and the others as zeros. A failed rebuild sub-read returns eight lines of zeros.

For a unit cut off by ``laneN_rst_n``, every line whose last beat was captured at least 14 core
cycles before ``laneN_rst_n`` fell has been received, unless earlier lines of the lane were still
waiting in the lane receiver (member lines leave it at the rebuild store's rate). A line captured later can be returned as
received or as zeros, because it can still be waiting in the lane receiver when the core sees
the reset. The lines returned as received always form a prefix of the unit.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or resource. Where it
says that the order is free, a checker must accept any order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two reads of one page
     - Each read gets separate blocks, tags and commands, and each returns its data in
       request order. Two rebuild sub-reads of one page share a page slot.
   * - A read of a page that is a member of a rebuild in flight
     - The unit read and the member page read carry different tags, so each completion goes
       to the requester that its tag names. The read returns its data unchanged, and the rebuild is
       unaffected.
   * - A configuration change with reads outstanding
     - A read is classified by the configuration in force when it is carved, which includes
       all earlier packets. Reads carved before the change keep their classification. A
       rebuild sub-read that joins a live page slot is rebuilt with the stripe width in force
       when the slot was allocated.
   * - A rebuild sub-read that joins a page slot around its completion event
     - A join before the slot is done is served by the slot's event, and a join after it
       goes straight to read-back. Both return the rebuilt sector.
   * - A rebuild sub-read of a page whose page slot has failed
     - It takes a new page slot and never joins the failed one.
   * - Writes that meet in one group of the reorder buffer
     - Lane line writes win (round-robin between lanes), then rebuild read-back, then
       streamer reads. A waiting line is held, not lost.
   * - Two members of one page slot at one line
     - The first arrival writes the line plainly, and later arrivals XOR into it. The members
       may arrive in any order.
   * - Completions on different lanes
     - The order is free. The return port restores host order.
   * - Commands to different lanes
     - The order is free. On one lane, the flush follows the commands that the command
       port holds when the core sees the reset and precedes every later command.

Resets
------

Both resets are active low and asynchronous, and each is synchronized inside the engine.
``core_rst_n`` gates ``req_ready``, ``cmd_valid`` and ``ret_valid`` at the pins, and they stay
low during the core reset. A transfer at the first rising ``core_clk`` edge after
``core_rst_n`` falls can still complete, and it is lost like the other transfers in flight. No
transfer completes at a later edge of the reset, and no credit is granted. During
``laneN_rst_n``, lane N ignores its inputs and, once the core has seen the reset, grants no
credit.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Reason for the length
   * - ``core_rst_n``
     - 8 core cycles
     - Covers the synchronous clear after the reset synchronizer, the lane reset
       synchronizers and the synchronous copy of the core reset, which together clear the
       reset counts at power-up, and the table searches that settle from the cleared state
   * - ``laneN_rst_n``
     - 10 cycles of ``rx_clkN``
     - Covers the core-side synchronizer and the stop handshake that clears the FIFO write
       pointer before the lane side leaves reset

A reset shorter than its minimum length is outside the specification.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` clears the request decoder, the configuration registers, the splitter, the
tracker, the rebuild unit, the reorder buffer and the streamer. Host reads and packets in
flight are lost and are not returned. It does not clear a lane's FIFO pointers or credit
count, which only ``laneN_rst_n`` clears, because the back-end's credit receiver does not see
the core reset. During the core reset the FIFO keeps capturing the beats for which credit was
already granted. After the reset all lanes have a flush pending, so the old beats are read
and discarded and their credits returned. ``req_ready`` rises no earlier than the third core
edge after ``core_rst_n`` is released, and the credit count can step again from the same edge.

Lane reset alone
~~~~~~~~~~~~~~~~

``laneN_rst_n`` clears the capture bank, both sides of the FIFO, the line assembler and the
credit count of lane N, and the back-end's credit receiver of that lane. It reaches the core as
an abort. The lane receiver drops its partial line and the lines still waiting in it, and each
unit and page slot waiting on that lane is marked failed and completes in host order as a failed
unit. The credit count rises again only after the core sees the lane side out of reset. Other
lanes and the request, command and return ports keep working.

The core sees ``laneN_rst_n`` through a two-flop synchronizer on ``core_clk``, up to three
core edges after the fall. The commands for lane N that the command port holds at the end of
the first cycle in which the core sees the reset, in its port register or skid register, are
sent ahead of the lane's flush whenever ``cmd_ready`` allows, however long ``cmd_ready`` stays
low. They count as issued before the reset. Their units fail, and a member page read among them
fails its page slot and stays outstanding until the flush answer.

Each unit records the reset count of its lane when it is issued. A unit whose lane has been
reset 16 times while it waits is outside the specification.

Flush barrier
~~~~~~~~~~~~~

After ``laneN_rst_n``, lane N has a flush to send and a flush pending (``STATUS`` bit 20 + N),
and after ``core_rst_n`` every lane has both. The engine sends the lane's flush after the
commands held at the command port and before any other command to the lane. The flush carries
the lane's sequence in its tag. A flush is sent when it transfers on the command port. A flush
that the port holds with ``cmd_ready`` high at the first or the second rising ``core_clk`` edge
after ``core_rst_n`` falls also counts as sent, because the transfer at the first edge can still
complete and the port register can take the reset one edge after ``cmd_valid`` does. A core
reset counts at most one such flush of each lane. A flush that a core reset discards otherwise
is not sent, and the lane's next flush carries the same sequence. While the port holds a flush of a lane, the lane's next flush waits behind it.
Sending a flush leaves the lane's flush pending until the answer with that flush's tag arrives,
and the lane receives no other command until then. Beats that arrive on the lane while a flush
is pending are discarded, and their credits are returned. A flush answer with any other tag
answers an earlier flush and is dropped. Failed blocks and page slots of the lane are withheld
until the answer to its latest flush.

The back-end must keep the following rules for each lane.

* The flush answer carries the tag of the flush command that it answers.
* The flush answer follows every completion of a command issued earlier on that lane and
  precedes every completion of a command issued later.
* A transfer that a lane reset cuts off is never resumed.

A flush whose answer is still owed when 16 more flushes have been sent on its lane is outside
the specification.
