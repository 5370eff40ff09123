============================
Icefield-RDM rate de-matcher
============================

Icefield-RDM is the rate de-matcher and soft combiner of the NR uplink LDPC
receive chain. It sits between the demapper and one LDPC decoder. The demapper
delivers a descriptor for each code block and then the block's descrambled
6-bit LLRs, 16 per cycle. Icefield-RDM undoes the bit interleaving and the bit
selection of the rate matcher and adds every LLR into an 8-bit soft value of
the code block's circular buffer. Two such buffers (halves) are held, so the
decoder reads one code block while the next is combined into the other half.
The block is built in ASAP7 and runs at 983.04 MHz (period 1017.25 ps).


Structure
=========

The design is one top level, ``icefield_rdm``, with eight identical hardened
slices of ``rdm_slice`` (instances ``u_slice0`` to ``u_slice7``). Slice n holds
the base-graph columns whose index modulo 8 is n, for both halves, in four
SRAM banks (``fakeram7_64x256`` behind the wrapper ``rdm_bank``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Descriptor unit
     - Checks each descriptor, computes k0, the filler range and the first
       position and advance of every input lane. The setup is iterative and
       takes at most 64 cycles while the previous block streams.
   * - LLR input buffer
     - Takes LLR beats from the demapper under ``llr_ready``.
   * - Lane walkers
     - Sixteen walkers, one per input lane, give every LLR its column, word,
       lane and stream.
   * - Tag pipeline, part split and credit check
     - Counts the slots each beat opens in each slice, splits a beat into two
       parts where needed and holds it until every slice has room.
   * - Broadcast register
     - Sits at the centre of the top and drives one part per cycle to all
       slices.
   * - Completion and counters
     - Collects the slices' done pulses, signals completion to the decoder and
       keeps the event counters.
   * - Register ring
     - Control and status access on its own clock (``ring_clk``).
   * - Reorder bank (slice)
     - Gathers the LLRs of each stream's visit to one 32-lane word into a
       packing slot and hands closed slots to the combine engine in close
       order.
   * - Combine engine (slice)
     - Reads a word, adds the packet with saturation and writes the word back,
       one packet per cycle.
   * - Arbiter and write buffer (slice)
     - Give the decoder every bank it asks for and delay, but never drop, the
       combine engine's accesses.
   * - Decoder read path (slice)
     - Returns a word to the decoder exactly four cycles after the request.

A code block flows through the design as follows. The descriptor unit
prepares the block's lane walkers while the previous block is still
streaming. Each accepted beat is tagged by the walkers, and the tag pipeline
works out how many packing slots the beat opens in every slice. Because tags
depend on positions only and never on LLR values, this count is known before
the beat reaches the broadcast register. The credit check sends the beat once
every slice has the slots, and each slice registers it at its north pins in
the same cycle. In the slice, LLRs are placed into slots, closed slots are
combined into the banks, and the slice reports freed slots and the end of the
block back to the top. When all eight slices have finished a block, the top
signals completion to the decoder.


Function
========

Rate matching and its inverse
-----------------------------

The rate matcher of TS 38.212, 5.4.2 reads E bits from the circular buffer of
length Ncb, starting at k0, skipping filler bits and wrapping at Ncb (bit
selection, TS 38.212, 5.4.2.1). It then writes them row by row into Qm rows
and reads them column by column (bit interleaving, TS 38.212, 5.4.2.2).
Icefield-RDM runs both steps backwards for soft values. Every received LLR is
added to the circular-buffer position from which its bit was selected. When E
exceeds the number of non-filler positions, positions repeat and their LLRs
are combined.

The descriptor fields (bg, Zc, Qm, rv, E, Ncb, F, new and half) are listed with
the ports in Icefield-RDM interfaces. The following values are derived from
them.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Symbol
     - BG1
     - BG2
     - Meaning
   * - N
     - 66 Zc
     - 50 Zc
     - Length of the full circular buffer
   * - K
     - 22 Zc
     - 10 Zc
     - Information length including filler
   * - fe
     - K - 2 Zc
     - K - 2 Zc
     - End of the filler range (a column boundary)
   * - fs
     - fe - F
     - fe - F
     - Start of the filler range
   * - M
     - Ncb - F
     - Ncb - F
     - Number of non-filler positions

The starting position k0 follows TS 38.212, Table 5.4.2.1-2.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - rv
     - k0, BG1
     - k0, BG2
   * - 0
     - 0
     - 0
   * - 1
     - floor(17 Ncb / N) Zc
     - floor(13 Ncb / N) Zc
   * - 2
     - floor(33 Ncb / N) Zc
     - floor(25 Ncb / N) Zc
   * - 3
     - floor(56 Ncb / N) Zc
     - floor(43 Ncb / N) Zc

Descriptor legality
-------------------

A descriptor is legal only if every rule below holds. The lifting sizes are
those of TS 38.212, Table 5.3.2-1 (a x 2^j with a one of 2, 3, 5, 7, 9, 11, 13
and 15, up to 384), 51 values in all.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Reason
   * - Zc is a lifting size
     - Column and word arithmetic assume a valid Zc
   * - Qm is 1, 2, 4, 6 or 8
     - Modulation orders of the uplink
   * - E >= 1 and E mod Qm = 0
     - Every stream has E/Qm steps
   * - fe <= Ncb <= N
     - The buffer holds at least the systematic part and at most N positions
   * - F < fe
     - The filler range lies inside the systematic part
   * - M >= 33
     - A stream never returns to a lane of the word it is filling

A legal block takes B = ceil(E/16) beats. A rejected (illegal) block takes the
same number of beats from the LLR port, none for E = 0. Its LLRs are
discarded, nothing is written or cleared, and it completes in order with the
error flag set.

Positions
---------

LLR g of a block (0 <= g < E) arrives in beat t = g div 16 on lane
j = g mod 16. Its place in the soft buffer is defined by the steps below,
which are the reference definition used by the model.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Step
     - Value
     - Note
   * - 1
     - i = g mod Qm, s = g div Qm
     - Stream and step, with the bit interleaving undone
   * - 2
     - k = i (E/Qm) + s
     - Index into the selected sequence e
   * - 3
     - v0 = k0 if k0 < fs, fs if fs <= k0 < fe, k0 - F if k0 >= fe
     - Virtual index of k0
   * - 4
     - v = (v0 + k) mod M
     - Virtual index, fillers removed and wrapped
   * - 5
     - p = v if v < fs, else v + F
     - Circular-buffer position, filler skipped
   * - 6
     - column = p div Zc + 2, offset = p mod Zc
     - Columns 0 and 1 are punctured
   * - 7
     - word = offset div 32, lane = offset mod 32
     - Word 0 to 11, lane 0 to 31
   * - 8
     - slice = column mod 8, local column = column div 8
     - Local column 0 to 8

Columns 0 and 1 and the filler positions are never written. Within one beat
the LLRs of one stream lie at consecutive steps, and M >= 33 ensures that a
stream never meets the same position twice while it stays in one word, since a
word holds at most 32 positions. Different streams, and
one stream in different beats, can meet the same position. Every such LLR is
combined.

Lane walkers
------------

Because a beat has 16 lanes, lane j meets a fixed pattern of streams. For Qm
of 1, 2, 4 and 8 the lane stays on stream j mod Qm and advances 16/Qm steps a
beat. For Qm = 6 the lane's stream changes from i to (i + 4) mod 6 every beat,
and the e-index advances by 4E/6 + 2 when i is 0 or 1 and by 3 - 2E/6
otherwise, which repeats every three beats. Both advances are reduced modulo M
at setup.

Each walker holds its virtual position and its column and offset, and
advances once per beat by the advance that its current stream selects,
skipping the filler range and wrapping at Ncb. The recurrence must close in
one cycle, so the next position is chosen from precomputed candidate sums by
comparing the current position with thresholds derived from the descriptor.

The setup (checks, k0, fs, M, the first virtual position and the advances of
each lane) is iterative and takes at most 64 cycles. It overlaps the previous
block. The spacing of blocks that results is given in Icefield-RDM
interfaces, section Descriptor.


Broadcast, parts and slots
==========================

Parts
-----

The broadcast register drives one *part* per cycle, marked by ``bc_beat``. A
part carries up to 16 tagged lanes with local column, word, lane, stream and
LLR, and a per-slice ``bc_valid`` bit for each lane. Lanes without an LLR in
the part (the lanes of the last beat beyond E, every lane of a rejected
block, and the lanes left to the other part of a split beat) carry
``bc_valid`` = 0 in every slice and local column 15. The field layout is
given in Icefield-RDM interfaces, section Slice ports.

A beat is normally sent as one part. Let opened(n) be the number of LLRs of
the beat that open a slot in slice n under the slot rule below. If opened(n)
exceeds 8 in any slice, the beat is sent as two parts, lanes 0 to 7 first and
lanes 8 to 15 second. In each part the other eight lanes carry no LLR. The
first part of a block's first beat carries ``bc_first`` and the last part of
its last beat carries ``bc_last``. Opening is defined on the sequence of LLRs,
so it does not depend on the split.

Slot rule
---------

Each stream has at most one open slot in the whole block, not one per slice.
Taking a stream's LLRs in step order, an LLR opens a slot if it is the
stream's first LLR of the block, or if its slice, local column or word
differs from that of the stream's previous LLR. The slot of the previous LLR
closes at that moment. Every slot still open closes with the block's last
part. A slot therefore closes exactly when the stream's next LLR goes to
another word, in any slice, or at the end of the block.

A slice applies this rule locally. It sees the stream, column and word of
every lane, and ``bc_valid`` tells it which lanes are its own. An open slot of
stream s closes at the first lane of stream s in the part, in lane order,
that is not an own lane in the same column and word. A lane with local column
15 does not belong to any stream's sequence.

With one open slot per stream, at most 8 slots are open in a slice when a
part arrives, and a part opens at most 8 more, so 16 slots always suffice and
the credit loop cannot deadlock. The pool holds 20 slots because of the credit
loop's length. In the aligned case eight slots close and eight open at every
word boundary, 16 beats apart, and the eight that closed return their credits
19 cycles after the top released the boundary beat (2 cycles to the slice, 6
through the reorder bank, 8 packets at one a cycle, 3 back to the top). With
16 slots every boundary stalled 2 cycles. The four extra slots let the next
boundary go while up to four credits are still on their way.

Close order
-----------

Within one part, a slice closes its slots stream by stream, stream 0 first.
Within a stream, slots close in the order of the stream's LLRs, and at a
block's last part the stream's final slot is its last close. Closes of an
earlier part precede those of a later part. The order depends on positions
only, so stalls and decoder traffic never change it.

Credits and outstanding blocks
------------------------------

The top keeps a free-slot count free(n) for every slice, 20 after reset. A
part is sent only when free(n) >= opened(n) in every slice, and free(n) is
then reduced by opened(n). Every ``sts_credit`` pulse from slice n returns one
slot. A held part holds its beat and everything behind it, and nothing is
dropped.

At most two blocks are outstanding. The first part of a block waits while two
earlier blocks have not completed.

A rejected block is not broadcast. After its last beat has been taken, the
top sends one part with no valid lane, ``bc_first`` = ``bc_last`` = 1,
``bc_new`` = 0 and the block's half. For E = 0 this part is sent without
taking a beat.

Reorder bank
------------

The reorder bank (``rdm_reorder``) holds 20 slots. A slot stores 32 LLRs of
6 bits, 32 lane-valid bits, the local column, the word and the half. An LLR is
written into its stream's open slot at its lane, and lanes not written stay
invalid. Free slots come from a free list (a FIFO of slot indices, up to 8
taken per part). Closed slots enter a close-order FIFO, up to 16 per part. A
slot returns to the free list, and ``sts_credit`` is raised, in the cycle in
which the combine engine takes its packet. The
slot storage loads rarely and is clock-gated through ``rdm_clock_gate``.

The close-order FIFO also carries two tokens per block. A FIRST token (with
the half and the new-data flag) goes ahead of the block's first close, and a
LAST token follows its last close. The FIFO holds at least 20 packets and 4
tokens. A slot returns to the free list when the combine engine takes its
packet, and the slice then pulses ``sts_credit``.

The interface from the reorder bank to the combine engine is a valid/ready
pair at the head of the close-order FIFO, with registered outputs.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Width
     - Meaning
   * - ``pkt_valid``, ``pkt_ready``
     - 1, 1
     - Handshake. The head entry is taken when both are high
   * - ``pkt_kind``
     - 2
     - 0 packet, 1 FIRST token, 2 LAST token
   * - ``pkt_half``, ``pkt_new``
     - 1, 1
     - Half of the packet or token, new-data flag of a FIRST token
   * - ``pkt_col``, ``pkt_word``
     - 4, 4
     - Local column and word of a packet
   * - ``pkt_llr``
     - 192
     - 32 LLRs, lane l at bits 6l+5:6l
   * - ``pkt_mask``
     - 32
     - Lane-valid bits
   * - ``credit``
     - 1
     - One-cycle pulse when a packet (kind 0) is taken, sent out as
       ``sts_credit``


Combine
=======

Combine rules
-------------

The combine engine takes one packet per cycle and handles all 32 lanes
(``COMBINE_LANES`` = 32). It reads the packet's word, computes
sat8(old + sext(llr)) on every lane whose mask bit is set, keeps the other
lanes and writes the word back. The old value is taken as zero when the
word's valid bit is clear. Saturation clips to -128 to 127 in revision A and
to -127 to 127 in revision B (see Revisions). Each lane's adder and clip is
its own module (``rdm_lane_add``) so that the clip range can be changed by
ECO. A lane clips when the clip changes its value, and ``sts_saturated``
pulses for every packet in which at least one masked lane clipped.

The results are exactly those of combining the packets one after another in
close order. A packet whose word is still being written takes the newest
pending value from the pipeline or the write buffer instead of the bank
output, and a packet directly behind one for the same word takes the adder's
result in the next cycle. Because saturating addition is not associative, the
close order is part of the result.

New data and valid bits
-----------------------

Each half has one valid bit per word, 108 in all (9 columns of 12 words). Only
a write that reaches its bank sets the word's bit. A packet into a word whose
bit is clear adds to zero, so new data replaces the lanes it carries and
clears the other lanes of the word.

A FIRST token with the new-data flag waits at the engine's input until every
older write has reached its bank. It then clears all 108 valid bits of its
half, and no forwarding crosses it. A FIRST token without the flag passes
without effect. A LAST token passes once the block's last write has reached
its bank, and the slice then pulses ``sts_done``.

A core reset clears every valid bit, so the banks' power-up content is never
seen.

Memory map
----------

Word w of local column c in half h is stored as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Value
     - Range
   * - Bank
     - 2h + (c[0] xor w[0])
     - 0 to 3
   * - Line
     - 6c + (w div 2)
     - 0 to 53 of 64

The two words of a line fall in different banks, and neighbouring columns
alternate, so aligned streams in one slice spread over both banks of their
half. The decoder and the combine engine meet on a bank only when both
address the same half.

Arbitration
-----------

Each bank takes one access per cycle. The decoder takes its bank
unconditionally in the cycle after its request is registered at the slice
pins. The combine engine's accesses yield to it.

A combine write refused by the decoder goes to a write buffer with at least
as many entries as the pipeline has stages from read grant to write. A
combine read is granted only when a buffer entry is reserved for its packet's
write, so no write can be lost. Buffer entries retire in order, each in a
cycle in which its bank is free. Among the combine engine's own accesses to a
bank, a buffered write goes first, then the pipeline's write, then the read.
Forwarding covers every buffer entry, and the newest entry wins.

A granted access always completes, and a granted read's data is captured in
the next cycle. A refused read holds only its own packet and those behind it.
A decoder that addresses one bank in every cycle can starve the combine
engine. This is allowed, and the stall then reaches the LLR port through the
credits.

Decoder reads
-------------

A decoder read passes through four registers, so its data is on the ports
exactly four cycles after the request, and it is never stalled.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - e0
     - Request registered at the slice's south pins (the edge that ends the
       cycle in which the decoder drives it)
   * - e1
     - Address clocked into the bank, unconditionally
   * - e2
     - Bank output muxed into the decoder read register, together with the
       word's valid bit as it was in the bank-access cycle
   * - e3
     - Data masked by the valid bit and registered at the south pins

