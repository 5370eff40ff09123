=======================
Icefield-RDM interfaces
=======================

Icefield-RDM has two interfaces on the core clock ``clk`` and one on the
ring clock ``ring_clk``. The demapper sends descriptors and LLR beats from
the north. The decoder reads each slice directly at the south edge and
receives a completion for every code block. The register ring gives control
and status access. Every top output is driven by a register, and every slice
input and output is registered at the slice's pin.

All handshakes below count cycles of ``clk``. A cycle ends at a rising edge,
and a signal driven in cycle c is sampled at the edge that ends cycle c. A
transfer on a valid/ready pair takes place at an edge where both are high.
Once valid is high, the source keeps it high and keeps the data stable until
the transfer.


Top ports
=========

Budgets are the delay outside the block, measured from the clock edge at the
port. Decoder ports of slice n are wired straight to ``u_slice<n>``, so their
bits are given per slice.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 12 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, period 1017.25 ps or longer in mode ``func``, 10 ns in
       mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``llr_valid``
     - in
     - 1
     - clk
     - in 460 ps
     - A beat is offered
   * - ``llr_data``
     - in
     - 96
     - clk
     - in 460 ps
     - 16 LLRs, lane j at bits 6j+5:6j, two's complement
   * - ``llr_ready``
     - out
     - 1
     - clk
     - out 510 ps
     - The block takes a beat
   * - ``desc_valid``
     - in
     - 1
     - clk
     - in 460 ps
     - A descriptor is offered
   * - ``desc_bg``
     - in
     - 1
     - clk
     - in 460 ps
     - Base graph, 0 for BG1, 1 for BG2
   * - ``desc_zc``
     - in
     - 9
     - clk
     - in 460 ps
     - Lifting size Zc
   * - ``desc_qm``
     - in
     - 4
     - clk
     - in 460 ps
     - Modulation order Qm (1, 2, 4, 6 or 8)
   * - ``desc_rv``
     - in
     - 2
     - clk
     - in 460 ps
     - Redundancy version
   * - ``desc_e``
     - in
     - 20
     - clk
     - in 460 ps
     - Number of LLRs E
   * - ``desc_ncb``
     - in
     - 15
     - clk
     - in 460 ps
     - Circular-buffer length Ncb
   * - ``desc_filler``
     - in
     - 14
     - clk
     - in 460 ps
     - Number of filler bits F
   * - ``desc_new``
     - in
     - 1
     - clk
     - in 460 ps
     - New data. The half is cleared before the block is combined
   * - ``desc_half``
     - in
     - 1
     - clk
     - in 460 ps
     - Half that the block is combined into
   * - ``desc_ready``
     - out
     - 1
     - clk
     - out 510 ps
     - The block takes a descriptor
   * - ``dec_req_valid``
     - in
     - 8
     - clk
     - in 410 ps
     - Read request, bit n for slice n
   * - ``dec_req_half``
     - in
     - 8
     - clk
     - in 410 ps
     - Half to read, bit n for slice n
   * - ``dec_req_col``
     - in
     - 32
     - clk
     - in 410 ps
     - Local column 0 to 8, bits 4n+3:4n for slice n
   * - ``dec_req_word``
     - in
     - 32
     - clk
     - in 410 ps
     - Word 0 to 11, bits 4n+3:4n for slice n
   * - ``dec_rd_valid``
     - out
     - 8
     - clk
     - out 410 ps
     - Read data valid, bit n for slice n
   * - ``dec_rd_data``
     - out
     - 2048
     - clk
     - out 410 ps
     - Read word, bits 256n+255:256n for slice n, lane l of the word at
       bits 8l+7:8l of that field, two's complement
   * - ``dec_done_valid``
     - out
     - 1
     - clk
     - out 410 ps
     - One-cycle pulse, a code block has completed
   * - ``dec_done_half``
     - out
     - 1
     - clk
     - out 410 ps
     - Half of the completed block
   * - ``dec_done_error``
     - out
     - 1
     - clk
     - out 410 ps
     - The completed block was rejected
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - in 5 ns
     - Serial data into bit 71
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - in 5 ns
     - Shift toward bit 0
   * - ``ring_capture``
     - in
     - 1
     - ring_clk
     - in 5 ns
     - Load the shift register from status
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - in 5 ns
     - Copy the control bits from the shift register
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - out 5 ns
     - Bit 0 of the shift register
   * - ``scan_en``
     - in
     - 1
     - clk
     - 4 ns, shift
     - Scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 37
     - clk
     - 4 ns, shift
     - Scan chain inputs (32 slice chains, 4 top core chains, 1 ring chain)
   * - ``scan_out``
     - out
     - 37
     - clk
     - 4 ns, shift
     - Scan chain outputs, tied to zero in the RTL


