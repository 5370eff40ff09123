=====================================
Top port skew at the lock-up latches
=====================================

``signoff-top-5`` failed ``clocks`` on the port skew of 16 of the 32 lock-up
latches on the slice chain inputs. This record gives the cause, read from
the databases of ``grt-top-18``, ``route-top-8`` and ``fix-top-4`` and from
sign-off's own parasitics, the changes, and the runs after them.

.. code-block:: text

   fail port_skew/func/SS/clk: 0.094966 ns (at most 0.050863),
        u_scan_lockup.g_bit[9].u_latch/CLK at 0.6893, mean 0.5943;
        16 of 380 port registers over

Cause
=====

Three effects add up. Each was read in a scratch session (OpenROAD, SS
Liberty, the func SDC, the stage's own parasitics) that measured the clock
arrivals the way the SDC helper of sign-off measures them: at each
register's active edge, less that edge's time in the period, midway between
early and late. On the final layout with sign-off's SS parasitics it read
94.6 ps for ``g_bit[9]`` against sign-off's 95.0 ps (``port-skew-probe-1``).

1. **The wrong edge.** The DLLx1 latch is open while the clock is low, so
   its active edge is the fall. The clock-tree stage balanced the latch
   branches on the rise. Through the branch's chain of BUFx4 delay buffers
   the fall arrives 48 to 55 ps after the rise (less half the period), so
   the latches stood +48 to +55 ps from the registers' mean at global route
   where the stage had reported -8.6 to +15.0 ps (``cts-top-13``,
   ``grt-top-18``).

2. **The routed spine.** The spine's stages, estimated alike, came out
   unlike after detailed routing. Each west stage took about 12 ps more
   than its estimate and each east stage about 6 ps less, so the slice
   clock pins, and the latch branches on the same taps, moved by:

   .. list-table::
      :header-rows: 1

      * - Pin
        - Global route (ps)
        - Detailed route (ps)
        - Change (ps)
      * - ``u_slice0/clk``
        - 439.6
        - 456.6
        - +17.0
      * - ``u_slice2/clk``
        - 438.8
        - 483.8
        - +45.0
      * - ``u_slice4/clk``
        - 429.8
        - 403.0
        - -26.8
      * - ``u_slice7/clk``
        - 428.6
        - 381.5
        - -47.1

   The wires are alike: ``clock_spine0_2_net`` (west) and
   ``clock_spine1_2_net`` (east) each run about 90 um on M6 with the same
   vias. Their extracted load is not: 20.4 fF against 9.3 fF, nearly all of
   the difference coupling to signal wires on the neighbouring M6 tracks,
   which the double-spacing rule did not cover (it is on M5 and M7 only).
   Sign-off's extraction gave the same arrivals within 0.1 ps.

3. **The registers' mean** (rise, registers of ``clk`` alone) moved from
   627.0 ps at global route to 633.1 ps on the final layout, which is small
   beside the two above.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/cts.tcl``
     - Arrivals are read at each clock pin's active edge through the SDC
       helper's own edge query, so the latches are balanced at their fall.
       The delay of the branch's buffer, which sets the count, is read at
       the fall too.
   * - ``flow/cts.tcl``
     - The spine's nets, from the clock root to the last buffer ahead of
       the slice taps, get a rule of their own with twice the spacing on
       M6 as well as on M5 and M7, which keeps a free track on each side.
       The taps onto the slice clock pins keep the plain rule. Four times
       the spacing (two free tracks) left overflow at the clock root after
       50 extra iterations of global route and -301.9 ps
       (``grt-top-19``, stopped); twice took 6 iterations to none and
       -30.7 ps before repair (``trial-top-4``).
   * - ``flow/eco_fix.tcl``
     - The closure stage measures each slice's latches on the routed wires
       at their fall against the registers' mean at SS and FF. An early
       branch gets delay buffers of the tree's kind (BUFx4 in the low-Vt
       flavour), one ahead of each of its cells in turn, as many as the
       offset needs at the buffer's measured delay, placed in free sites and
       routed with the hold cells. Then the branch's cells change flavour
       one at a time until the mean of the two corners' offsets is within
       8 ps or no step helps. Hold at the latch inputs, and at the slice
       pins behind the latches, is read again, and the hold repair that
       follows works on those figures. The first form, flavour alone,
       reached about 35 ps earlier and 40 ps later on ``route-top-8``
       (``trim-probe-1``), too little for ``route-top-9``.
   * - ``flow/eco_fix.tcl``
     - After its reroute, a slew pin over the limit on the extracted wires
       gets its driver one flavour faster. On ``fix-top-4`` in a scratch
       session this took the two delay cells of ``signoff-top-5``'s
       electrical miss (321.5 and 320.1 ps) under the limit, with hold
       unchanged at +4.0 ps (``slew-probe-1``).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - What it read
   * - ``cts-top-14``
     - clock tree with the active edge and four times the spine spacing on
       M6: latches -15.7 to -12.0 ps (SS) and -5.8 to +8.2 ps (FF) from the
       registers' mean; port registers within 8.5 ps (SS) and 5.4 ps (FF)
       at the stage's estimate
   * - ``grt-top-19``
     - global route on it: one overflow on M3 after 50 extra iterations,
       -301.9 ps before repair, with repair still in its first pass after
       17 minutes; stopped
   * - ``trial-top-4``
     - the same clock tree with twice the spacing, in a folder of its own:
       global route to no overflow in 6 extra iterations, -30.7 ps before
       repair; stopped once the main build was started again
   * - ``cts-top-15``
     - the clock tree as committed, twice the spine spacing: latches and
       port registers as in ``cts-top-14``
   * - ``grt-top-20``
     - global route: -1.6 ps, hold -4.8 ps at FF, no overflow
   * - ``route-top-9``
     - detailed route, 2,785 s, no violation: -101.5 ps (TNS -5.30 ns),
       hold -15.5 ps at FF. The spine came out more even, and fast: every slice
       tap 26 to 61 ps ahead of the global-route estimate (west 26 to 41
       ps, east 52 to 61 ps, against -47 to +45 ps in ``route-top-8``). The
       latches read 34 to 96 ps early at SS and 16 to 58 ps at FF, and the
       worst setup paths are the broadcast into slice 7, whose clock pin
       moved 60.6 ps earlier
   * - ``trim-probe-2``
     - the closure stage's trim with delay buffers on ``route-top-9`` in a
       scratch session: 17 buffers and 3 flavour swaps, every branch within
       -5.2 to +6.8 ps (SS) and -11.6 to -0.4 ps (FF) of the mean at the
       stage's estimate for the new nets