A request with a local column above 8 or a word above 11 returns zeros, still
with ``dec_rd_valid``, and pulses ``sts_range_error``. The port-level timing
is given in Icefield-RDM interfaces, section Decoder read.


Completion and counters
=======================

When all eight slices have pulsed ``sts_done`` for the oldest outstanding
block, the top pulses ``dec_done_valid`` for one cycle with the block's half
and with ``dec_done_error`` set if the block was rejected. Blocks complete in
the order of their descriptors. At that point every write of the block has
reached its bank.

The counters run on the core clock. Each is 16 bits wide and saturates at
0xFFFF. All four are cleared by a core reset and held at zero while CLEAR is
set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - BLOCKS
     - Completed blocks, rejected blocks included
   * - REJECTS
     - Completed blocks with ``dec_done_error`` set
   * - SATURATED
     - ``sts_saturated`` pulses of all slices
   * - RANGE
     - ``sts_range_error`` pulses of all slices

BLOCKS and REJECTS include a completion from the cycle after its
``dec_done_valid`` pulse, and by then SATURATED includes every clipped packet
of that block. RANGE includes an out-of-range request driven in cycle c from
cycle c + 6.


Register ring and clock crossings
=================================

The register ring is a 72-bit shift register on ``ring_clk`` (100 MHz,
asynchronous to ``clk``). It captures status, shifts, and updates three
control bits (ENABLE, CLEAR and SNAP_REQ). Its bit layout and operations are
given in Icefield-RDM interfaces, section Register ring. ENABLE = 0 keeps
``desc_ready`` low, and blocks already accepted still complete. CLEAR = 1
holds the counters at zero.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Signal
     - Direction
     - Crossing
   * - ENABLE, CLEAR
     - ring to core
     - Two-flop synchronizer (``rdm_sync``), reset by the core reset
   * - SNAP_REQ
     - ring to core
     - Two-flop synchronizer without reset (``rdm_sync_noreset``)
   * - SNAP_ACK, CORE_IN_RESET
     - core to ring
     - Two-flop synchronizer, reset by the ring reset
   * - Counter snapshot, 64 bits
     - core to ring
     - Qualified by the synchronized SNAP_ACK. The counter bits are loaded
       only while it is high, and the snapshot register is then stable
   * - ``rst_n``, ``ring_rst_n``
     - port to own domain
     - Two-flop synchronizer without reset

