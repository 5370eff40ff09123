=================================================
Bench, coverage, mutants and the trace comparison
=================================================

These runs use the sign-off command's function checks (``signoff run ...
--only``) and the project's trace comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - coverage-1
     - ``--only coverage`` at both levels, specification RTL
     - slice 100% of lines and branches; top 100% of lines, 99.8% of
       branches (the one arm not reached is the saturation of a 16-bit
       counter sum)
   * - mutants-1
     - ``--only mutants``, specification RTL, eleven runs
     - slice passed with 5 survivors; top failed, 25 of 30 over all modules
   * - mutants-2
     - after the throughput bar, the one-bank decoder phase and the order
       run; restructured RTL (new draw)
     - top 28 of 30 and 13 of 20 in control (failed); slice 24 of 30
       (failed), 19 of 20 in control
   * - mutants-3
     - after the close-order blocks in the qm6 case, the write-buffer phase in
       the conflict run and the completion-flag check
     - top 28 of 30 and 14 of 20 (passes both bars); slice 24 of 30 (fails,
       26 needed), 19 of 20
   * - bench-5
     - ``--only lock,design,bench`` at the top, twelve runs
     - 16 of 16 items, about 20 s of simulation, sustained 15.724 G LLR/s
   * - trace-1
     - ``tests/trace/run_trace.sh`` with the combine engine restructured
     - TRACE PASS on both workloads
   * - trace-2
     - the same with the reorder bank restructured too (RTL of 4f74681)
     - TRACE PASS: sustained 6,757 cycles, conflict 3,729 cycles, every output
       equal; 110 s

