===================================================
Rebuild for the one-edge reset and the SRAM derate
===================================================

Two faults made revision A's frozen layouts out of date, and both levels were
built again from their RTL on a new machine, from committed files.

One-edge core reset
===================

A core reset that one edge of ``clk`` samples low becomes an internal reset
of one cycle behind the two-flop synchronizer. In the reorder bank the stage
c registers ``c_own``, ``c_closing`` and ``c_pre_close`` were loaded as their
stage b value and ``b_valid``, in a block without reset, and stage d used
them without ``c_valid``. At the single reset edge ``b_valid`` still held the
part in flight, so these registers loaded its closes while everything around
them was cleared. In the first cycle after the reset the close FIFO took a
packet of the abandoned block. Its word read back nonzero, and its credit
pushed a slot into a free list that the reset had just filled, so the top's
free count and the slice's pool disagreed and a later block hung. The
specification RTL had the same code.

The three registers, and ``c_last_token``, which ``close_base`` and
``head_offset`` add without ``c_valid``, are now reset in both RTLs. Two
checks were added, and both fail on the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend
     - After
   * - Testbench ``short_reset`` (one-edge reset after 38 beats of a BG1
       block, every word of both halves read, then BG2 Zc 2 E 3200 must
       complete)
     - FAIL: slice 1, half 0, column 1, word 0 nonzero; 49 of 200 beats
       taken, no completion in 9,000 cycles
     - PASS; top bench 16 of 16 (198 s, 4 jobs)
   * - ``tests/reset/run_reset.sh`` (random initial state, seed-dependent
       traffic, one-edge core or ring reset, same traffic after it; every
       output trace equal to the idle run)
     - FAIL: 8 of 24 seeds hang (restructured RTL); 3 of 24 seeds fail
       (specification RTL)
     - RESET PASS on both RTLs, seeds 0 to 24, core and ring, 7,970 cycles
       after each reset (reset-check-1 551 s, reset-check-2 422 s)

The reset check runs only the workloads named above after the reset. Qm 1, 3
and 6, illegal blocks and scan shift after a one-edge reset are not covered,
and no formal proof was made.

SRAM check derate
=================

``set_timing_derate -cell_delay`` does not reach timing checks in OpenSTA,
so the bank inputs had been held to the SRAM view's 50 ps of setup and
50 + 8 ps of hold. The slice SDC now also sets ``-cell_check`` 1.10 early and
late on the SRAM. ``scripts/bank_pin_slack.tcl`` reports the check times that
sign-off's timing engine uses at the 1,056 bank input pins of a slice:

.. code-block:: text

   bank_pin_slack: FF, 1056 SRAM input pins, /tmp/bad/func.sdc
   bank_pin_slack: hold worst 30.9 ps at u_combine/g_bank[0].u_bank/u_ram/wd_in[4], library hold time 50.0 ps
   bank_pin_slack: FAIL
   bank_pin_slack: FF, 1056 SRAM input pins, constraints/rdm_slice_func.sdc
   bank_pin_slack: hold worst 25.9 ps at u_combine/g_bank[0].u_bank/u_ram/wd_in[4], library hold time 55.0 ps
   bank_pin_slack: PASS

(route-slice-10; the first run reads the slice SDC from before the change.)

Closure stage and routing violations
====================================

The closure stage on route-slice-10 (fix-slice-16) added 65 delay cells and
swapped 615 cells to a faster flavour, and its reroute of 952 nets stopped on
a pin without access point (``u_combine/u_dec_read/data[133]$_DFF_P_/SE``,
DRT-1231). The stage's retry made that net anew and routed again in the same
session, where the stopped attempt's wires stay in the router's memory: the
count started at the stopped attempt's 1,485 and stayed at 1,623 for 60
iterations. Destroying every rerouted net's wires before the retry did not
change the router's start (fix-slice-18, stopped), and adding them to the
global route again stopped the global router (GRT-0226, fix-slice-17).

A stage of its own, ``flow/eco_clean.tcl``, now reads the closure stage's
database in a new session and routes again the nets of every violation in
its report, with the M2 split nets around them. On fix-slice-16's database
it routed 3,258 nets to no violation (clean-slice-1, 1,454 s). The new wires
left 10 pins over the slew limit (up to 351.4 ps against 320 ps) and one
endpoint at -0.4 ps, so the stage then takes slew drivers and the cells of
setup misses one flavour faster, which keeps every footprint and wire.
That left three pins at 324.9 ps behind an INVx1 already in the fastest
flavour (clean-slice-2), and sign-off's own extraction read the same
(elec-probe-1):

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_reorder/_55057_/A 0.3249 ns (at most 0.32)

The stage now gives such a driver the next larger size of its kind,
legalises it with every other cell locked and routes its nets again
(clean-slice-3: ``u_reorder/_45349_`` INVx1 to INVx2, 8 nets, no violation,
no slew pin).

Slice sign-off
==============