The counters reach the ring through a snapshot taken under a four-phase
handshake. The core synchronizes SNAP_REQ, and its acknowledge register
follows the synchronized request. On the request's rising edge (synchronized
request high, acknowledge still low) the core copies the four counters into
the snapshot register. Neither the acknowledge nor the snapshot has a reset.
They settle from the low request that a ring reset sets, so a core reset can
neither hang nor corrupt a transfer.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous at the ports. Each is
synchronized in its own domain by two flops and then used as a synchronous
reset. Every register has a synchronous reset or none, because ASAP7 has no
scan flop with an asynchronous reset. The core reset is registered once more
at the top and fans out to the top logic and to every slice's ``rst_n`` pin,
where the slice registers it again. The top logic uses a copy with the same
number of stages, so all core logic leaves reset in the same cycle, four
register stages after the port.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone
     - Ring reset alone
   * - Top logic and slices
     - Cleared. Blocks that have not completed when the reset acts are
       abandoned
     - Not affected. Traffic continues
   * - Valid bits
     - Cleared, so every read returns zero until written
     - Not affected
   * - Counters
     - Cleared
     - Not affected
   * - ``desc_ready``, ``llr_ready``
     - Low until the reset has left the slices
     - Not affected (ENABLE returns to 1)
   * - Decoder requests
     - Ignored until the reset has left the slices. Reads in flight are
       dropped
     - Not affected
   * - Ring registers
     - Keep their values
     - Return to their defaults (ENABLE = 1, CLEAR = 0, SNAP_REQ = 0)
   * - Snapshot and acknowledge
     - Keep their values. A transfer in progress completes
     - The request falls, and the acknowledge follows it