Slice ports
===========

Every input and output of ``rdm_slice`` is registered at its pin, ``rst_n``
included. The ``bc_`` inputs and ``sts_`` outputs leave 610 ps (60% of the
period) to the top, and the ``dec_`` ports carry the top's budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 12 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - registered
     - Core reset from the top, synchronous after the pin register
   * - ``bc_beat``
     - in
     - 1
     - clk
     - in 610 ps
     - A part is broadcast in this cycle
   * - ``bc_valid``
     - in
     - 16
     - clk
     - in 610 ps
     - Lane j carries an LLR of this part for this slice
   * - ``bc_llr``
     - in
     - 96
     - clk
     - in 610 ps
     - LLR of lane j at bits 6j+5:6j
   * - ``bc_col``
     - in
     - 64
     - clk
     - in 610 ps
     - Local column of lane j at bits 4j+3:4j, 15 for a lane without LLR
   * - ``bc_word``
     - in
     - 64
     - clk
     - in 610 ps
     - Word of lane j at bits 4j+3:4j
   * - ``bc_lane``
     - in
     - 80
     - clk
     - in 610 ps
     - Lane within the word of lane j at bits 5j+4:5j
   * - ``bc_stream``
     - in
     - 48
     - clk
     - in 610 ps
     - Stream of lane j at bits 3j+2:3j
   * - ``bc_first``
     - in
     - 1
     - clk
     - in 610 ps
     - First part of a block
   * - ``bc_last``
     - in
     - 1
     - clk
     - in 610 ps
     - Last part of a block
   * - ``bc_new``
     - in
     - 1
     - clk
     - in 610 ps
     - New-data flag of the block
   * - ``bc_half``
     - in
     - 1
     - clk
     - in 610 ps
     - Half of the block
   * - ``dec_req_valid``
     - in
     - 1
     - clk
     - in 410 ps
     - Read request
   * - ``dec_req_half``
     - in
     - 1
     - clk
     - in 410 ps
     - Half to read
   * - ``dec_req_col``
     - in
     - 4
     - clk
     - in 410 ps
     - Local column
   * - ``dec_req_word``
     - in
     - 4
     - clk
     - in 410 ps
     - Word
   * - ``dec_rd_valid``
     - out
     - 1
     - clk
     - out 410 ps
     - Read data valid
   * - ``dec_rd_data``
     - out
     - 256
     - clk
     - out 410 ps
     - Read word, lane l at bits 8l+7:8l
   * - ``sts_done``
     - out
     - 1
     - clk
     - out 610 ps
     - One-cycle pulse, the slice has finished the oldest block
   * - ``sts_credit``
     - out
     - 1
     - clk
     - out 610 ps
     - One-cycle pulse, one packing slot is free again
   * - ``sts_saturated``
     - out
     - 1
     - clk
     - out 610 ps
     - One-cycle pulse, a packet clipped in at least one lane
   * - ``sts_range_error``
     - out
     - 1
     - clk
     - out 610 ps
     - One-cycle pulse, a decoder request was out of range
   * - ``scan_en``
     - in
     - 1
     - clk
     - 4 ns, shift
     - Scan enable
   * - ``scan_in``
     - in
     - 4
     - clk
     - 4 ns, shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - clk
     - 4 ns, shift
     - Scan chain outputs, tied to zero in the RTL


Descriptor
==========

A descriptor is taken at an edge where ``desc_valid`` and ``desc_ready`` are
both high. ``desc_ready`` is a register output and never depends on
``desc_valid`` in the same cycle. It is low while the core logic is in reset
and while ENABLE is 0, and it can be low in any other cycle, for example
while the descriptor queue is full.