The slice's surviving mutants sit in the reorder bank's stream-order and
close-order logic and in the write buffer's reservation. Close order changes a
combined value only when two packets of one word meet saturation in between,
and the surviving terms need particular lanes (lane 4 or lane 11 as the last
lane of its stream in a block's last part, in slice 0) that no case reaches
yet. The reservation terms cost only throughput in every pattern tried. Three
survivors are probably equivalent (``read_request`` inside ``read_selected``,
which is only used with ``read_grant``; ``in_has[7]``; two terms that move
``head_valid`` by a cycle), which the mutant check could not prove.

Not run: coverage on the restructured RTL outside CI.

Crossings at the top
====================

Run ``crossings-top-1``: ``signoff run --only crossings`` on the placed top of
``place-top-4`` (scan chains stitched), with a copy of the top's
configuration whose files point at that database and at the slice's
placement-stage views. It passed 7 of 7 items with the five ``[[crossing]]``
entries of ``signoff/icefield_rdm.toml``:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 48 s
           note: mode shift only shifts scan chains, and was not searched

Chain 36 is the ring chain and ends on a ``ring_clk`` register, so
``scan_in[36]`` and ``scan_out[36]`` are timed against ``ring_clk``; with them
on ``clk`` the port showed as an unlisted crossing. Two probes showed that the
entries are checked: naming the snapshot as a synchronizer failed (its first
stage feeds the ring's shift register), and leaving out ``core_in_reset``
failed as unlisted. Shift mode is not searched by the check, and the final
netlist has not been checked.

Mutants after the new cases
===========================

Run ``mutants-4``: ``signoff run --only lock,design,bench,coverage,mutants -j 3``
at both levels after two cases were extended (RTL of the top's restructuring).

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines / branches
   * - slice
     - 29 of 30
     - 19 of 20
     - 99.7% / 99.4%
   * - top
     - 28 of 30
     - 14 of 20
     - 99.9% / 99.0%

The conflict case gains a block of new data that runs while the decoder
switches between the half's two banks every three cycles, which is the
engine's delay from read to write, so every write waits in the write buffer.
It catches a write from the buffer that never marks its word valid. The qm6
case gains one-beat BG1 blocks at Zc = 2 in which two slots of one slice open
at distant lanes and close in one part, and a block whose split first beat
moves a stream from lane 2 of one slice to lane 10 of the next; they catch the
four close-order and stream-order mutants. Three of these catches come from the
bench's watchdog, because the broken close order stops the stream. The slice
bench takes 24.4 s over its twelve runs.

The two slice survivors were argued equivalent from the RTL text, which the
mutant check itself did not prove. ``pending == 4`` in the bank arbiter can
never hold, because a read is granted only when the count stays at three or
less and every term resets to zero. ``read_request`` forced high inside
``read_selected`` changes nothing, because that signal is only used ANDed with
``read_grant``, which already contains ``read_request``. The buffered-write
block depends on the engine's three-cycle delay from read to write; with a
different depth it would no longer force every write through the buffer. The
top's control score sits exactly on its bar.

Mutants after the close-order and write-order cases
===================================================

Run ``mutants-5``: ``signoff run --only lock,design,bench,coverage,mutants -j 3``
at both levels after the qm6 and conflict cases were extended. The RTL is
unchanged, so both levels drew the same mutants as signoff-top-2 and
signoff-slice-2.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines / branches
     - Bench, twelve runs
   * - slice
     - 29 of 30 (unchanged)
     - 19 of 20 (unchanged)
     - 99.7% / 99.4%
     - 21.1 s (23.6 s in signoff-slice-2)
   * - top
     - 29 of 30 (was 28)
     - 17 of 20 (was 14)
     - 99.9% / 99.0%
     - 23.8 s (20.4 s in signoff-top-2)

The bench times are sums of wall times on a shared machine, and the same
binary varies by about 20% between runs. Counted in cycles, the conflict run
grows from 3,533 to 4,212 and the qm6 run from 2,875 to 2,973, which is about
2.5% of the bench.

The qm6 case gains two blocks at Zc = 2. In the first (Qm = 6, E = 96), the
last part opens and closes lanes 13 and 14 in slice 0 ahead of the slot that
stream 5 still holds there, and lanes 10 and 11 in slice 6. In the second
(Qm = 1, E = 20), the first close of slice 0 is lane 3 of the second beat,
which arrives in the cycle in which the FIRST token leaves the close-order
FIFO. They catch the mutant that leaves lane 13 out of the held slot's close
number (0) and the two that break the match of lane 3 and lane 11 against the
number after the head (107, 108). Mutants 0 and 108 stop the stream and are
caught by the watchdog.

The conflict case gains a last block (BG2, Zc = 2, Qm = 4, E = 1440, Ncb = 40,
F = 4) in which E / Qm is ten times Ncb - F. Its four streams meet in every
word, so slices 6 and 7 take four packets for one word, then four for a word
in the half's other bank. The block runs while the decoders follow bank
parity 1, 1, 0, 0, 0, 1, 0, 0, 0, 0. Two packets for bank 2h wait in the write
buffer, a packet for bank 2h + 1 is written in the single cycle on that bank
and waits behind them, and the next packet for its word is written while the
decoder is back on bank 2h. Mutant 92 lets that packet reach the bank ahead
of the buffered one, and the word loses its LLRs.

.. code-block:: text

   ERROR cycle 3290: slice 7 half 0 column 1 word 0: read ...b333, a value the word never held

Four top survivors and the two slice survivors remain. Their equivalence is
argued from the RTL text, not proved, because the mutant check's prover could
not model the design.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Result
   * - top 101
     - ``u_counters.rejects[10]`` stuck at 0
     - Not caught. The bit needs 1,024 rejected blocks. A rejected block
       takes about 60 cycles of descriptor setup (200 blocks with E = 0 took
       about 12,000 cycles and 7.4 s), so the run would need about 61,000
       cycles and 35 s, more than the other twelve runs together.
   * - top 95, slice 6
     - the ``pending == 4`` term of ``room``, partly inverted (top) or stuck
       at 0 (slice)
     - Argued equivalent. ``pending`` starts at 0 and changes by the grant
       minus the retire and the direct write, and a read is granted at 3 only
       with a retire or a direct write, so it never exceeds 3. Below 4 both
       mutants give the same ``room``.
   * - top 27
     - bit 1 of ``held_slot`` of stream 6 inverted when it is not updated
     - Argued equivalent. The bit flips only in a part without an own tail
       lane of stream 6, after which the stream holds no slot in that slice
       unless the part has no lane of stream 6 at all. Every part but a
       block's last covers at least eight consecutive LLRs, so it has a lane
       of every stream, and the held slot is read only while the stream holds
       it.
   * - top 106
     - ``in_has[7]`` stuck at 1
     - Argued equivalent. It differs only in a part without a lane of
       stream 7 while the stream is open, which for the same reason is only a
       block's last part, where every slot closes.
   * - slice 95
     - ``read_request`` stuck at 1 in ``read_selected``
     - Argued equivalent, as in mutants-4.

The arguments for 27 and 106 rest on the top's part rule. A slice driven with
parts that leave out a stream would show both.

Not run: the gate-level bench and the other sign-off checks. The trace
comparison (trace-3) passed on the extended conflict case: 5,017 cycles
compared, nine blocks, 2,930 beats, every output equal.

The sign-off command's RTL check
================================

Run ``rtl-probe-1`` ran ``signoff run --only rtl`` on the placed slice
(``place-slice-8``) from a configuration outside the repository. The check
could not read the RTL:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 53 s
     error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
     read_verilog: yosys exited with 1: rtl/rdm_lane_add.sv:2: ERROR: syntax error,
     unexpected TOK_IMPORT, expecting '#' or '(' or ';'

Its first reader calls ``read_slang`` without ``--no-implicit-memories``, so
the three-entry arrays ``entry_address``, ``entry_bank`` and ``entry_line`` of
``rdm_combine`` become memories, and ``memory_map`` refuses them because each
entry is written on its own gated clock. The project's synthesis reads the
same files with that option, and they become flops. The second reader stops at
the package import in a module header, which the design check accepts. This is
recorded as a tool item in the pending list. With the three arrays declared
packed in a copy outside the repository, the reading passed and the
comparison then reported 1,248 of 12,034 registers as different from the RTL
(216 of them in ``u_valid_bits.bits``) and 207 points undecided in the
reorder bank. That result has not been investigated, and it came from the
placed database, not a final one.

Run ``rtl-retry-1`` repeated ``signoff run --only rtl`` on the slice with
signoff 1.6d. It stopped in the same way (``$mem_v2`` from ``read_slang``,
then the header package import in the ``read_verilog`` fallback), so the
item stays a tool item, and the trace comparison of the final netlist still
stands in for it.

Trace comparison of the slice netlist
=====================================

``tests/trace/run_trace.sh --netlist`` builds the trace comparison with each
slice as a gate netlist on the kit's cell models, against the specification
RTL, and compares every top port and every slice status net in every cycle.
It stands in for the RTL check. The kit's flop primitive is replaced by a
module with a nonblocking assignment, because Verilator ordered the flops that
feed clock-gate enables ahead of the others and the first run saw
``dec_rd_valid`` one cycle early. Run ``trace-netlist-1`` on the synthesized
slice:

.. code-block:: text

   TRACE PASS sustained: 6757 cycles compared, 12 blocks, 5045 beats, every output equal
   TRACE PASS conflict: 4564 cycles compared, 8 blocks, 2840 beats, every output equal
   run_trace.sh: 275 s in all

A copy with one NOR2 of the decoder read path changed to OR2 failed with
54,056 mismatches, the first in cycle 20. The comparison covers only what the
two workloads exercise, sees no X and no timing, checks scan only with
``scan_en`` low, and gives all eight slices the same netlist. One build of the
RTL mode failed to link once (undefined ``Vspec_rdm_slice``) and passed when
repeated, which points at Verilator's parallel hierarchical build.

Four-state check
================

Icarus 13 cannot elaborate the slice RTL (unpacked array parameters, then
variable indexes into packed arrays), so ``scripts/xcheck_sim.sh`` simulates
each slice as its synthesized netlist on the kit's cell models, with timing
blocks dropped and 10 ps on every flop output, and the rest of the top as RTL.
Run ``xcheck-1``:

.. code-block:: text

   compile 55 s
   simulation 110 s
   cycles checked 520, with an unknown control output 0, beats sent 100 of 100, block done 1
   PASS xcheck

With ``dec_rd_valid`` of one slice forced to X after reset in a copy outside
the repository, it failed (490 cycles with an unknown control output). X
values written in the slice RTL are not seen, because synthesis turns them
into zeros, and an X that the logic masks before an output is not seen either.

Rejected-block counter
======================

Survivor 101 of mutants-5 (``u_counters.rejects[10]`` stuck at 0) needs
1,024 rejected blocks before it shows. The ``rejects`` case holds one rejected
block of every kind, eight in all, into both halves with and without new
data, and the bench repeats it without a reset until REJECTS reaches 1,024,
then reads the counters over the ring. The bench allows twelve runs, so the
test is chained behind the illegal case in one run (``+test=illegal,rejects``)
with a core reset in between. The slice's configuration keeps
``+test=illegal``, because the counters are outside the slice.

Run ``bench-6``: ``signoff run signoff/icefield_rdm.toml --only
lock,design,bench -j 2``. All 16 items pass.

.. code-block:: text

   cycle 65046: 128 passes of the rejects case, 1024 rejected blocks
   cycle 65357: counters BLOCKS 1024 REJECTS 1024 SATURATED 0 RANGE 0
   BENCH PASS
   note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow

A rejected block takes about 62 cycles, so the run takes about 65,000 cycles
and 33.4 s, and the twelve runs now take 50 s instead of 20 to 24 s. Run
``bench-slice-6`` (the same at the slice) passes 16 of 16 items in 20.4 s.

Run ``mutants-6``: ``signoff run signoff/icefield_rdm.toml --only
lock,design,bench,coverage,mutants -j 2`` at the top. The RTL is unchanged,
so the draw is that of mutants-5.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines / branches
     - Bench, twelve runs
   * - top
     - 29 of 30 (unchanged)
     - 18 of 20 (was 17)
     - 99.9% / 99.0%
     - 61.3 s

Mutant 101 is caught by ``test=illegal,rejects``. Survivors 27, 95 and 106
remain, and the check's prover still could not model the design.

Proofs of the survivors
-----------------------

The three survivors were taken to SymbiYosys proofs of the affected module
alone. Each proof reads the RTL with ``read_slang``, starts from all
registers at zero, leaves the RAM outputs free and cuts the clock gates, so
that a gated register loads at arbitrary edges. These proofs cover more
behaviour than the design has. The harnesses are kept in ``tests/proofs``,
and ``tests/proofs/run.sh`` runs each proof with and without its
environment rule.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Result
   * - top 95
     - Miter of ``rdm_bank_arbiter`` against the mutated copy, every output
       compared, assuming ``pending`` <= 3 (k-induction). Invariant
       ``pending`` <= 3 on ``rdm_combine`` (PDR).
     - Proved equivalent. Without the assumption the miter fails at once,
       and the invariant with ``pending`` <= 2 fails, so neither result is
       vacuous. The same invariant makes the ``pending == 4`` term of slice
       survivor 6 unreachable.
   * - top 106
     - On ``rdm_reorder``, assuming the top's part rule, the update of
       ``stream_open[7]`` equals the mutant's, and ``stream_place[7]`` is
       never read by a resume after a part without stream 7 (PDR).
     - Proved equivalent under the part rule. Without the rule it fails in
       the first step.
   * - top 27
     - On ``rdm_reorder``, assuming the part rule, a flag follows the
       mutant's flipped bit and must be clear whenever the held slot of
       stream 6 is read: an own lane of stream 6 without a run head, or a
       held close of stream 6 (PDR).
     - Undecided after 900 s. Without the part rule it fails at step 17.

The part rule is the assumption that every part but a block's last has a lane
of every stream that holds an open slot, because such a part covers at least
eight consecutive LLRs. Mutants 27 and 106 change the slice only in a part
that breaks this rule, so no bench of the top can catch them, and 27 stays
argued rather than proved.

Mutants after the slice RTL change
==================================

Run ``mutants-7-top``: ``signoff run signoff/icefield_rdm.toml --only
lock,design,bench,coverage,mutants -j 3`` at the top on the slice RTL that
was restructured for timing. The new RTL gives a new draw. Three of its four
survivors are survivors of mutants-6, two of them under new numbers.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Result
   * - 27
     - bit 1 of ``held_slot`` of stream 6 in slice 3 inverted when it is not
       updated (27 of mutants-6)
     - Proof undecided, as before
   * - 93
     - the ``pending == 4`` term of ``room`` partly inverted (95 of
       mutants-6)
     - Proved equivalent
   * - 105
     - ``in_has[7]`` of slice 7 stuck at 1 (106 of mutants-6)
     - Proved equivalent under the part rule
   * - 98
     - ``u_slice4.u_reorder.lane_slot[204]`` stuck at 0
     - New, caught in mutants-8-top

``lane_slot`` is the one-hot slot of each beat lane in stage d, so bit 204 is
slot 4 of lane 10. Since the restructure, the openings and slot writes are
decoded in stage c from the free window, and ``lane_slot`` only marks the
slot of a closing lane, one whose run opens and closes in the same part. With
the bit at 0 the close of slot 4 never reaches the close-order FIFO, and
slice 4 stops at that packet. A probe bound into a copy of the bench outside
the repository listed every closing lane by slice, lane and slot. The twelve
runs reached 891 of the 2,560 combinations, and lane 10 of slice 4 closed
only twice, with slots 2 and 3.

The qm6 case gains a last block (BG2, Zc = 2, Qm = 1, E = 2400, Ncb = 99,
new = 0, half 1). Every slice takes two consecutive positions in each
sixteen, so almost every beat opens and closes a two-lane run in every slice,
and the odd Ncb moves these runs to other lanes at each wrap of the circular
buffer. Lane 10 of slice 4 closes slot 4 in beats 12 and 115, and the runs
now reach 1,470 of the 2,560 combinations. The qm6 run grows from 2,973 to
3,219 cycles, 0.3% of the bench's cycles. The case was generated with
``model/gen_cases.py``, and ``--check`` and the 43 model tests pass.

Run ``mutants-8-top``: the same command after the new block.

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines / branches
     - Bench, twelve runs
   * - mutants-7-top
     - 29 of 30
     - 17 of 20
     - 99.9% / 99.0%
     - 56.5 s
   * - mutants-8-top
     - 29 of 30
     - 18 of 20
     - 99.9% / 99.0%
     - 63 s

.. code-block:: text

   98,control,hung,test=qm6,rtl/rdm_reorder.sv:69: u_slice4.u_reorder.lane_slot[204] stuck at 0

Mutant 98 stops the qm6 run, which the check records as hung and counts as
caught. The bench's time rose although its cycles grew by only 246 (96,517 to 96,763).
The difference is the wall time of the rejects run on a loaded machine
(36.7 s, then 40.9 s). The twelve runs stay above the 40 s guidance.

The proofs in ``tests/proofs`` carry the new numbers (m93, m105). The
restructure left stage a unchanged, so the signals of the m105 properties
keep their meaning. For m27, ``held_slot`` is still read only by own lanes
without a run head (through ``slot`` and ``lane_held``) and by the held close
of its stream (``c_pre_slot`` and ``pre_rotation``), which are the uses the
property names. The two reorder patches were rebased onto the new RTL without
a change to their text. ``TIMEOUT=900 tests/proofs/run.sh`` gave:

.. code-block:: text

   m93_miter: PASS as expected
   m93_miter_free: FAIL as expected
   m93_pending: PASS as expected
   m93_pending_tight: FAIL as expected
   m105: PASS as expected
   m105_free: FAIL as expected
   m27: TIMEOUT, expected PASS
   m27_free: FAIL as expected
   run.sh: PROOF FAIL, 1 of 8 proofs

Survivors 93 and 105 are proved as in mutants-6, and each proof fails
without its rule (m105 in step 1). The m27 proof reached its 900 s limit, so
27 stays undecided and argued equivalent, and the runner reports it as a
failure. Without the part rule m27 fails in step 21 (step 17 on the old RTL).
The run took 28 minutes, of which m27 took 900 s and m27_free 608 s.

Not run: the slice's bench and mutant check with the extended qm6 case, which
the slice's configuration also runs, and the gate-level bench.

Mutant 27 proved
----------------

The m27 property alone is not inductive, because the flag that follows the
flipped bit depends on the state of stages a and b. The proof now carries
lemmas on that state, proved in the same run and not assumed:

- stage a's ``a_earlier`` agrees with ``a_present`` and ``a_stream``, an own
  lane is present, and a continuing lane is own and either follows an
  earlier lane of its stream or finds the stream open;
- while stream 6 is open, the part that opened it has its last own lane in
  stream 6 if it is in stage a, has set ``held_update[6]`` if it is in stage
  b, and has left the flag clear if it has passed stage b;
- a read of stream 6's held slot by the part in stage a needs ``a_open[6]``,
  and ``a_open[6]`` holds only with the flag clear or about to be cleared.

Together with the property these are 1-inductive, so the proof moved from
``abc pdr`` to k-induction (``smtbmc yices``, depth 10). The free run drops
the part rule and the lemmas, so that it fails on the property itself. Run
``proofs-m27-1``: ``TIMEOUT=900 tests/proofs/run.sh``, about 6 minutes in all.

.. code-block:: text

   m93_miter: PASS as expected
   m93_miter_free: FAIL as expected
   m93_pending: PASS as expected
   m93_pending_tight: FAIL as expected
   m105: PASS as expected
   m105_free: FAIL as expected
   m27: PASS as expected
   m27_free: FAIL as expected
   run.sh: PROOF PASS

Mutant 27 is proved equivalent under the part rule, as 105 is. Without the
rule the shortest failing trace has seven steps: a part opens stream 6, the
next part has no lane of stream 6 while it stays open, and a resume then
reads the held slot. With the rule kept and the flag made to toggle on every
part, the property fails in step 5, so the property can fail. The part
rule is met by every bench of the top, so no bench can catch 27, and it
stays in the mutant count as a survivor.

Revision B
==========

Revision B's model and bench changes are kept as ``eco/revb/model.patch``
and ``eco/revb/bench.patch``. The model takes ``--revision B`` and records
the revision in the last line of ``count.hex``. The cases of revision B are
not committed. They are generated in the patched copy by its generator, with
``python3 build/revb/model/gen_cases.py --revision B`` after ``make
revb-src``, and the copy's bench reads them from ``build/revb/tests/cases``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``clip`` case, chained as ``+test=newdata,clip``
     - Four streams that meet in every word, so that each word takes four
       packets back to back through the write-back forwarding. Sums of
       exactly -128 from -32 four times, from -1 onto -127 and from 31 and
       -32 in turn, which must be written as -127 and counted. Repeated
       clips at -127 and at 127, biased random blocks in the other half,
       and new data over words held at -127.
   * - Reader check
     - No lane of any word read by the decoder is -128, in every run.
   * - Ring check
     - REVISION (bits 71:69) reads 1 at every capture.
   * - Case check
     - Every case was generated for revision B.
   * - Model tests
     - The clip of exact -128 sums and its count, new data over clipped
       words, no -128 in any history line or image, the SATURATED count
       against an independent count of clipping packets, and the revision
       recorded in the case files. These fail with the model's revision B
       clip set to -128.

In the copy, 53 of 53 model tests pass on the revision B cases. Run
``bench-revb-1`` used a copy of ``signoff/icefield_rdm.toml`` whose design
entry points at ``build/revb/designs/icefield_rdm.json``. All 16 items pass,
and the clip run counts SATURATED 904, as the model does. The twelve runs
take 52.1 s. Run ``bench-revb-slice-1`` did the same at the slice and passes
15 of 15 items in 21.4 s.

Run ``bench-revb-on-a-1`` ran the copy's bench and revision B cases on
revision A's ``rtl/``. Every run fails: the reads of -128, the images that
hold -127 where revision A stores -128, and REVISION reading 0.

.. code-block:: text

   ERROR cycle 1154 slice 0: lane 1 reads -128 in ...80808080a5bd80a3
   FAIL  bench        0 of 12 items passed, 291 s

Revision A's bench is unchanged by the patches, and bench-6 above is its run.

Not run: coverage, mutants and gatesim on revision B. No RTL with a broken
forwarding path was tried against the clip case, and on revision A's RTL the
run stops on the newdata case before the clip case starts.

Slice survivors 6 and 13
========================

signoff-slice-13 left two of its 30 mutants alive. The notes of its mutant
check name them:

.. code-block:: text

   survivor 6: rtl/rdm_bank_arbiter.sv:70: 'pending == 3'(BUFFER_DEPTH + 1) && buffer_retire && write_direct' stuck at 0
   survivor 13: rtl/rdm_reorder.sv:307: u_reorder.breaks[9] inverted in '(a_earlier[j] | (LANES'(1) << j)) & breaks'

In the mutated netlist, survivor 13 changes only whether lane 6 is the run
head of lane 11. Lanes 6, 9 and 11 share a stream only at Qm 1, and no block
of the cases had a Qm 1 run that opens at lane 6 and goes on to lane 11 in
one slice. A BG2 block with Zc 6 and Qm 1 at the end of the ``smallzc`` case
does (k0 is 78, so lanes 6 to 11 are slice 0, local column 2, word 0). With
the mutation applied by hand to a copy of the RTL the bench fails on that
word (bench-mut13-1):

.. code-block:: text

   ERROR cycle 2510: slice 0 half 1 column 2 word 0: read ...00e7f6ee07e4, expected ...f7e7f6ee07e4 (first lane 5)

Survivor 6 acts only when four entries are pending, and a read is granted
only with room, so ``pending`` never exceeds three. The proof m93_pending shows
that limit with every input free, and the arbiter miter with the mutant is
proved under it (m6_miter); without the limit the miter fails
(m6_miter_free). Both verdicts came out as expected in proofs-m6-1. The
proof rests on m93_pending, which starts from an all-zero state with reset as
a free input.

The sign-off mutant check of the slice with the new case caught 29 of 30
mutants, survivor 6 alone left (signoff-slice-14, and the slice's mutant
check of ci-fresh-7). Mid-beat Qm 1 runs that open at lanes other than 6 are
still thinly covered, so a similar head-select mutant may survive.

Revision B slice survivors
==========================

Run ``signoff-revb-slice-7`` (sign-off of revision B's slice, files of
e99128d) caught 28 of 30 mutants. Survivor 7 is revision A's survivor 6 in
the arbiter, above. Survivor 5 is revision B's own clip:

.. code-block:: text

   survivor 5: revb/rtl/rdm_lane_add.sv:23: bit 0 of a constant inverted in 'sum == {2'b11, {(SOFT_WIDTH - 1){1'b0}}}', in u_combine.g_lane[13].u_lane_add.most_negative_sum

With the mutant, a lane sum of exactly -128 is written as -128 and not
clipped to -127, and a sum of -127 is counted as clipped. No case made a
sum of exactly -128 in lane 13. The ``newdata`` case now ends with a block
of LLRs of -32 whose E is four times Ncb (BG2, Zc 64, Qm 2, no filler), so
every position sums to -32, -64, -96 and then exactly -128, in every lane
of every slice. On the RTL the bench passes with it in both revisions
(bench-newdata-1: revision B slice 15 of 15, revision A top 16 of 16). With
the mutation applied by hand to a copy of revision B's ``rdm_lane_add.sv``,
in all 32 lanes where the sign-off check had mutated lane 13 alone, the
bench's ``newdata,clip`` run fails with 24 errors (bench-mut5-1):

.. code-block:: text

   ERROR cycle 2272: slice 2 half 0 column 0 word 0: read 8080808080808080808080808080808080808080808080808080808080808080, expected 8181818181818181818181818181818181818181818181818181818181818181 (first lane 0)
   BENCH FAIL: 24 errors

Every lane of the word reads -128, lane 13 among them. Not run: the sign-off
mutant check of revision B's slice with the new case.