The exact cycles at which each port stops and resumes are given in
Icefield-RDM interfaces, section Resets.


Throughput
==========

The target is 16 LLRs per cycle on the sustained workload while the decoder
reads every slice in every cycle, which is 16 x 983.04 MHz = 15.7 G LLR/s. The
bench's sustained run prints ``FIGURE gllr_per_s <value>``. Its first block
is a short warm-up block (E = 1024) that carries the first descriptor's setup,
so the figure is the sum of E over the other blocks divided by the time from
the first accepted beat of the second block to the last accepted beat,
counted in whole cycles. Every stall cycle in that window costs about 0.003 G
LLR/s, so the target leaves room for about ten. The other cases below are
measured by the bench, and cells marked "to be measured" have not yet been
measured.

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Run
     - Workload
     - Target (G LLR/s)
     - Measured (G LLR/s)
   * - sustained
     - The twelve blocks of the table below, back to back, with every
       slice's decoder port reading the half that is not being combined in
       every cycle
     - 15.7
     - to be measured
   * - aligned
     - Qm = 8, E = 24576, Zc = 384 and Qm = 4, E = 12288, all streams of a
       beat in one slice
     - none set
     - to be measured
   * - smallzc
     - Zc = 2, Qm = 1, every column holding one word
     - none set
     - to be measured
   * - conflict
     - Decoder reads overlapping the half being combined
     - none set
     - to be measured

