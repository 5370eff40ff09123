=============
Design review
=============

The plan was reviewed by reading it against the requirements, first in full
(findings R1 to R8) and then again after the first fixes (cases C1 to C5).
Every finding was fixed in the specification. Cases D1 and D2 came up
during implementation, from the model's slot tests and from the sustained
run, and were handled the same way. The table gives the failing case, the fix
and the bench run (``test=<name>``) or model test that covers it. The status
column refers to the bench and model tests at the specification RTL freeze
(all eleven runs pass at both levels under the sign-off command).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 15 13

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A single advance per lane is wrong for Qm = 6, because the lane's
       stream changes every beat. With E = 12000, BG1, Zc = 384 and rv0,
       lane 0 carries streams 0, 4, 2 and 0 in beats 0 to 3, at e-indices 0,
       8002, 4005 and 8. Its advance is +8002, -3997, -3997, so every 64QAM
       block is misplaced from beat 1 on.
     - high
     - The advance is selected by the lane's current stream, 4E/6 + 2 for
       streams 0 and 1 and 3 - 2E/6 otherwise, both reduced modulo M at
       setup.
     - model/tests, lane walker against a direct bit selection and
       interleaver. ``test=qm6``
     - closed: model tests and ``test=qm6`` pass
   * - R2
     - In the aligned case (Qm = 8, E = 24576, Zc = 384) all eight streams
       lie in one slice and close eight packets in one beat every 16 beats.
       At least four beats pass between sampling a packet queue and
       ``llr_ready`` falling, so an eight-entry queue with a stall threshold
       either never releases after reset or overflows.
     - high
     - No packet queue and no threshold. Each slice has a shared pool of 16
       (now 20, see D2) slots with a close-order FIFO, and the top holds a beat until every
       slice has the slots it opens (credits).
     - ``test=aligned``, ``test=sustained``
     - closed: ``test=aligned`` and ``test=sustained`` pass with no slot overrun
   * - R3
     - Packet P0 writes bank 2h while P2 reads it. The write wins, the whole
       pipeline holds and P0 never leaves the write stage (deadlock). With
       the decoder reading the same half the engine holds in every cycle
       (livelock), and a held read can take the decoder's word from the
       bank output.
     - high
     - A granted access always completes and its read data is captured in
       the next cycle. A write refused by the decoder goes to a write buffer
       covered by forwarding (enlarged by C2). A refused read holds only its
       packet and those behind it.
     - ``test=conflict``
     - closed: ``test=conflict`` passes
   * - R4
     - With bank = 2h + w[0], every packet of the aligned cases lands in one
       bank, which is then busy in every cycle. At Zc <= 32 every column has
       only word 0, so all combines of a half hit one bank, and Zc = 2 with
       Qm = 1 falls to 8 LLRs per cycle or less.
     - medium
     - Bank = 2h + (c[0] xor w[0]) and line = 6c + (w div 2), still one to
       one.
     - ``test=aligned``, ``test=smallzc``, with the throughput figures
       entered in the specification
     - closed: ``test=aligned`` and ``test=smallzc`` pass, smallzc at 15.00 LLRs per cycle
   * - R5
     - Block A (rv0, Qm = 1, E = Ncb - F + 32) wraps into word 0 of slice 2.
       The next block B has new data in the same half. B's first token
       clears the valid bits before A's last write has retired, that write
       sets the bit again, and B adds to A's data. A decoder read can also
       see power-up content through the mask.
     - medium
     - Only writes that reach a bank set valid bits. The new-data token waits
       until every older write has reached its bank, then clears, and no
       forwarding crosses it.
     - ``test=newdata``
     - closed: ``test=newdata`` passes
   * - R6
     - The ring requests a snapshot and the core acknowledges. A core reset
       then clears the snapshot and the acknowledge while the request is
       still high, so the core takes a new snapshot of cleared counters,
       which can change under the ring's capture.
     - medium
     - The snapshot and the core side of the handshake have no reset
       (completed by C3).
     - ``test=snapshot_reset``
     - closed: ``test=snapshot_reset`` passes
   * - R7
     - The stages named in the plan (request register, bank, pin register)
       put the read data on the port three cycles after the request, not
       the four that are fixed.
     - low
     - A decoder read register follows the bank mux, and the south pin
       register follows it, so the data is on the port in cycle c + 4.
     - Latency check in every bench run, under load in ``test=conflict``
     - closed: every run checks the latency
   * - R8
     - Storage alone (broadcast registers, 16 slots, an eight-entry queue,
       datapath, valid bits) is about 7,700 scan flops. With 2,100 to 5,300
       hold buffers on the 1,056 SRAM input pins the slice reaches 26,000 to
       29,000 cells, 59% of the planned area before the clock tree.
       ``COMBINE_LANES`` moves only about 400 cells.
     - medium
     - The packet queue is removed (R2). The banks are clocked about 40 ps
       early to pay their hold. The slice outline is fixed at RTL freeze from
       the measured cell area.
     - Cell count by unit from the first synthesis, hold buffer count after
       clock tree synthesis
     - closed with measured counts: 74,789 cells and 12,189 flops after
       synthesis (place-slice-10), 88,277 cells after global route with
       2,204 hold buffers, none on a bank input (grt-slice-6), against
       22,000 planned; the outline was derived from the measured area,
       and the timing fix after the freeze raised the slice to 53.1% of
       it (12,794.6 um2 at grt-slice-6, an open item)
   * - C1
     - A stream keeps an open slot in every slice it visits, and a slice
       closes it only when a later beat arrives, so a beat can need more
       slots than can be free before it is sent. With BG1, Zc = 64, Qm = 8,
       rv0, E = 4096, Ncb = 3617 and F = 0, slice 2 holds eight open slots
       (word 0 of local columns 0 to 7) when beat 16 arrives. That beat opens
       nine, one for each stream entering word 1 and one more for stream 7,
       which wraps from position 3616 to position 0. The beat waits for
       slots that only its own broadcast would free (deadlock).
     - high
     - Each stream has at most one open slot in the whole block, which closes
       when its next LLR goes to another word in any slice. A beat that opens
       more than 8 slots in a slice is sent as two parts of 8 lanes. At most 8
       open slots and 8 openings per part always fit in 16 slots (the pool
       holds 20, see D2).
     - model/tests, slot rule and parts against the 16-slot bound.
       ``test=aligned``, ``test=smallzc``, ``test=sustained``
     - closed: model tests and the three runs pass
   * - C2
     - The decoder reads bank 0 in two consecutive cycles while two combine
       writes to bank 0 reach the write stage in the same cycles. The first
       write fills the one-entry buffer and the second finds it full. The
       packets behind it already hold granted reads and cannot be held, so
       one write is lost.
     - high
     - The write buffer has at least as many entries as the pipeline has
       stages from read grant to write, and a combine read is granted only
       with a buffer entry reserved for its write.
     - ``test=conflict``
     - closed: ``test=conflict`` passes
   * - C3
     - The ring raises SNAP_REQ and a core reset arrives before the core has
       acknowledged. After the reset the core waits to see the request low
       before it answers, and the ring holds the request high until it sees
       the acknowledge, so the handshake hangs.
     - medium
     - The core side is never reset and never waits for a low request. Its
       acknowledge follows the synchronized request (four-phase), and the
       snapshot is taken on the request's rising edge.
     - ``test=snapshot_reset``, ``test=core_reset``
     - closed: ``test=snapshot_reset`` and ``test=core_reset`` pass
   * - C4
     - With ``COMBINE_LANES`` = 16, every packet of the aligned case fills
       32 lanes and takes two passes. Eight packets every 16 beats keep the
       engine busy in every cycle, and each cycle the decoder takes on the
       engine's bank is lost for good, so the stream falls below 16 LLRs per
       beat.
     - medium
     - ``COMBINE_LANES`` is fixed at 32, and the aligned case is part of the
       sustained run.
     - ``test=sustained``, ``test=aligned``
     - closed: sustained 15.724 G LLR/s with the aligned block in the window
   * - C5
     - The plan does not say what happens to the LLRs of a rejected
       descriptor. With Qm = 6 and E = 1000 (not a multiple of 6) the
       descriptor is rejected, and if its 63 beats stay in the stream the
       next block takes them as its own, which misplaces every later block.
     - high
     - A rejected block takes its ceil(E/16) beats (none for E = 0), writes
       and clears nothing, and completes in order with ``dec_done_error``
       = 1.
     - ``test=illegal``
     - closed: ``test=illegal`` passes
   * - D1
     - With Ncb = fe and fs <= 32, every non-filler position lies in word 0
       of column 2 (M <= 32). A stream that takes more than M steps comes
       back to a lane of its own open slot without leaving the word, so one
       LLR overwrites another (BG2, Zc = 32, Ncb = 256, F = 236, E = 48).
     - medium
     - Legality asks for M >= 33. A word holds at most 32 positions, so a
       stream always leaves its word before it can return to a position.
     - model/tests (single-word buffer refused, M = 33 planned), the lane
       tags unit test at M = 33 and M = 32
     - closed: tests pass
   * - D2
     - In the aligned case eight slots close at every word boundary and
       return 19 cycles after the top released that beat, while the next
       boundary follows 16 beats later. With 16 slots every boundary stalled
       2 cycles, and the sustained run measured 15.235 G LLR/s.
     - medium
     - The pool holds 20 slots, and a slot's credit is raised in the cycle
       in which the combine engine takes its packet.
     - ``test=sustained`` figure
     - closed: 15.724 G LLR/s, no stall in the window


