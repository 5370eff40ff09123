==============================================
Top scan lock-up latches, lane-tag nets, ports
==============================================

The whole top run ``signoff-top-4`` failed ``equiv`` and ``rtl`` on the 32
slice scan inputs and ``clocks`` on port skew, all at the lock-up latches
that the clock-tree stage inserted between each slice chain's port and its
slice pin. It also left the slew of the lane-tag nets and the functional
timing of the slices' chain ends to ``scan_out`` open. This record covers
the changes made for those four items and the runs that judged them before
the top was built again on the slice's final views.

Cause
=====

.. code-block:: text

   fail equiv: 32 of 3,136 macro inputs differ (u_slice0/scan_in[0] ...)
   fail port_skew/func/SS/clk: 0.19775 ns (at most 0.050863),
        clock_lockup_0/CLK at 0.3894, mean 0.5871; 32 of 378 port registers over

The latches were added by the clock-tree stage, so neither the RTL nor the
synthesized netlist held them, and ``[[inserted]]`` names ports only. They
hung on the slice taps of the clock spine, about 200 ps before the top's
registers, while every register on a port path must be clocked within 5%
of the period of the mean.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/rdm_lockup.sv``, ``rtl/icefield_rdm.sv``
     - A wrapper of the kit's DLLx1 (open while the clock is low), one for
       each slice chain input, between ``scan_in[31:0]`` and the slice
       pins (``u_scan_lockup``). An RTL change after the freeze, with
       ``signoff-top-4`` as its reason.
   * - ``scripts/scan_stitch.tcl``, ``scripts/check_scan.py``
     - The stitcher keeps the RTL's latch between port and slice, and
       stops if a slice chain input has none. The scan check follows a
       chain through a latch and fails unless exactly one latch stands
       ahead of each slice and none between flops.
   * - ``flow/cts.tcl``
     - Each slice's four latches hang on a buffer of their own from the
       slice's tap, and delay buffers bring them to the top's registers'
       mean, counted to split the difference between SS and FF.
   * - ``flow/floorplan_top.tcl``
     - The slice chains' ports are held above their slice. With the latch
       between port and slice, the pin placer no longer saw the slice and
       put ``scan_in[28]`` near the centre, 670 um from its latch.
   * - ``flow/settings_backend.tcl``, ``flow/place.tcl``,
       ``flow/grt.tcl``
     - ``split_slow_nets`` gives a net over the slew limit with more than
       eight loads one buffer for each group of loads, at the top's
       placement. The top's electrical repair aims 20% under the limit at
       placement and global route, as the slice's does.
   * - ``constraints/icefield_rdm*.sdc``, ``signoff/icefield_rdm.toml``
     - ``scan_out[31:0]`` keep 20% of the period outside in ``func``
       (``scan_output_share``). In the flow's SDC only, the slice chain
       inputs keep 20% (``scan_input_share``), so that hold repair finds
       setup room at the latches.
   * - ``flow/eco_fix.tcl``
     - The top's closure stage aims hold at 20 ps, where fix-top-3's
       reroute took four slice 3 pins from the 8 ps target to -5.6 ps.

Runs
====

Every placement run is ``make place-top -o build/rdm_slice/place.odb
THREADS=4`` on the slice's placement abstract. The trials ran the top's
clock-tree and global-route stages in a scratch folder on the views of the
slice's global route (``grt-slice-13``), with the flow's own SDC.

``place-top-13`` stopped in the scan check: the stitcher had connected
each slice chain input straight to its port again, and the latches' outputs
were left open (``KeyError: 'Q'`` in the check). ``place-top-14`` read
-352.0 ps, and the timer read up to 456.2 ps of slew at SS on the lane-tag
nets (``u_lane_tags/setup_fe_col[1]``, a BUFx2 with 33 loads over
140 x 35 um), which ``repair_design`` had reported clean. With
``split_slow_nets`` (``place-top-15``) no pin was over the limit, but the
worst path ran from ``scan_in[28]`` to its latch over 443 ps of wire,
because the port had been placed near the centre. ``place-top-16`` holds
the ports above their slices and reads -26.6 ps. ``place-top-17`` has the
flow SDC's 20% on the chain inputs and reads the same.