signoff-slice-13, the whole run on final-slice-11 (commit 8587d52), gives
SIGNOFF PASS with 28 checks passing:

.. code-block:: text

   figures: bench_gllr_per_s=15.724 synth_cells=71859 cell_area_um2=12495 power_mw=33.979
            setup_slack_ns=0.004588 hold_slack_ns=0.007733 timed_endpoints=52676
   SIGNOFF PASS rdm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On the same layout the bank inputs read +116.9 ps of setup at SS and
+26.1 ps of hold at FF, with 55.0 ps check times at every corner, and the
slice's utilization is 52.21% against the 52% target (checks-slice-8). The
mutant check passes with two survivors that no test kills: 6
(``rdm_bank_arbiter.sv`` line 70, a ``pending`` compare stuck at 0) and 13
(``rdm_reorder.sv`` line 307, a bit of ``breaks`` inverted). Neither was
analysed.

Top
===

The top was built again from its floorplan (its SDC had changed at
aa94f32). Its clock tree and routes read the views of grt-slice-14, its
closure stage those of final-slice-11. The closure stage (fix-top-7) ends at
-11.7 ps of setup and +3.8 ps of hold in its own view, with no routing
violation but 15 pins over the slew limit. The clean stage (clean-top-1)
found no violation to route, swapped 50 cells on the setup misses, then sized
up ``wire4196`` (BUFx16f to BUFx24) for slew, and the detailed route of its
two nets stopped with a segmentation fault:

.. code-block:: text

   Error: checkConnectivity break, net dec_req_col[2]
   Segmentation fault

The cause of the crash was not traced. clean-top-2 ran with a guard that
was meant to keep drivers on a port's net at their size; since every cell's
supply pin is on a port's net, it kept every driver's size. The committed
stage states that effect plainly (no sizing at the top) and was not run
again. clean-top-2 ended at 0.0 ps of setup and
+3.8 ps of hold in its view with no violation, leaving the 15 slew pins at
``wire4196``'s loads. final-top-6 holds the top's final layout and GDS. No
whole sign-off run was made on it. A run of sign-off's electrical, slack
and clocks checks alone (timing-top-1) read:

.. code-block:: text

   func SS setup +9.2 ps, func FF hold +3.8 ps, shift SS setup +704.1 ps
   fail slew/func/SS: 8 pins over; worst u_lane_tags/u_setup/setup_position[100]$_DFFE_PP_/SE 0.3341 ns (at most 0.32)
   fail slew/func/FF: 15 pins over; worst ... 0.3534 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row icefield_rdm:slack: remove the row

so slack is met at sign-off and the row was removed. The clocks check,
port skew at the lock-up latches among its 16 items, passes. The slew pins are the
loads of ``wire4196`` (BUFx16f, 40 loads), which the clean stage left. The last whole run of
the top, signoff-top-7, was on the layout before the mend and the SDC change.

Revision B
==========

Revision B's patches apply to the mended RTL, and the trace comparison of
both revisions passes (ci-trace-1). The slice's ECO on final-slice-11
(eco-revb-13) placed its 256 cells with none moved and was killed in its
reroute when the machine ran out of memory beside signoff-slice-13 and
fix-top-7. Run again alone (eco-revb-14), it added 256 cells, moved none,
routed 1,335 nets with no violation and reads -1.2 ps of setup in its own
view. Neither revision B level had a sign-off run on the rebuilt layouts,
and the top's ECO was not run.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Threads
     - Time (s)
     - Setup (ps)
     - Hold FF (ps)
     - Result
   * - place-slice-12
     - placement
     - 8
     - about 240
     - -5.0
     - -
     - 77,018 cells, 46.5% of the rows
   * - cts-slice-12
     - clock tree
     - 8
     - 739
     - 0.0
     - 7.0
     - 84,182 cells, 12,508.7 um2
   * - grt-slice-14
     - global route
     - 8
     - 1,304
     - 0.0
     - 8.6
     - no overflow, 12,574.2 um2
   * - route-slice-10
     - detailed route
     - 10
     - 2,197
     - -39.5
     - -2.4
     - 0 violations
   * - fix-slice-16
     - closure
     - 10
     - 2,135
     - 0.0
     - 7.7
     - 65 delay cells, 615 swaps, 952 nets rerouted, 1,623 violations
   * - clean-slice-1
     - clean
     - 8
     - 1,454
     - -0.4
     - 7.7
     - 3,258 nets rerouted, 0 violations, 10 slew pins
   * - clean-slice-2
     - clean
     - 10
     - 1,237
     - 0.0
     - 7.7
     - 0 violations, 10 cells swapped, 3 slew pins
   * - elec-probe-1
     - sign-off electrical on clean-slice-2
     - 4
     - about 480
     - -
     - -
     - FAIL, 3 slew pins at 324.9 ps
   * - clean-slice-3
     - clean
     - 10
     - 2,061
     - 0.0
     - 7.7
     - 3,259 nets rerouted, 0 violations, 1 driver sized, no slew pin