The blocks of the sustained run are offered in the order below. Their halves
alternate, and in every cycle the decoder port of every slice requests a word
of the half of the most recently completed block, which is the half not being
combined. LLR values do not affect the rate.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 8 8 12 12 10 10 10

   * - Block
     - bg
     - Zc
     - Qm
     - rv
     - E
     - Ncb
     - F
     - new
     - half
   * - 1
     - BG2
     - 64
     - 2
     - 0
     - 1024
     - 3200
     - 0
     - 1
     - 1
   * - 2
     - BG1
     - 384
     - 8
     - 0
     - 24576
     - 25344
     - 0
     - 1
     - 0
   * - 3
     - BG2
     - 384
     - 2
     - 1
     - 8000
     - 19200
     - 96
     - 1
     - 1
   * - 4
     - BG1
     - 384
     - 8
     - 2
     - 4096
     - 25344
     - 0
     - 0
     - 0
   * - 5
     - BG2
     - 16
     - 6
     - 3
     - 4800
     - 800
     - 20
     - 1
     - 1
   * - 6
     - BG1
     - 52
     - 4
     - 1
     - 6000
     - 3432
     - 30
     - 1
     - 0
   * - 7
     - BG1
     - 12
     - 8
     - 2
     - 4800
     - 792
     - 0
     - 1
     - 1
   * - 8
     - BG1
     - 176
     - 6
     - 3
     - 9000
     - 11616
     - 100
     - 1
     - 0
   * - 9
     - BG2
     - 104
     - 4
     - 2
     - 6400
     - 5200
     - 0
     - 0
     - 1
   * - 10
     - BG1
     - 224
     - 2
     - 3
     - 5000
     - 10000
     - 0
     - 1
     - 0
   * - 11
     - BG2
     - 72
     - 8
     - 1
     - 4000
     - 3600
     - 40
     - 1
     - 1
   * - 12
     - BG2
     - 40
     - 6
     - 0
     - 3000
     - 2000
     - 0
     - 1
     - 0

Some legal blocks run below 16 LLRs per cycle even while the decoder reads
the other half. Besides those of the smallzc run, these are blocks shorter
than 64 beats and blocks with heavy repetition. For a block shorter than 64
beats the setup is no longer hidden behind the previous block. Such a block
can take up to 64 cycles, so the rate falls to no less than E/64 LLRs per
cycle. Under heavy repetition a few positions take many LLRs. For example, a
block of BG2 with Zc = 48, Qm = 6, rv = 0, E = 8844, Ncb = 384 and F = 351
(M = 33) took 946 cycles for its 553 beats on the RTL testbench, with the
decoder reading the other half in every cycle.


Physical design
===============

Floorplan
---------

The die has an aspect ratio of 6:1, with the demapper on the north long edge
and the decoder on the south long edge. The eight slices stand in a row along
the south edge with their decoder pins, slice 0 at the west end, above a
2.16 um band that holds the top's port buffers (see the slice outline below). The
channels between slices are 10 um wide and hold no logic. The top logic is a
strip along the north edge. The descriptor unit, the walkers and the
broadcast register sit at its centre under the LLR and clock pins, and the
ring with its synchronizers sits at the west end under the ring pins.

A slice has its four SRAMs (33.25 x 46.8 um each) flush with its west and
east edges, two stacked on each side, with their pin edges facing a central
logic channel. The broadcast enters the north edge into the reorder bank,
which fills the north band and the upper channel. The combine engine and the
arbiter sit in the channel between the four pin edges, and the decoder read
mux and output registers fill the south band. The lower pair is oriented so
that its read-data pins face the south band.

Slice outline
-------------

The slice outline is derived from its cell area at a utilization of 52%.
Utilization is standard-cell area (logic, taps, clock and repair buffers,
without fill or decap) over the slice core less the SRAMs and their 2 um
halos. The project's own script measures it. The first estimate is
118 x 142 um per slice and 1014 x 169 um for the die.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - First estimate
   * - Slice core, 118 x 142 um
     - 16,756 um2
   * - Four SRAMs with 2 um halos, 4 x 37.25 x 50.8 um
     - 7,569 um2
   * - Area left for cells
     - 9,187 um2
   * - Cell area allowed at 52%
     - 4,777 um2
   * - Of which storage, about 5,000 scan flops (SDFHx1, 0.3645 um2)
     - 1,823 um2
   * - Die width, 8 x 118 + 7 x 10 um
     - 1,014 um
   * - Die height at 6:1
     - 169 um
   * - Top strip, 169 - 142 um
     - 27 um

The slice width w follows from the measured cell area A. The die is
8w + 70 um wide and (8w + 70)/6 um high, the slice is 27 um lower than the
die, and its area must equal A/0.52 + 7,569 um2. The estimate above is the
solution for A = 4,777 um2. In this outline the SRAMs with their halos take
74.5 um of the width and 101.6 um of the height, which leaves a central
channel of 43.5 um and 40.4 um for the north and south bands together. The outline is fixed at RTL freeze from the
measured cell area by the same arithmetic.