``trial-top-2`` (tree on ``place-top-16``, branches balanced at SS)
brought the latches within 7.1 ps of the top's registers at SS, but at FF
they came out about 42 ps later (393.7 ps for slice 0's latches against a
mean of 351.5 ps), and hold repair left every latch input at -39.2 ps at FF
after global route:

.. code-block:: text

   1079.0  u_scan_lockup.g_bit[12].u_latch/D    data arrival (input 406.9 ps)
   10.3    time borrowed from endpoint
   0.0     slack (MET)
   RSZ-0064: Unable to repair all hold checks within margin.

At 40% the scan bit arrives after the latch opens at speed, so the latch
borrows and repair sees no setup slack for a delay cell.
``trial-top-3`` (``place-top-17``, both corners) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-top-2
     - trial-top-3
   * - Latches from the registers' mean after the tree, SS
     - -7.1 to +0.3 ps
     - -7.1 to +0.3 ps
   * - The same at FF
     - about +42 ps (slice 0, path report)
     - +3.5 to +15.5 ps
   * - Hold after global route, SS / FF
     - -28.2 / -39.2 ps
     - +26.4 / -7.8 ps
   * - Setup after global route
     - 0.0 ps
     - -15.9 ps
   * - Overflow
     - 0
     - 0

The worst setup endpoints of ``trial-top-3`` are lane walker registers
behind the new split buffers, and the worst hold endpoints are
``bc_llr[40]`` of slices 3 and 4. The lock-up inputs end between -0.4 and
+1.4 ps, short of the 10 ps margin.

The scan check was seen to fail on a bad input: a copy of
``place-top-16``'s netlist with latch 5 replaced by a BUFx2 gave ``FAIL
chain 5: enters u_slice1 through 0 lock-up latches, not one`` and exit
status 1. The good netlist passed with 37 chains and 5,395 flops.

The top RTL with the latches passed bench, coverage and mutants under the
sign-off command (``ci_icefield_rdm``, 3 threads), its early run passed
``lock`` and ``sdc``, and the trace comparison passed (``make ci-rtl``).

The slice was built again from committed files on this machine (``make
route-slice THREADS=8 ROUTE_THREADS=8``), with the same thread counts as
the runs that it had equalled before, but it did not repeat them. The
clock-tree stage read -3.0 ps and 12,539.5 um2 where ``cts-slice-10`` read
-1.1 ps and 12,523 um2, global route read 0.0 ps where ``grt-slice-12``
read -5.5 ps, and detailed route read -44.3 ps where ``route-slice-8`` read
-57.4 ps. The slice's stages were unchanged by this work, and other flow
and check runs shared the machine while they ran. The cause was not traced,
so the slice's layout is a new one and gets its own whole run.

The closure stage on ``route-slice-9`` (``fix-slice-13``) found the
slew of ``u_reorder/_38294_`` at 434.4 ps at SS. Its driver is an OR4x2,
which has no larger size, and detailed route had detoured the net to
206.3 um for 72.5 um. The stage left such a net as it was, so it was
stopped, and it now puts a BUFx6f beside a driver with no larger size and
moves every load onto it. ``fix-slice-14`` read 59.5 ps on that net after
the buffer, and 0.0 ps of setup, 6.0 ps of hold at FF and no slew pin in
all. It stopped at its last lines because its script was edited while it
ran (OpenROAD had not read the whole file), and make deleted the database
that it had written, so the same stage ran again as ``fix-slice-15``.

The rebuilt slice (``final-slice-10``) passed its whole run
(``signoff-slice-12``: SIGNOFF PASS, 28 checks, setup +10.0 ps, hold
+6.9 ps). The run before it (``signoff-slice-11``) failed the bench and
the five checks that need it, because the slice's bench reads the top RTL
and its file list lacked ``rtl/rdm_lockup.sv``.

Top on the final slice views
============================

