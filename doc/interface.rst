=======================
Dahlgren-EC interface
=======================

Dahlgren-EC meets the transceiver through four transmit-reference and four
receive sample streams, four cancelled-sample streams, and a configuration
stream from the host (the transceiver's MAC) with its response stream, all on
one clock. Inside, the top ``dahlgren_ec`` talks to its four ``ec_channel``
partitions over frame strobes, constraint links and a register chain. Frame
offsets, the arithmetic and the schedule are defined in Dahlgren-EC
specification. ``N`` is ``COMPLEX_MULTIPLIERS`` (2 in the built design) and
``BLOCK_CYCLES`` is 2,048 at N = 2 and 3,072 at N = 1.


Top ports
=========

Port budgets count from the top's mean clock arrival at its registers. Every
``-min`` delay is 0. In mode ``shift`` every port has a budget of 10 ns. The
environment drives each input with ``sg13g2_buf_4`` and loads each output with
20 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 14 12 35

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - south, spine centre
     - 7.35 ns period
     - The only clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - south
     - 3.7 ns in
     - Synchronous reset, active low
   * - ``rx0_valid`` to ``rx3_valid``
     - in
     - 1
     - west (0, 1), east (2, 3)
     - 4.0 ns in
     - A receive sample is present in this cycle
   * - ``rx0_sample`` to ``rx3_sample``
     - in
     - 12
     - as above
     - 4.0 ns in
     - Receive sample
   * - ``tx0_valid`` to ``tx3_valid``
     - in
     - 1
     - west (0, 1), east (2, 3)
     - 2.9 ns in
     - A transmit-reference sample is present in this cycle
   * - ``tx0_sample`` to ``tx3_sample``
     - in
     - 12
     - as above
     - 2.9 ns in
     - Transmit-reference sample
   * - ``cancel0_valid`` to ``cancel3_valid``
     - out
     - 1
     - south
     - 3.3 ns out
     - A cancelled sample is present in this cycle
   * - ``cancel0_sample`` to ``cancel3_sample``
     - out
     - 14
     - south
     - 3.3 ns out
     - Cancelled sample
   * - ``cfg_valid``
     - in
     - 1
     - south
     - 3.7 ns in
     - Configuration word present
   * - ``cfg_data``
     - in
     - 16
     - south
     - 3.7 ns in
     - Configuration word
   * - ``cfg_ready``
     - out
     - 1
     - south
     - 3.7 ns out
     - The design takes a configuration word in this cycle
   * - ``rsp_valid``
     - out
     - 1
     - south
     - 3.7 ns out
     - Response word present
   * - ``rsp_data``
     - out
     - 16
     - south
     - 3.7 ns out
     - Response word
   * - ``rsp_ready``
     - in
     - 1
     - south
     - 3.7 ns in
     - The receiver takes a response word in this cycle
   * - ``scan_en``
     - in
     - 1
     - south
     - 3.7 ns in
     - Scan shift enable, static
   * - ``test_mode``
     - in
     - 1
     - south
     - 3.7 ns in
     - Test mode, static. Selects the ``rst_n`` port as the reset of every
       flop
   * - ``scan_in``
     - in
     - 8
     - south
     - 3.7 ns in
     - Scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 8
     - south
     - 3.7 ns out
     - Scan chain outputs, tied to 0 in the RTL

``scan_en`` and ``test_mode`` are 0 in mode ``func`` and 1 in mode ``shift``.


Partition ports
===============

Partition budgets are 4.4 ns of input and output delay, counted from the
partition's mean clock arrival, with a ``-min`` of 0 except where the table
says otherwise. Every input other than ``clk``, ``scan_en`` and ``test_mode``
goes straight into a flop, and every output comes straight from a flop. The
spine side faces the top's spine, and the outer side faces the die edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 16 37

   * - Port
     - Dir
     - Width
     - Side
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - spine, mid-height
     - H-tree tap
     - Clock, on TopMetal1
   * - ``rst_n``
     - in
     - 1
     - spine
     - 4.4 ns in
     - The top's reset register after its test select
   * - ``frame_start``
     - in
     - 1
     - spine
     - 4.4 ns in
     - One-cycle pulse, offset 0 of a frame
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - spine
     - static
     - Buffered to flops, clock gates and reset selects, never registered
   * - ``scan_in``
     - in
     - 2
     - spine
     - 4.4 ns in
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - spine
     - 4.4 ns out
     - Scan chain outputs, tied to 0 in the RTL
   * - ``link_fetch``
     - in
     - 1
     - spine
     - 4.4 ns in
     - One-cycle fetch request of the constraint engine
   * - ``link_block``
     - in
     - 3
     - spine
     - 4.4 ns in
     - Filter block ``j`` of the fetch, valid with ``link_fetch``
   * - ``link_up_valid``
     - out
     - 1
     - spine
     - 4.4 ns out
     - Coefficient word to the engine present
   * - ``link_up_data``
     - out
     - 48
     - spine
     - 4.4 ns out
     - Coefficient word to the engine
   * - ``link_dn_valid``
     - in
     - 1
     - spine
     - 4.4 ns in
     - Constrained coefficient word present
   * - ``link_dn_data``
     - in
     - 48
     - spine
     - 4.4 ns in
     - Constrained coefficient word
   * - ``chain_in_valid``
     - in
     - 1
     - spine
     - 4.4 ns in
     - Chain message present
   * - ``chain_in_data``
     - in
     - 21
     - spine
     - 4.4 ns in
     - Chain message
   * - ``chain_out_valid``
     - out
     - 1
     - spine
     - 4.4 ns out
     - Forwarded chain message present
   * - ``chain_out_data``
     - out
     - 21
     - spine
     - 4.4 ns out
     - Forwarded chain message
   * - ``cancel_valid``
     - out
     - 1
     - spine
     - 4.4 ns out
     - Cancelled sample present
   * - ``cancel_sample``
     - out
     - 14
     - spine
     - 4.4 ns out
     - Cancelled sample
   * - ``tx_valid``, ``rx_valid``
     - in
     - 1
     - outer
     - 4.4 ns in, -min -0.4 ns
     - Sample strobes
   * - ``tx_sample``, ``rx_sample``
     - in
     - 12
     - outer
     - 4.4 ns in, -min -0.4 ns
     - Transmit-reference and receive samples

The partition's ports in mode ``shift`` have the same 10 ns budget as the
top's.


Samples
=======

A sample is taken in every cycle in which its ``valid`` is high. Sample ``k``
of the transmit stream is paired with sample ``k`` of the receive stream,
counted from reset, whenever each arrives. The channel keeps up with 64 samples
on each stream every ``BLOCK_CYCLES`` cycles (one every 32 cycles at N = 2), at
any phase against its frames. While both streams keep to the limits below, it
drops no sample and processes every block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - Value
   * - Offset
     - Transmit sample ``k`` arrives at most 65 sample periods before, and at
       most 85 sample periods after, receive sample ``k``. A sample period is
       the nominal one, ``BLOCK_CYCLES / 64`` cycles, so at the nominal rate
       the offset is the lead in samples.
   * - Burst
     - At most three samples of a stream in consecutive cycles, and at most
       ``n + 2`` samples in any ``n`` sample periods.

Both streams may pause together, or run below the nominal rate, for as long as
needed, and the length of a pause of both does not count toward the offset. Frames then find no new block and set ``underrun``, and the channel goes
on with the next block when its samples are in.

Each stream has a 4-entry FIFO in front of the workspace. A sample that finds
its FIFO full is dropped and sets ``overflow``. A frame takes a block only once
all 64 samples of both streams are in, in the order of
*Dahlgren-EC specification*, Frame processing. A sample is written to its ring
two cycles after its ``valid`` when no other sample waits for the port, and one
cycle later for each write that waits ahead of it. With no write waiting, a
block whose last samples arrive 3 cycles or more before the cycle in which
``frame_start`` is high counts at that frame start, and the newer of two waiting
blocks is skipped to when its last sample arrived ``BLOCK_CYCLES / 16 + 4``
cycles or more before it (132 at N = 2, 196 at N = 1).

Samples offered while the partition is in reset or clearing its SRAMs are
ignored. They are not counted in any block and set no flag.


Cancelled samples
=================

Every processing frame sends the 64 cancelled samples of its receive block in a
burst, with ``cancel_valid`` high for 64 consecutive cycles and
``cancel_sample`` carrying samples 0 to 63 in order. At the partition
``cancel_valid`` is high at frame offsets 1,367 to 1,430 (1,623 to 1,686 at
N = 1), where offset 0 is the cycle in which ``frame_start`` is high at the
partition's port. At the top, ``cancel0_valid`` to ``cancel3_valid`` and their
samples follow the partitions' ports by two register stages, one beside the
partition and one in the output stage. The sample bits are meaningful only
while valid is high. An idle frame sends nothing.

At steady state the bursts of a channel start ``BLOCK_CYCLES`` cycles apart.
The testbench reports this distance as ``FIGURE block_cycles``. The first
sample of a burst is on the top's ports 1,369 cycles after the channel's
``frame_start`` was high at its partition (1,625 at N = 1), in the cycle given
in section Reset. The testbench's frame_edge run measures this latency on all
four channels.


Configuration stream
====================

The host writes and reads registers with two-word packets on the ``cfg_*``
stream and gets one two-word response for every packet on the ``rsp_*`` stream,
in packet order. A word moves in a cycle in which its valid and ready are both
high. ``cfg_ready`` does not depend on ``cfg_valid``, so you can also lower
``cfg_valid`` before its word is taken, and the word is then withdrawn.

.. list-table:: Packet, word 0 (header)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Values
   * - [15:14]
     - opcode
     - 00 write, 01 read, 10 and 11 unknown
   * - [13:11]
     - target
     - 0 to 3 channel, 4 top, 5 to 7 invalid
   * - [10:2]
     - reserved
     - must be 0
   * - [1:0]
     - address
     - register address

Word 1 carries the write data. A read also sends word 1, and its value is
ignored.

.. list-table:: Response
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Content
   * - 0
     - [15:14]
     - status
   * - 0
     - [13:0]
     - header bits [13:0] of the packet
   * - 1
     - [15:0]
     - read data of a successful read, otherwise 0

The decoder checks a packet in the order of the table below, and the first
check that fails gives the status. A packet that fails changes nothing and is
not sent into the register chain.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 12 12 76

   * - Order
     - Status
     - Condition
   * - 1
     - 01
     - Unknown opcode (10 or 11)
   * - 2
     - 10
     - Target 5 to 7, an address with no register, or a write to a read-only
       register
   * - 3
     - 11
     - A reserved bit is 1
   * -
     - 00
     - None of the above. The packet has been carried out.

The decoder handles one packet at a time. ``cfg_ready`` is high while the
decoder waits for a header or a data word. It is low from the cycle after the
data word is taken until the second response word has been taken, and low while
the top is in reset and until T0. ``rsp_valid`` holds each response word until
``rsp_ready`` takes it, and the second word follows in the cycle after the
first is taken. The response to a channel access is sent after its chain
message has come back to the decoder, so a write has reached the channel's
register before its response appears. The first response word arrives as
follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Packet
     - ``rsp_valid`` rises, cycles after the data word moves
   * - Top register access, or a packet that fails a check
     - 2
   * - Channel register access
     - 17


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 9 6 11 10 26 10 28

   * - Target
     - Addr
     - Name
     - Access
     - Bits
     - Reset
     - Effect
   * - channel
     - 0
     - ``CONTROL``
     - RW
     - [3:0] ``step_shift``, [4] ``freeze``
     - 0x0008
     - Staged, active from the channel's next frame start
   * - channel
     - 1
     - ``STATUS``
     - R, W1C
     - [0] ``underrun``, [1] ``overflow``, [2] ``overrange``
     - 0x0000
     - Sticky. Writing 1 clears a flag at once
   * - channel
     - 2
     - ``FRAMES``
     - RO
     - [15:0] processed frames, wraps
     - 0x0000
     - Counts up at the start of every processing frame
   * - top
     - 0
     - ``SCHEDULE``
     - RW
     - [3:0] channel mask for constraint slots, 1 runs the job
     - 0x000F
     - Sampled at every slot start
   * - top
     - 1
     - ``JOBS``
     - RO
     - [15:0] completed constraint jobs, wraps
     - 0x0000
     - Counts up when a job's last word leaves on the down link

Channel address 3 and top addresses 2 and 3 have no register. Read bits outside
a register's fields are 0, and write bits outside them are ignored.

A ``CONTROL`` write goes to a staging register, which is copied to the active
``step_shift`` and ``freeze`` at the channel's next frame start, idle or
processing. A read of ``CONTROL`` returns the staging value. ``underrun`` is
set at the start of an idle frame once a block has been processed since reset.
``overflow`` is set at the start of a processing frame that skips a complete
block, and in the cycle in which a sample is dropped. ``JOBS`` also counts the
jobs of a frozen channel.

``overrange`` was added in release 1.3 as a metal-only change on release 1.2.
The channel's ports and the chain message do not change. The flag is set by an
error step in which some error word ``e`` (Dahlgren-EC specification, section
Error and cancelled samples) has ``e >= 16,384`` or ``e <= -16,385``, which is
bit 14 of the magnitude OR that forms the normalization shift. The four words
at the boundaries behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - ``e``
     - ``e xor (e >>> 15)``
     - Sets ``overrange``
   * - 16,383
     - 16,383 (bit 14 clear)
     - no
   * - 16,384
     - 16,384 (bit 14 set)
     - yes
   * - -16,384
     - 16,383 (bit 14 clear)
     - no
   * - -16,385
     - 16,384 (bit 14 set)
     - yes

The set falls at frame offset 1,430 (1,686 at N = 1), in the cycle that loads
the normalization shift. That is cycle 67 of the error step, counted from 0 in
the cycle after the step starts. A ``STATUS`` read that reaches the channel's
register in the next cycle or later returns 1 in bit 2. Writing 1 to bit 2
clears it at once, and a write of 0 to bit 2 leaves it as it is, as for the
other two flags. A set and a clear in the same cycle leave the flag set (see
STATUS set and clear).

A set tells you that the echo estimate is wrong by more than the receive
signal itself (Dahlgren-EC specification, section Overrange flag), which you
can expect after the filter has diverged or the echo path has changed.


Register chain
==============

The decoder carries channel accesses on a ring through the four partitions. The
chain word (``chain_in_data`` and ``chain_out_data``) is qualified by its
valid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [20]
     - write
     - 1 write, 0 read
   * - [19:18]
     - hop
     - 0 at the target channel
   * - [17:16]
     - address
     - register address
   * - [15:0]
     - data
     - write data, or read data on the way back

The decoder sends a message for channel ``t`` with hop ``t`` into
``u_channel0``. Every node puts each message on ``chain_out`` two cycles after
it was at ``chain_in``, with hop decreased by 1 modulo 4, and a top register
carries it on to the next partition. The message leaves ``u_channel3`` with
its original hop and returns to the decoder.

A node acts on a message whose hop is 0 in the cycle after the message is at
its ``chain_in``. In that cycle a read replaces the data field with the
register's value, and a write updates ``CONTROL`` (the staging register) or
clears ``STATUS`` flags at the edge that ends the cycle. A channel access acts
in channel ``c`` 4 + 3c cycles after the cycle in which its data word moves on
``cfg_*``. The decoder does not send a bad address or a write to ``FRAMES``. A
node that receives one anyway changes nothing and returns 0 for the read.


Constraint link
===============

The link words (``link_up_data`` and ``link_dn_data``) are
``{im[47:24], re[23:0]}`` of one coefficient, qualified by their valid. The
link has no back-pressure, and gaps between words are allowed in both
directions.

At a slot of channel ``c`` the engine pulses ``link_fetch`` for one cycle with
``link_block = j``. It reaches the partition at frame offset ``F`` (896 at N =
2, 1,152 at N = 1). The channel reads ``W(j)`` from ``u_coef_even`` for even
``j`` or ``u_coef_odd`` for odd ``j``, at addresses ``(j >> 1) * 64 + k``, and
sends the 64 words on ``link_up`` in bin order 0 to 63. The engine returns 64
words on ``link_dn`` in bin order, the k-th valid word being bin ``k``. The
channel writes each word back to ``W(j,k)`` unless its active ``freeze`` is 1,
in which case it takes the words and discards them. The last word is written
before frame offset 1,904 (2,160 at N = 1), at most 1,008 cycles after the
first read.

The one fetch outside a frame is slot 0, which reaches ``u_channel0`` at T0,
before its first frame start, and is answered in the same way. An assertion in
``ec_link_port`` checks that every later fetch arrives at offset ``F``, that
``link_dn`` words arrive only after a fetch, 64 of them, and that the last is
written before offset 1,904 (2,160).


Reset
=====

``rst_n`` is synchronous and active low. The minimum reset is 8 cycles of
``rst_n`` low. A reset returns every register to the value in the register
table, empties the sample FIFOs, restarts the block counts, zeroes the error
signs, disarms ``underrun``, abandons a constraint job and any packet, response
or chain message in flight. After reset each partition writes zeros to all four
of its SRAMs.

Counting from the first edge at which ``rst_n`` is sampled low, the top's flops
are in reset from the third edge and the partitions' from the fifth. After the
third edge ``cfg_ready``, ``rsp_valid`` and ``cancel0_valid`` to
``cancel3_valid`` are low, and after the fifth the partitions'
``link_up_valid``, ``chain_out_valid`` and ``cancel_valid`` are low.

Cycle ``n`` is the clock period that begins at rising edge ``n``, and edge 0
is the first edge at which ``rst_n`` is sampled high after a reset. A signal
that is high in cycle ``n`` is therefore sampled by the next register at edge
``n + 1``. Dahlgren-EC specification counts cycles in the same way. T0 is cycle
514, 512 cycles after the top leaves reset. The built design reaches the
following events at these cycles, with ``i >= 0`` counting the frames of
channel ``c``.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Event
     - Cycle
   * - The top leaves reset
     - 2
   * - The partitions leave reset and start clearing their SRAMs
     - 4
   * - The SRAM clear ends
     - about 260
   * - ``ec_frame_timer`` starts its superframe
     - 512
   * - ``cfg_ready`` rises, and the fetch of slot 0 is at ``u_channel0``
     - 514 (T0)
   * - ``frame_start`` of channel ``c`` is high at its partition
     - T0 + ((1,536 c - F) mod ``BLOCK_CYCLES``) + i ``BLOCK_CYCLES``
   * - The first cancelled sample of that frame is on the top's ports (N = 2)
     - 1,883 + ((1,536 c - 896) mod 2,048) + 2,048 i

The frame timer runs two cycles ahead of T0 to cover the registers between it
and the partitions.

No port takes a transfer while the logic behind it is in reset or clearing its
SRAMs. An access in the first cycle after reset ends meets the following.

* A configuration word is not taken, because ``cfg_ready`` stays low until T0.
  The sender holds it, and it is taken at T0.
* A sample is ignored, as is every sample until the clear has ended. Samples
  offered between the end of the clear and T0 are taken and count toward
  block 0, so a testbench starts its samples at or after T0.
* ``rsp_ready`` has no effect, since no response is pending.

With ``test_mode`` at 1, every reset pin follows the ``rst_n`` port directly
and the reset registers are bypassed at both levels.


Requests that meet
==================

Coefficient and spectrum SRAMs
------------------------------

The single-port SRAMs see at most one access a cycle. The sequencer's schedule
is a fixed table, and an assertion checks it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - SRAM
     - Users
     - Where they meet
   * - ``u_coef_even``, ``u_coef_odd``
     - Update (read and write in turn), echo estimate (read), constraint
       fetch (64 reads of one SRAM), constraint write-back (64 writes of one
       SRAM), clear after reset
     - Never. The update, the echo estimate and the link use different parts
       of the frame (Dahlgren-EC specification, section Frame schedule).
   * - ``u_spectrum``
     - Update (read, even cycles), transmit split (write with the bit mask,
       odd cycles), echo estimate (read), clear
     - The update and the split share the first 544 cycles by cycle parity.
   * - ``u_bank0`` to ``u_bank3``
     - The constraint engine alone, one job at a time
     - A split or merge pair in one bank takes two cycles.

Spectrum slot overwrite
-----------------------

``X(m)`` goes to slot ``m mod 8``, which still holds ``X(m-8)``, and the update
of the same frame reads ``X(m-8)`` for filter block 7. The update reads the
slot pair that holds slot ``m mod 8`` first, in the first 128 cycles of the
frame, and the split writes ``X(m)`` after the three stage passes of the
transmit transform, about 300 cycles into the frame. The update therefore always uses ``X(m-8)`` and the echo estimate
always uses ``X(m)``. The bit mask leaves the other slot of the word unchanged.
A frozen frame skips the update, and the order is then free.

Workspace
---------

Port A serves the transform's and the error step's reads, the echo estimate's
``Y`` writes and the SRAM clear, and in every phase at most one unit uses it.
Port B only writes, and is shared by the unit of the phase and the samples. The
samples get 4 port B cycles in 16 while a transform's stage pass writes, 2 in 16
in its merge pass, and every cycle in which the phase's unit does not write.
The rules for one address are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A transmit sample of block ``m+3`` and the first transform stage on
       the same pair of the slot of block ``m-1``
     - The sample waits in its FIFO until the stage's read data of that pair
       have arrived, and is written in a later cycle.
   * - A sample and a slot that holds a block still to be read
     - The sample waits in its FIFO until the block is released (see
       *Dahlgren-EC specification*, Sample rings).
   * - A receive sample and the error step that reads block ``m``
     - Never on one word, because the frame took block ``m`` complete and the
       slot stays kept until the step ends.
   * - An error word ``{e[2i+1], e[2i]}`` at ``224 + i`` and the inverse
       output held at that address
     - The error word is written only after the error step has read the word
       that was there. For ``i`` = 3, 5, 7, 11, 15 and 23 that word holds
       the inverse outputs of a later sample pair (pairs 17, 9, 25, 21, 29
       and 27).
   * - A transform stage and the stage before it
     - A word is read only after the previous stage's write of it.
   * - A read on port A and a write on port B to one address in one cycle
     - Never issued.

Constraint link against the echo estimate and update
----------------------------------------------------

The fetch starts at offset ``F``, after the echo estimate, and the write-back
ends before offset 1,904 (2,160), before the next frame's update. No echo
estimate or update read of a filter block falls between its fetch and its
write-back, and the link needs no arbitration. The active ``freeze`` changes
only at frame starts. A job is therefore either written back whole or discarded
whole.

Configuration writes against frames and slots
---------------------------------------------

A ``CONTROL`` write in mid-frame changes the staging register only, and the
running frame keeps its active values. The copy at a frame start is made in
the cycle after ``frame_start`` (frame offset 1), from the staging value of
that cycle. A write that acts in the channel in that same cycle (see Register
chain) is not seen by the copy and takes effect at the following frame start.

Slot ``s`` reads ``SCHEDULE`` in cycle 512 + 1,536 s. A ``SCHEDULE`` write
acts 1 cycle after the cycle in which its data word moves, and the register
holds the new value from the next cycle. A write that acts in the cycle of a
slot's read takes effect from the next slot, and a job that has started runs to
its end whatever is written.

STATUS set and clear
--------------------

If a flag is set and cleared by a ``STATUS`` write in the same cycle, the flag
stays set. ``overrange`` is set in the cycle given in Registers, and in a frame
whose block sets it the flag ends as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - A write of 1 to bit 2 reaches the channel's register
     - ``overrange`` after the set
   * - before the cycle of the set
     - 1, set again by the error step
   * - in the cycle of the set
     - 1, the set wins
   * - in the cycle after the set
     - 0

Response back-pressure
----------------------

While ``rsp_ready`` is low, ``rsp_valid`` and ``rsp_data`` hold, and
``cfg_ready`` stays low, so the host can send no further packet. The design
loses nothing.

Underrun and overflow
---------------------

A frame that finds no new ready block (all 64 samples of both streams in) is
idle. Its outputs stay quiet and it sets ``underrun`` once a block has been
processed since reset, so the first frames after reset do not set it. Frames
take ready blocks in order. When samples arrive faster than one block per
frame, a frame that finds three waiting blocks, or two of which the newer has
waited four sample periods, processes the newest and sets ``overflow`` for the
blocks it skips. The rule is given exactly in *Dahlgren-EC specification*,
Frame processing. A sample that finds its FIFO full is dropped and sets
``overflow``. Both flags stay set until cleared through ``STATUS``.

Reset in mid-traffic
--------------------

A reset ends all traffic. A cancelled burst stops at the top within three edges
of ``rst_n`` being sampled low and does not resume. A configuration word taken
in the two cycles before the reset reaches the decoder is lost with its packet,
and a pending response is dropped, so the host must send the packet again after
T0. Samples in the FIFOs and incomplete blocks are lost. A constraint job that
was running is abandoned, and any partial write-back is removed by the SRAM
clear. After the reset the design behaves as after power-up.