The estimate of the spine is now pessimistic rather than uneven. The tree
is estimated with the average of M5 and M6 for clock wires, while the
spine, with a free track beside it, runs on M6 with little coupling. A
clock wire setting of its own for the spine in the clock-tree stage would
put the slices' taps where they are routed. That was not tried in this
build, which would have needed the tree and both routes again.
   * - ``fix-top-5``
     - the closure stage with the trim: stopped at its summary, since the
       trim's offsets overwrote the stage's start time; make removed the
       layout
   * - ``fix-top-6``
     - the same stage again, 1,255 s: 17 buffers and 3 swaps on the latch
       branches, 2,356 delay cells, no slew pin, -12.4 ps and +5.5 ps in
       the flow's view
   * - ``port-skew-probe-2``
     - the final layout (``final-top-5``) with its own parasitics: latches
       7.0, 9.1 and 10.9 ps from the registers' mean at SS, TT and FF

With the latches at the mean, one-corner sessions of the flow with the
func SDC read -134.8 ps into ``u_slice4/scan_in[0]``. At 40% of the period
outside, the scan bit reaches the latch after it opens, and the latch
passes the lateness on to the slice. The flow's own SDC had given the slice
chain inputs 20% since ``b073b67``, so the func SDC and the top's sign-off
configuration now give them 20% as well, the same share as the chain ends.
Because every stamp of the top takes every SDC of the level, the next
``make`` builds the top again from its floorplan.

Not settled
===========

The whole run ``signoff-top-6`` on the layout of ``final-top-5`` passed
lock, size, structure, design, equivalence, bench and the RTL check, then
ended without a verdict when the session's processes were stopped, so
clocks, electrical and slack on this layout are read only in the flow's
one-corner sessions. Flat timing (``flat-timing-5``) fails func slow by
10.9 ps between registers and func fast on hold by 2.1 ps; func typical and
shift were not run. Revision B's top (``eco-revb-top-3``) has no sign-off
run.