``make final-top -o build/rdm_slice/views.hash -o build/rdm_slice/route.odb
-o build/rdm_slice/place.odb -o build/rdm_slice/fix.odb -o
build/rdm_slice/6_final.odb THREADS=6 ROUTE_THREADS=8``, from
``place-top-17``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold SS / FF (ps)
     - Note
   * - ``cts-top-13``
     - -67.7
     - +24.0 / +3.2
     - latches -8.6 to -1.0 ps (SS) and +3.1 to +15.0 ps (FF) from the
       registers' mean
   * - ``grt-top-18``
     - 0.0
     - +26.4 / -8.7
     - no overflow
   * - ``route-top-8``
     - -119.6
     - -0.7 / -46.5
     - no DRC, 2,970 s
   * - ``fix-top-4``
     - -15.2
     - +42.5 / +3.7
     - the flow's view; 102 hold endpoints short, 2 slew pins

Routing cost the lock-up inputs and the slices' broadcast pins about 40 ps
of hold at FF against global route. The closure stage put up to two delay
cells ahead of each and then found no setup room for a third: 102
endpoints ended short of its 20 ps target, the worst of them the latch
inputs (-46.5 ps before the stage) and pins such as ``u_slice2/bc_valid[5]``
(-43.6 ps). In sign-off's ``func`` mode the path from a latch into its
slice read -21.2 ps at SS (``u_slice4/scan_in[0]``), since at 40% of the
period the scan bit arrives after the latch opens and the latch borrows.
At speed ``scan_in`` is not used by a capture, so the next step is to give
the slice chain inputs the same 20% in ``func`` as their outputs, which
also returns the latches' setup room for hold.

Whole top run
=============

``signoff-top-5``: ``signoff run signoff/icefield_rdm.toml -j 12 --record``
on ``final-top-4``, with the pending rows for equiv, rtl, clocks,
electrical, levels and record taken out beforehand.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst fix_hold_505718/A 0.3215 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.015943 ns (at least 0), dec_req_word[0] to
         u_slice0/dec_req_word[0]; 9 of 13927 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.094966 ns (at most 0.050863),
         u_scan_lockup.g_bit[9].u_latch/CLK at 0.6893, mean 0.5943;
         16 of 380 port registers over

The lock-up latches now pass equivalence and the RTL check, and hold
passes in every mode and corner, the latch inputs included, although the
closure stage had counted 102 endpoints short of its own 20 ps target.
Setup misses by 15.9 ps on nine endpoints, the worst a decoder request
port into slice 0 behind the hold cells that placement, the tree and the
closure stage put on that port path. Two closure-stage delay cells see
321.5 and 320.1 ps of slew against 320 ps. The latch branches, within
-8.6 to +15.0 ps of the registers' mean at the tree's estimate, came out
up to 95.0 ps late at SS after routing and the closure stage (76.2 ps at
FF); the cause was not traced.

The rest of the run passed: levels (the slice's whole run on the same
GDS passed), DRC, LVS, routing, drop, power (293.74 mW), placement, macros,
grid, the SDC checks, bench, gatesim, coverage and mutants.

Flat timing
===========

``scripts/flat_timing.tcl`` read the top's port budgets against a clock at
0 ps, since it read the SDC before the tree had parasitics. It now reads
the SDC again after the SPEF with the tree marked built, so the ports count
from the mean arrival over every register of the flat layout, the slices'
included, where sign-off counts them from the top's registers alone.
``flat-timing-3`` read -240.3 ps in func at slow through
``dec_req_word[0]``, whose reference register sits at 822.0 ps against
742.3 ps at the slice register. The verdict now rests on the paths between
registers, and the port paths are reported. ``flat-timing-4``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup between registers (ps)
     - Hold (ps)
     - With ports, setup (ps)
   * - func, slow
     - -12.1 (``u_dispatch/bc_stream[11]`` into ``u_slice7``)
     - +22.0
     - -240.3
   * - func, typical
     - +206.6
     - +15.4
     - not read
   * - func, fast
     - +269.4
     - -2.0
     - not read

The other sessions had not ended at this writing. Of the 12,742 drivers
without parasitics, 12,697 are the clock tree's dummy loads (``clkload*``),
which drive no net; the other 45 were not traced. The changed verdict was
not run on a bad input.

Not checked here: whether the latch branches stay within the port skew
band after routing, and the composed budgets of the slices' scan ports
(design review, findings L1 and L3).