The first synthesis of the full RTL placed 9,917 um2 of cells, twice the
estimate, and would have filled 103% of the rows of the first outline. The
slice was therefore set to 146 x 179 um, which held that netlist at 52.0% of
its rows (19,069 um2), and the die to 8 x 146 + 70 = 1,238 um by 206 um (the
flow rounds it to 1,240.7 um on the site grid), 6.02:1 with the same 27 um
strip. The restructured RTL places 10,610 um2 of cells, 55.6% of those rows.

The RTL is frozen, and the outline is derived from the cell area that the
project's utilization script measured on that slice after the clock tree and
its setup and hold repair (run cts-slice-2, 85,359 cells including 7,137 hold
buffers). The banks with their halos cover 6,889 um2 of the core there,
rather than 7,569 um2, because the halos of a stacked pair overlap and are
clipped at the core edge, and the core is the slice less two rows at the
north and south edges (1.08 um of its height).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - At RTL freeze
   * - Cell area A after clock tree and repair
     - 12,392 um2
   * - Core needed, A/0.52 + 6,889 um2
     - 30,720 um2
   * - Slice height as a function of its width w, (8w + 70)/6 - 27 um
     - 1.333 w - 15.33 um
   * - Solution of w (1.333 w - 16.41) = 30,720
     - w = 158.1 um
   * - Slice outline, rounded up
     - 158.2 x 195.6 um
   * - Die, 8 x 158.2 + 7 x 10 um by (8 x 158.2 + 70)/6 um
     - 1,335.6 x 222.6 um (1,337.6 x 222.5 um on the site and row grid)
   * - Top strip
     - 27 um

At the outline of 146 x 179 um the same cells filled 64.9% of the core less
the banks (cts-slice-2).

The top did not route in that die (grt-top-1). Above a slice the top has
only M7, which runs north and south, so every east-west top wire must pass
within the strip. The strip's 25.5 um of rows held the top's logic, which
sits in the centre 560 um, and global route ended with 948,434 overflow. The
strip was therefore raised to 55 um, which doubles its tracks and halves the
logic's density in the centre. The slice keeps its area and becomes wider and
lower. Its cell area is taken from the routed slice (route-slice-2,
12,520 um2), where the first outline measured 52.45%, so that the routed
slice lands at 52%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - With the 55 um strip
   * - Cell area A after detailed routing
     - 12,520 um2
   * - Core needed, A/0.52 + 6,889 um2
     - 30,966 um2
   * - Slice height as a function of its width w, (8w + 70)/6 - 55 um
     - 1.333 w - 43.33 um
   * - Solution of w (1.333 w - 44.41) = 30,966
     - w = 169.96 um
   * - Slice outline, rounded up
     - 170.0 x 183.3 um (169.99 x 183.33 um on the grid)
   * - Die, 7 slice pitches of 180.14 um and one slice, by slice and strip
     - 1,431.0 x 238.4 um, 6.00:1
   * - Channel between slices
     - 10.15 um

The slice pitch is a multiple of the site and of the M5 track pitch
(0.432 um), which makes the channel 0.15 um wider than 10 um.

Sign-off asks for a buffer or pad at every port that switches, and a slice
pin does not count as one. The slices therefore stand 2.16 um above the
south edge rather than on it, and the top's 2,136 decoder port buffers sit in
the rows of that band, each below its slice pin. The decoder ports stay on
the south edge under their slice pins, on M3, because the band's M5 straps
could land on an M5 port. The band is a whole number of rows and of M4 and
M5 tracks, so the slices keep their track grid, and its height is taken from
the strip, which becomes 52.84 um, so the die stays 1,431.0 x 238.4 um. The
core starts one row above the south edge, because the grid generator drops
the vias of a rail that lies on the die edge, which leaves three rows of
0.27 um between the edge and the slices' 1 um halo.

Top strip and trunk
-------------------

The broadcast trunk runs east and west from the centre on M4 and M6 in the
top strip. Each side carries about 450 signal wires (357 shared broadcast
bits, and 16 ``bc_valid`` bits, 4 status bits and a reset for each of its four
slices). The 55 um strip offers 1,146 M4 tracks at 48 nm pitch and 859 M6
tracks at 64 nm pitch, which the top's own logic shares. The longest trunk
run, from the centre to the far pins of slices 0 and 7, is up to 715 um in the
derived die and must be covered in one cycle within the 610 ps budget of the
top side. The first estimate was about 345 ps over 430 um at SS.

Each trunk net gets a BUFx6f repeater at every slice pin position along its
path and more between them, so that no stage is longer than 95 um, each on
the net's own row of a 64-row band just above the slices. The four status
nets of each slice run back to the centre the same way. On the first routed
top a repeated stage cost 0.81 ps/um at SS at 180 um and 1.3 ps/um below
70 um (route-top-1), so the stage length is the shortest that stays near the
long-stage figure; the repair buffers that the first top put on 180 um
stages split them into uneven pieces. Timing repair at the top keeps every
buffer, because removing buffers merged stages into 300 um spans whose
delay the estimate after the clock tree did not show.

Power
-----

Slices route on M1 to M6 and bring VDD and VSS out as M6 strap pins. The top
routes signals up to M7 and builds the supply on M7, M8 and M9, with M8 and
M9 carrying power only. The SoC feeds the block from bumps on a 50 um pitch
for each rail, modelled as source points on the M9 straps under each bump.
The static IR-drop limit of 3% of the supply is shared as 1% inside a slice
and 2% from the bumps to the slice pins. The top share is reached only when
each bump is modelled as points spread under its footprint. Each SRAM counts
3 mW in the analysis, 96 mW for the 32 banks.

