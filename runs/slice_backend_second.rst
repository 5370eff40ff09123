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

Repair on the routed layout
===========================

The repair stage (``eco``) did not finish. ``eco-slice-1`` fixed setup by
resizing 354 cells (+0.042 ps), put in 99 hold buffers and 100 slew buffers,
rerouted the 1,177 nets of the 528 changed cells, and stopped in its third
router pass: ``[ERROR DRT-1231] Pin u_reorder/u_slot_store/g_slot[8].g_position[28].stored_llr[4]$_DFF_P_/SI
does not have access point``. ``eco-slice-2`` also rerouted the nets of the
5,605 cells beside the changed ones (11,103 nets) and was stopped after 70
minutes on one core in the incremental global route. Fill, GDS and views
were therefore made from the routed database (``FINAL_SOURCE_slice=route``).

Sign-off
========

Run ``signoff-slice-2``: ``signoff run signoff/rdm_slice.toml -j 6 --record``
on that layout, 2,859 s. SIGNOFF FAIL. Routing, DRC (65 of 323 windows), LVS
and the clock checks now pass; they failed only on their stale pending rows,
which were removed. Still open:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 277 pins over; worst u_reorder/_41090_/B1 0.4015 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_out[3]
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.061114 ns, u_reorder/c_slot[28]$_DFF_P_/QN to u_reorder/c_pre_rotation[4]$_DFF_P_/D;
                530 of 25419 endpoints miss, by 10.53 ns in all
           fail hold/func/SS: -0.019116 ns, scan_in[1] to u_combine/write_result_west[192]$_DFF_P_/SI
           fail hold/func/FF: -0.011665 ns, bc_half to bc_half_q$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-1
     - signoff-slice-2
   * - Routing rule items failing
     - 31 of 35
     - none
   * - DRC markers judged
     - 494
     - none
   * - LVS
     - 667 shorts
     - clean
   * - Setup WNS, func SS (ps)
     - -247.7
     - -61.1
   * - Worst hold (ps)
     - met
     - -19.1 (SS), -11.7 (FF)
   * - Slew pins over 320 ps at SS
     - 308
     - 277
   * - Power (mW)
     - 32.5
     - 33.0

The hold misses sit on two scan and broadcast inputs whose paths the
routed-layout repair would have padded, and the setup and slew misses are
what it repaired before its reroute stopped.

.. image:: pictures/slice_route.png
   :width: 400

Own checks
==========

Run ``checks-slice-2``: the slice's commands of ``make checks`` on the final
slice.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan
     - PASS, four chains of 2,964 or 2,965 flops
   * - Utilization
     - FAIL, 52.06% against 52.0% (12,542.5 um2 of cells in 24,091.8 um2)
   * - SLVT share
     - PASS, 9.84%
   * - Hold buffers
     - PASS, 7,846, none in front of a bank input
   * - Bank clock lead, FF
     - PASS, 41.2 ps (registers driving the banks spread 29.7 ps)
   * - Scan flush on the final netlist
     - PASS
   * - Trace comparison of the final netlist (trace-netlist-2)
     - PASS, 6,757 and 4,564 cycles