Every descriptor is taken, legal or not. The legality rules are given in
the specification (Icefield-RDM rate de-matcher, section Descriptor
legality). A rejected descriptor still takes its ceil(E/16) beats and
completes in order with ``dec_done_error`` = 1.

The setup of a block takes at most 64 cycles and overlaps the streaming of
the previous block. To stream without a bubble, the source offers the next
descriptor as soon as the previous one has been taken. Blocks of 64 beats or
more then follow each other without a bubble. A block that follows a block
shorter than 64 beats, or a pause of the LLR port, can take one cycle more
than its beats.


LLR stream
==========

A beat is taken at an edge where ``llr_valid`` and ``llr_ready`` are both
high. ``llr_ready`` is a register output. Beats are assigned to blocks in the
order of their descriptors, and block b takes exactly ceil(E/16) beats
(none for E = 0). A block always starts on a new beat, and lanes of its last
beat at or beyond E are ignored. LLR g of a block is lane g mod 16 of the
block's beat g div 16. ``llr_valid`` can rise before the block's descriptor
has been taken, but no beat of the block is taken before then.

For example, a block with E = 40 takes three beats. Its third beat carries
LLRs 32 to 39 on lanes 0 to 7, and lanes 8 to 15 are ignored. The next
block's LLR 0 is lane 0 of the following beat.

``llr_ready`` can fall in any cycle, for example when a slice is short of
packing slots, and the source must then wait. It is low while the core logic
is in reset.


Decoder read
============

Each slice has its own request and read port, and the slices are
independent. A request driven in cycle c (``dec_req_valid[n]`` = 1 with its
half, column and word) is answered in cycle c + 4 with ``dec_rd_valid[n]`` = 1
and the word on ``dec_rd_data[256n+255:256n]``. A request can be driven in
every cycle, and every request is answered exactly four cycles later. There
is no ready signal, and the decoder is never stalled.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Signal (slice n)
     - c
     - c + 1
     - c + 2
     - c + 3
     - c + 4
   * - ``dec_req_valid[n]``
     - 1
     - any
     - any
     - any
     - any
   * - ``dec_req_half``, ``col``, ``word``
     - address
     -
     -
     -
     -
   * - bank access
     -
     - this cycle
     -
     -
     -
   * - ``dec_rd_valid[n]``
     -
     -
     -
     -
     - 1
   * - ``dec_rd_data`` field n
     -
     -
     -
     -
     - word

The word returned is the content of the bank in the access cycle c + 1,
masked by the word's valid bit in that cycle. A word whose valid bit is clear
reads as zero. A request with a column above 8 or a word above 11 returns
zero, still with ``dec_rd_valid``, and increments the RANGE counter.
``dec_rd_data`` is not defined in a cycle in which ``dec_rd_valid`` is low.

Reading the result of a block
-----------------------------

When ``dec_done_valid`` is high, every write of the completed block has
reached its bank. A request driven in the cycle of ``dec_done_valid`` or
later returns the block's result, as long as no later block has started
combining into the same half.


Completion
==========

For every descriptor taken, ``dec_done_valid`` is high for exactly one cycle,
with ``dec_done_half`` = the block's half and ``dec_done_error`` = 1 if the
block was rejected. Completions come in the order of the descriptors. There
is no ready signal. Between completions ``dec_done_half`` and
``dec_done_error`` hold the values of the last completion, and a core reset
sets both to 0.


Broadcast and status (slice ports)
==================================

The top drives one part in a cycle with ``bc_beat`` = 1. All other ``bc_``
inputs are don't-care when ``bc_beat`` = 0, and a slice ignores them in such
a cycle. ``bc_llr``, ``bc_col``, ``bc_word``, ``bc_lane`` and ``bc_stream``
are the same for every slice, and only ``bc_valid`` differs. Lane j of a
part is one of the slice's own LLRs exactly when ``bc_valid[j]`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Lane state
     - Fields
   * - Own LLR
     - ``bc_valid[j]`` = 1, all fields meaningful
   * - LLR of another slice
     - ``bc_valid[j]`` = 0, stream, local column, word and lane meaningful,
       because they decide when an own slot closes
   * - No LLR in this part (beyond E, a rejected block, or the other half of
       a split beat)
     - ``bc_valid[j]`` = 0 in every slice and ``bc_col`` = 15. The lane does
       not belong to any stream's sequence, and its other fields are
       don't-care