Clocking and SRAM timing
------------------------

The core clock enters at the north centre and drives the top's registers and
the eight slice clock pins. The tree builder balances the top's registers
against the slices' latest internal register, which it reads from the slice
views (430 ps after the slice pin at SS), with a chain of delay buffers at
the root of the register branch. The broadcast leaves a top register near
the centre and needs up to 715 um of trunk, so the top takes about 200 ps of
that chain out again at SS, and the top's registers are clocked ahead of the
slices' registers by that much. The ``sts_`` paths back to the top pay for
it, so the registers that capture them are clocked 150 ps later than the
top's other registers at SS. These are the 24 status capture registers
(``u_completion/done_q``, ``u_counters/range_q`` and
``u_counters/saturated_q``) and the dispatch's eight credit registers
(``u_dispatch/credit_q``). Each of them gets its own chain of
BUFx4_ASAP7_75t_L at its clock pin, with the number of buffers that comes
closest to 150 ps at SS (six in cts-top-8). Their own fan-out is short. The
top's clock nets route on M5 to M7, because the trunk fills M4 in the strip.
Each slice has one clock.

The 32 lock-up latches on the slice chains' inputs are port registers, so
they must be clocked within 5% of the period of the top's registers' mean.
Each slice's four latches hang on one buffer from that slice's clock tap,
and delay buffers bring them to the top's mean at SS. A latch opens on the
falling edge, so the slice's first scan flop keeps half a period less the
advance for hold (about 300 ps at speed and 4.8 ns in shift), and it loses
the same half period for setup. The latch therefore works only while the
slice's registers lag the latch by less than half a period.

The ring clock has its own nodes at the west end of the strip. In mode
``func`` the core clock has a period of 1017.25 ps, and in mode ``shift``
(scan shift, ``scan_en`` = 1) it runs at 10 ns. The ring clock is 10 ns in
both modes.

Setup is checked at SS (0.63 V, 100 C) with 30 ps uncertainty and a 5% derate.
Hold is checked at SS and FF with 8 ps uncertainty. The SRAM's Liberty view is
typical only, so its arcs take a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM arc
     - Liberty (typical)
     - With 10% derate
   * - Clock to read data
     - 218 ps
     - 240 ps
   * - Setup of address, data and enables
     - 50 ps
     - 55 ps
   * - Hold of address, data and enables
     - 50 ps
     - 55 ps

The bank hold is paid by the clock tree rather than by delay cells. The four
banks of a slice are clocked about 40 ps ahead of the registers that drive
them. A bank input must hold 55 + 8 = 63 ps after the bank's clock edge. The
early clock provides 40 ps, and the driving register's clock to output adds
at least 33 ps (SDFHx1 at FF with the smallest load and slew), so the pins
have 10 ps of margin before any wire delay. A buffer chain on each of the
1,056 SRAM input pins is avoided in this way.

The early clock costs the paths into a bank 40 ps. A register-to-bank path has
1017.25 - 30 - 40 - 55 = 892 ps for the register, the logic and the wire. It
returns the same 40 ps to the paths out of a bank. Read data is valid
240 - 40 = 200 ps after the core clock edge, which leaves 787 ps, less the
capturing register's setup, for the bank output mux.

Port budgets
------------

The port budgets (the delay outside the block, listed per port in
Icefield-RDM interfaces, section Top ports) leave the following time inside,
after the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Ports
     - Outside
     - Inside
   * - ``llr_``, ``desc_`` inputs
     - 460 ps
     - 527 ps to the first register
   * - ``llr_ready``, ``desc_ready``
     - 510 ps
     - 477 ps from the register
   * - ``dec_`` inputs and outputs
     - 410 ps
     - 577 ps
   * - ``ring_`` inputs and ``ring_out``
     - 5 ns of 10 ns
     - 4.97 ns
   * - ``scan_`` in shift mode
     - 4 ns of 10 ns
     - 5.97 ns
   * - Slice ``bc_`` inputs and ``sts_`` outputs
     - 610 ps in the top (60%)
     - 377 ps in the slice
   * - Slice ``dec_`` ports
     - The top's 410 ps
     - 577 ps in the slice

Every slice input and output is registered at its pin, and every top output
is driven by a register.

Scan and test
-------------

