=================================
Slice back end, second full pass
=================================

Runs ``cts-slice-4`` to ``eco-slice-1``: ``make cts-slice grt-slice
route-slice eco-slice final-slice views-slice THREADS=8`` on the slice of
``place-slice-8`` (170.0 x 183.3 um, target density 0.50), with the global
route's capacity held back by layer (0.40 on M2, 0.30 on M3, 0.25 on M4, 0.2
on M5 and 0.15 on M6, against 0.25 on every layer before).

Clock tree and global route
===========================

``cts-slice-4`` ran with adjustments of 0.45 on M2 and 0.35 on M3, and its
global route (``grt-slice-3``) stopped: the first route needed 9 extra
iterations to clear overflow, and the incremental reroute after repair ended
with congestion (GRT-0116). ``cts-slice-5`` repeated the clock tree with the
same result to the digit, since the run is exact at a fixed thread count,
and ``grt-slice-4`` routed with the adjustments above. The global-route stage
now repairs in up to two rounds, since the estimate after the first reroute
read worse again, and would route every net again if a reroute left overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-slice-5
     - grt-slice-4
   * - Time (s)
     - 721
     - 973
   * - Setup WNS / TNS, slow (ps)
     - -5.5 / -8.9
     - 0.0 / 0.0
   * - Worst hold, slow / fast (ps)
     - 15.8 / 6.9
     - 16.2 / 7.0
   * - Cells / area (um2)
     - 86,298 / 12,490.6
     - 86,726 / 12,542.5
   * - Overflow
     -
     - 0, after 6 extra iterations

The register mean insertion is 363.6 ps at the slow corner and 229.6 ps at the
fast one. The banks lead it by 41.7 to 47.8 ps at the fast corner (72.6 to
77.5 ps slow), and the 645 port registers lie within 24.0 ps of the mean.
Usage after global route was 58.5% on M2, 60.4% on M3, 47.0% on M4, 35.1% on
M5 and 24.6% on M6, each of the capacity left after the adjustment.

Detailed route
==============

``route-slice-3`` converged in seven passes to no violation, in 3,116 s
(against 16,966 violations left after three passes of 23 minutes each in
``route-slice-2``):

.. code-block:: text

   pass          0       1      2     3    4    5    6
   violations  36232   8657   7575   233   11    1    0

Setup after extraction was WNS -61.1 ps and TNS -10.3 ns at the slow corner,
again on the slot store's lane-gate enables, and hold -5.3 ps at the slow
corner.