``bc_first`` marks the first part of a block and ``bc_last`` its last part.
They are both set on the single part of a rejected block, which has no valid
lane and ``bc_new`` = 0. ``bc_new`` and ``bc_half`` are the block's flags and
are meaningful on every part.

The ``sts_`` outputs are one-cycle pulses, at most one of each kind per slice
and cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Pulses
   * - ``sts_done``
     - Once per block, legal or rejected, after the block's LAST token has
       passed the combine engine. Blocks finish in order in every slice
   * - ``sts_credit``
     - Once per packet taken by the combine engine, which frees one slot
   * - ``sts_saturated``
     - Once per packet in which at least one masked lane clipped
   * - ``sts_range_error``
     - Once per out-of-range decoder request


Register ring
=============

The ring is a 72-bit shift register between ``ring_in`` and ``ring_out`` on
``ring_clk``. ``ring_out`` is bit 0. At each ``ring_clk`` edge at most one
operation takes place, chosen by priority.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Priority
     - Input
     - Operation at the edge
   * - 1
     - ``ring_capture``
     - Load all 72 bits from status as in the bit table
   * - 2
     - ``ring_shift``
     - Shift toward bit 0. ``ring_in`` enters bit 71
   * - 3
     - ``ring_update``
     - Copy bits 64 to 66 into the control registers

A read is a capture followed by 72 shifts. Bit k is on ``ring_out`` after the
capture and k shifts. A write shifts in 72 bits, of which the first shifted
in ends at bit 0, and then updates. Reading and writing can be combined in one
pass of capture, 72 shifts and update.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Bits
     - Name
     - Capture loads
     - Update
   * - 15:0
     - BLOCKS
     - Snapshot of BLOCKS if the synchronized SNAP_ACK is 1, else 0
     - No effect
   * - 31:16
     - REJECTS
     - Snapshot of REJECTS, qualified as above
     - No effect
   * - 47:32
     - SATURATED
     - Snapshot of SATURATED, qualified as above
     - No effect
   * - 63:48
     - RANGE
     - Snapshot of RANGE, qualified as above
     - No effect
   * - 64
     - ENABLE
     - Current value
     - Copied, default 1
   * - 65
     - CLEAR
     - Current value
     - Copied, default 0
   * - 66
     - SNAP_REQ
     - Current value
     - Copied, default 0
   * - 67
     - SNAP_ACK
     - Acknowledge of the core, synchronized to ``ring_clk``
     - No effect
   * - 68
     - CORE_IN_RESET
     - 1 while the core logic is in reset, synchronized to ``ring_clk``
     - No effect
   * - 71:69
     - REVISION
     - 0 in revision A, 1 in revision B
     - No effect

ENABLE = 0 keeps ``desc_ready`` low. Blocks already taken still take their
beats and complete. CLEAR = 1 holds all four counters at zero. Both reach the
core through a two-flop synchronizer, so they take effect within four
``clk`` cycles of the ``ring_update`` edge. After a ring reset the shift
register holds the control defaults in bits 64 to 66 and zero elsewhere.
Once the ring reset has been applied, ``ring_clk`` can stop between ring
operations, and the core keeps the last ENABLE and CLEAR.

Counter snapshot
----------------

The counters are read through a four-phase handshake.

1. Write SNAP_REQ = 1, keeping ENABLE and CLEAR.
2. Capture and read until bit 67 (SNAP_ACK) is 1. The counter bits of that
   capture hold the snapshot.
3. Write SNAP_REQ = 0.
4. Capture and read until SNAP_ACK is 0 before the next request.

The core copies the counters into the snapshot in the one ``clk`` cycle in
which it first sees the synchronized request high while its acknowledge is
still low. The snapshot does not change while SNAP_ACK is 1. Captures taken
while SNAP_ACK is 0 read zero in bits 0 to 63.


Resets
======

Both resets are asynchronous at the ports and synchronized in their own
domains. A port accepts a transfer only when its own logic is out of reset,
and the first transfer after that is accepted. ``rst_n`` and ``ring_rst_n``
are independent, so either can be applied while the other domain runs.

Core reset
----------