Scan covers every flop. Each slice has four chains, and the top has four
core chains and one ring chain, 37 in all on ``scan_in`` and ``scan_out``. The
RTL declares the scan ports. The slice's RTL ties ``scan_out`` to zero and
leaves ``scan_in`` unused, the top's RTL takes ``scan_in[31:0]`` through the
lock-up latches to the slices, and the flow stitches the slices' chains and
the top's chains 32 to 36. Every clock gate is the kit's ICG
behind ``rdm_clock_gate`` with its test enable on ``scan_en``. Each slice
chain's input passes a lock-up latch in the top's RTL (``rdm_lockup``, the
kit's DLLx1), which the top's tree clocks with the top's registers. SRAMs,
clock gates, lock-up latches and synchronizers are instantiated only through
their wrappers.


Combine width and cell count
============================

``COMBINE_LANES`` is fixed at 32. With 16 lanes, a packet whose valid lanes
span both halves of its word needs two passes. In the aligned case (Qm = 8,
E = 24576, Zc = 384) all eight streams of a beat fall in one slice and every
packet fills 32 lanes, so eight packets every 16 beats keep a 16-lane engine
busy in every cycle. Any cycle that the decoder then takes from the engine's
bank is never recovered, and the stream falls below 16 LLRs per beat. With 32
lanes the same case keeps the engine busy in half of the cycles. The 16-lane
engine is not built: the package constant still exists, and a value of 16
stops elaboration.

The plan estimated 22,000 cells per slice (about 5,000 of them scan flops)
and 15,000 for the top before about 3,000 trunk repeaters. The signoff limits
are 44,000 cells per slice and 30,000 for the top, of which synthesis may
reach 1.5 times (buffers and ties aside), and at most 32% of the cells may be
SLVT. The counts below are after synthesis of the restructured RTL (runs
place-slice-5 and place-top-5), with the top's 32 lock-up latches added at
synthesis since place-top-13.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Flops
   * - Reorder bank (``rdm_reorder``, ``rdm_slot_store``, ``rdm_free_list``,
       ``rdm_close_fifo``, ``rdm_head_copy``)
     - 51,528
     - not split
   * - Combine engine, lane adders and write buffer (``rdm_combine``,
       ``rdm_lane_add``, ``rdm_bank_arbiter``)
     - 12,633
     - not split
   * - Valid bits
     - 1,868
     - 216
   * - Decoder read path
     - 2,049
     - not split
   * - Pin registers and glue (``rdm_slice``)
     - 1,302
     - not split
   * - Slice total
     - 69,380 (62,230 logic cells)
     - 11,857
   * - Descriptor unit and lane walkers (``rdm_lane_tags``,
       ``rdm_desc_setup``, 16 x ``rdm_lane_walker``)
     - 28,298
     - not split
   * - Dispatch: tags, parts, credits and broadcast (``rdm_dispatch``)
     - 13,844
     - not split
   * - LLR buffer and descriptor queue
     - 1,647
     - not split
   * - Completion, counters, ring and snapshot
     - 1,145
     - not split
   * - Lock-up latches on the slice chains (``rdm_lockup``)
     - 32
     - none
   * - Top total (without the slices)
     - 44,992
     - 5,395

The slice is 3.2 times the estimate, and the reorder bank is three quarters
of it. The estimate counted the slot storage (20 slots of 233 bits are 4,660
flops) but not the network that writes 16 broadcast lanes into any lane of
any slot, nor the three pipeline stages that find openings, closes and close
order, which carry the 16 lanes' tags. The top is 3.0 times its estimate,
mostly the 16 walkers with their candidate sums and the setup's dividers,
which were widened for timing (place-top-5).
The slice outline was enlarged to 146 x 179 um to hold the first synthesis
at 52%. At RTL freeze it was derived again from the measured cell area after
the clock tree and repair, which gives 158.2 x 195.6 um (see the slice
outline above).


Revisions
=========

Two revisions of the block are built and delivered. Revision A is the design
described in the sections above. Revision B serves decoders that store LLRs in
sign-magnitude and therefore cannot represent -128. It is a functional ECO of
the clip in every combine lane and differs from revision A only as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision A
     - Revision B
   * - Clip range of a lane
     - -128 to 127
     - -127 to 127
   * - Exact sums old + llr that clip
     - Below -128 or above 127
     - Below -127 or above 127
   * - Soft values stored and read by the decoder
     - -128 to 127
     - -127 to 127
   * - REVISION (ring bits 71:69)
     - 0
     - 1

A sum of exactly -128 fits in eight bits, but revision B writes it as -127,
so it counts as a clip. Its packet pulses ``sts_saturated`` and is counted
in SATURATED like any other clip, because the counter is read as the number
of packets whose result was altered by saturation. Since no stored value is
ever -128 in revision B, the old value of a lane is always within -127 to 127.

Everything else is the same in both revisions: the ports and their pin
positions, the port budgets, the clocks, the decoder read latency, the
completion order, the throughput and the register ring apart from bits
71:69. The change is a comparison of the sum with -128 and a wider clip
select in each lane, both on the accumulate loop.

Integration tells the revisions apart by the REVISION field, which a capture
of the register ring loads into bits 71:69. Revision A reads zero there,
because these bits were reserved and always captured as zero, so revision A
needs no change. A field read over the ring was chosen over a distinction by
macro name only, because the software that configures the decoder must know
at run time which clip range it receives, and a register read on the part is
the usual way to find out. The field only changes a constant that the
capture loads.

Revision A is built from ``rtl/`` and ``rtl_spec/`` as they are. Revision B's
changes to the RTL, the specification RTL, the model and the bench are kept
as patches in ``eco/revb/``. ``make revb-src`` copies the sources to
``build/revb/`` and applies the patches there in the order rtl, model,
bench. The design files in the copy point into the copy, and the copy's
specification RTL gets a manifest of its patched state.


Verification
============

Every bench run is checked against the reference model, which implements the
positions, the close order and the combine rules above. The test cases are
generated by the model into ``tests/cases``. Each case starts from the state
after a core reset, with every valid bit clear.

The first complete RTL is frozen as the specification RTL. A restructured RTL
must reproduce its port traces cycle for cycle on the sustained and
bank-conflict workloads. In revision B the patched RTL must reproduce
the patched specification RTL in the same way (``make trace-revb``).