Changes after the RTL freeze
============================

After the RTL freeze the lock-up latches on the 32 slice scan inputs moved
from the clock-tree stage into the top's RTL (``rdm_lockup``, instance
``u_scan_lockup``). The change also gives the latches their own branch in the
top's clock tree, sets the top's ``scan_out`` budget in ``func`` to 20% and
adds a slew margin at the top. It was read against the requirements and the
specification. The latch is open while the clock is low and is clocked with
the top's registers, which lead the slices' registers. It therefore holds
each bit for the high phase of the clock, adds no shift cycle and does not
invert, and the slices' first flops keep about half a period less the
advance (about 300 ps at speed) for their hold. The findings and their state follow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 15 13

   * - Id
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - L1
     - The ``scan_out`` budgets of the slice and the top do not add up. In
       ``func`` a slice may deliver a chain end 581 ps after its own
       registers (406 ps outside), and these are clocked about 200 ps after
       the top's, so the slice alone may take 781 ps of the top's period.
       The top's 40% leaves 580 ps. At 20% it leaves 784 ps, which is 3 ps
       for the route from the slice's north pin to the port. In ``shift``
       the same sum is 6.17 ns against the top's 5.97 ns. The 20% share
       follows from one measured slack (-42.1 ps at 40%) and is not derived,
       and section Port budgets of the specification has no row for the scan
       ports in ``func``.
     - medium
     - Derive the split of ``scan_out`` in section Port budgets from the
       advance and the strip route, in both modes. Give the slice's
       ``scan_out`` the larger outside share that this leaves, and keep the
       top at 40% in ``func`` if the slice meets it. If 20% stays, the
       specification must give its derivation.
     - Slice port budget check with the new ``scan_out`` budget, top setup
       to ``scan_out`` in ``func`` and ``shift``
     - open: the slice keeps the budgets with which its layout was signed
       off, so the split is not derived again in this revision. The top's
       timing reads the slice's own arcs to ``scan_out``, so the composed
       path is judged at the top in both modes
   * - L2
     - The 20% share is applied to every scan output, but its written reason
       holds only for chains 0 to 31, whose ends are slice registers. Chains
       32 to 35 end in top registers clocked at the mean and lose 203 ps
       without a reason. ``scan_out[36]`` is on ``ring_clk`` (10 ns in both
       modes), and its ``func`` budget is still a share of the core period
       (203 ps of 10 ns).
     - low
     - Apply ``scan_output_share`` to ``scan_out[31:0]`` only, keep 40% on
       ``scan_out[35:32]``, and budget ``scan_in[36]`` and ``scan_out[36]``
       as a share of the ring period. Split the sign-off configuration in
       the same way.
     - Top port budget check in ``func``
     - closed: the top's SDC gives 20% to ``scan_out[31:0]`` only and
       keeps 40% on ``scan_out[36:32]``, as before
   * - L3
     - The slices' ``scan_in`` budgets no longer match what the latch
       delivers. In ``shift`` the latch output changes 5.0 ns after the
       top's edge plus the latch's clock to output, which is about 4.8 ns
       after the slice's registers, against the slice's 4.0 ns. The slice
       is built for 5.97 ns inside, while the top leaves it at most about
       5.2 ns, so a slice path of 5.5 ns from ``scan_in`` would pass the
       slice's sign-off and fail at the top.
     - low
     - Set the slice's ``scan_in`` maximum in both modes to half a period
       plus the latch and its route, less the advance, and give it in
       section Port budgets of the specification.
     - Slice port budget check in ``shift``, top setup in ``shift`` through
       ``u_scan_lockup``
     - open: the slice keeps its signed-off budgets. The top's timing
       reads the slice's setup arc at ``scan_in`` behind the latch in both
       modes. In ``func`` the top now gives ``scan_in[31:0]`` 20% of the
       period outside, as its flow did, since at 40% the bit passed a latch
       clocked at the registers' mean late and missed slice 4 by 134.8 ps
       (final-top-5)
   * - L4
     - The specification does not describe the latch branch of the top's
       clock tree. Section Clocking and SRAM timing names the top's
       registers, the slice pins and the 24 late capture registers. Section
       Scan says that the top's tree clocks the latches with the top's
       registers, while the tree hangs each slice's four latches on a buffer
       from that slice's tap and adds delay buffers up to the top's register
       mean at the slow corner. The condition that the latch needs (every
       slice register clocked less than half a period after the latch, less
       the latch's clock to output and the flop's hold) is not stated, and
       the comment in ``rdm_lockup`` says that the latch works whatever the
       skew.
     - medium
     - Describe the branch in section Clocking and SRAM timing (tap, buffer,
       delay buffers, target and corner, and the 5% port skew band around
       the mean). Give the half-period condition with its margin at speed
       (508.6 ps less the advance), and correct the comment.
     - Top hold at SS and FF from ``u_scan_lockup`` into the slices in both
       modes, port skew check at the latches
     - closed: section Clocking and SRAM timing describes the branch and
       the half-period condition, and the comment is corrected
   * - L5
     - Section Scan of the specification still says that the RTL leaves
       ``scan_in`` unused, and section Scan of Icefield-RDM integration says
       that the synthesized netlist has no chains. The top's synthesized
       netlist now carries the 32 latches between ``scan_in[31:0]`` and the
       slice pins, and ``scan_out[31:0]`` come from the slices.
     - low
     - State that the slice's RTL ties ``scan_out`` to zero, that the top's
       RTL takes chains 0 to 31 through the latches to the slices, and that
       the flow stitches the slice's chains and the top's chains 32 to 36.
     - None needed
     - closed: both sections are corrected
   * - L6
     - ``scripts/check_scan.py`` follows a chain through a lock-up latch but
       never requires one. A netlist in which ``scan_in[5]`` reaches
       ``u_slice1`` without its latch passes, although the chain table in
       Icefield-RDM integration, section Scan, puts one latch on each of
       chains 0 to 31.
     - low
     - Count the latches on each chain. Require exactly one on chains 0 to
       31, between the port and the slice pin and clocked by ``clk``, and
       none on chains 32 to 36.
     - Scan check in CI on the placed top
     - closed: the scan check requires exactly one latch ahead of each
       slice and none between flops
   * - L7
     - ``flow/cts.tcl`` looks for a latch's slice on the latch's own output
       net only, and stops only when a slice has no latch at all. A buffer
       that placement repair puts on a latch output (this change raises the
       top's slew margin to 20%) stops the stage, and a slice that has lost
       one of its four latches passes. A latch branch that is already later
       than the target gets no buffer and only a log line.
     - low
     - Follow buffers from the latch output to the slice pin, require one
       latch for each connected slice scan input, and stop when a latch
       branch lies outside the port skew band after its two rounds.
     - Clock-tree stage of the top, port skew check in sign-off
     - closed in part: the stage follows buffers to the slice pin,
       requires one latch for each slice chain and reports each branch's
       offset from the top's registers. The port skew band is judged by
       sign-off, not by the stage
   * - L8
     - The cell table of the specification does not count the 32 latches,
       which now enter at synthesis rather than at the clock tree. The top's
       figure there (44,960 cells, place-top-5) lies 40 cells under the
       synthesis allowance of 1.5 x 30,000 = 45,000, so 8 cells remain if
       that figure is the counted one.
     - low
     - Recount the top after synthesis with the latches and give its logic
       cell count, as the slice's row does.
     - Cell count check on the top's synthesized netlist
     - closed: the cell table counts the latches (44,992 cells at
       synthesis)