The core reset passes through four registers (two synchronizer flops, the
top's reset register and the slice's pin register), and the top logic uses a
copy with the same depth. Let cycle 0 be the cycle at whose end ``rst_n`` is
first sampled low, or, on release, first sampled high. An asynchronous edge
close to the clock edge can move every count below by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behaviour
   * - ``desc_ready``, ``llr_ready``
     - Low from cycle 5 after assertion until the logic is out of reset.
       After release they are low through cycle 4 and rise when the block
       can take a transfer. Transfers in cycles 0 to 4 of the assertion are
       lost with the rest of the state
   * - Decoder request, assertion
     - Requests driven up to cycle 0 are answered. Later requests are not
       answered
   * - Decoder request, release
     - Requests driven in cycles 0 to 3 are ignored. Every request from
       cycle 4 on is answered
   * - ``dec_done_valid``
     - A block can still complete up to cycle 4 of the assertion, because
       the logic is reset at the edge that ends cycle 4. From cycle 5 on,
       blocks in progress are abandoned and never complete
   * - Counters and valid bits
     - Zero after the reset. Every read returns zero until the word is
       written again

A core reset leaves the ring registers as they are. The snapshot register and
the core's acknowledge have no reset, so a snapshot handshake in progress
completes and the snapshot keeps its value. While the core is in reset the
counters read as zero if a new snapshot is taken. After a core reset the
source starts again with a descriptor and its first beat.

Ring reset
----------

Let ring cycle 0 be the ``ring_clk`` cycle at whose end ``ring_rst_n`` is
first sampled high. Ring operations in ring cycles 0 and 1 are ignored, and
from ring cycle 2 on they take effect. While ``ring_rst_n`` is low the ring
registers take their defaults, so ENABLE returns to 1, CLEAR to 0 and SNAP_REQ
to 0. The core's acknowledge then follows the low request. Core traffic is not
interrupted.

The acknowledge and snapshot start unknown in simulation. A bench must apply
a ring reset with ``clk`` running before the first snapshot, which lets the
acknowledge settle from the low request within four ``clk`` cycles.


Ordering and conflicts
======================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Decoder and combine engine on one bank in one cycle
     - The decoder wins. The combine access is delayed, a write through the
       write buffer and a read by retrying, and is never lost
   * - Decoder read and combine write on one word
     - The read returns the bank content in its access cycle, masked by that
       cycle's valid bit. Combine writes still in the pipeline or the write
       buffer are not seen, so the value is one the word has held during the
       block (zero after a new-data clear)
   * - Two streams, or one stream in two beats, on one position
     - Both LLRs are combined, in close order. With saturation the order
       matters, and it depends on positions only
   * - New-data FIRST token and older writes to its half
     - The token waits until every older write has reached its bank, then
       clears the half's valid bits
   * - Packets of different slices
     - Independent. Their relative order is free
   * - ``sts_`` pulses of different slices in one cycle
     - All are counted. SATURATED and RANGE can step by up to 8 in a cycle
   * - Decoder requests to different slices
     - Independent, each answered four cycles later
   * - Capture, shift and update at one ``ring_clk`` edge
     - Only the highest-priority operation takes place
   * - CLEAR = 1 and a counted event
     - The counter stays at zero
   * - ENABLE falling while blocks are outstanding
     - Blocks already taken complete. No new descriptor is taken
   * - A transfer and either reset
     - No port accepts while its logic is in reset. The first transfer after
       the reset has left the logic is accepted
   * - A snapshot and a core reset
     - The snapshot completes and keeps its value


Revisions
=========

Revision A and revision B have the same ports, pins, budgets, handshakes and
latencies. They differ in the clip of the combine lanes and in the REVISION
field of the register ring.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision A
     - Revision B
   * - Lane values of ``dec_rd_data``
     - -128 to 127
     - -127 to 127, never -128
   * - A masked lane clips when old + llr is
     - Below -128 or above 127
     - Below -127 or above 127
   * - Value written for a clipped lane
     - -128 or 127
     - -127 or 127
   * - REVISION, bits 71:69 of a capture
     - 0
     - 1

In revision B a sum of exactly -128 is written as -127 and counts as a clip,
so its packet pulses ``sts_saturated`` and steps SATURATED. Every other rule
of this document holds for both revisions. Software identifies the revision
by a ring read.
