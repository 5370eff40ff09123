==========================
Taller strip, wider slice
==========================

The top did not route in the first derived die (grt-top-1, 948,434 overflow),
because every east-west top wire had to pass within the 27 um strip. The
strip was raised to 55 um, and the slice became 170.0 x 183.3 um at the same
core area (arithmetic in the specification's section on the slice outline).
The die is 1,431.0 x 238.4 um. Every stage of both levels was rebuilt from an
empty build folder on these settings.

Slice placement
===============

``place-slice-7`` placed the slice with the placer's target density of 0.60,
as before. The cells clumped in the channel and the north band and left the
north-east corner and the south band partly empty, with the clock tree and
hold repair still to come. ``place-slice-8`` used a target density of 0.50,
close to the routed utilization, and filled the rows evenly.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-slice-7
     - place-slice-8
   * - Target density
     - 0.60
     - 0.50
   * - Setup WNS / TNS, slow (ps)
     - -3.5 / -4.9
     - -1.9 / -10.0
   * - Cell area (um2), rows used
     - 10,638, 44.1%
     - 10,639, 44.2%

Top placement and global route
==============================

The top was placed on the slice's placement views, and its global route was
judged before the clock tree with ``scripts/route_probe.tcl`` (global route
with the back end's layer settings, no repair).

``place-top-7`` used the 55 um strip with the placer's target density of
0.55 and the trunk repeaters in the rows next to the slices. The probe on it
(``grt-probe-1``, adjustments 0.45 on M2 and 0.35 on M3) ended with 41,978
overflow, nearly all of it between x = 700 and 890 um, that is over the
centre of the strip and the slice east of it, where the centre logic sat at
0.55 density in about 240 um and all 486 trunk nets left the broadcast
register:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1856164   477327     25.72%        9 /  1 / 17116
   M4       2452638   585454     23.87%       11 /  1 /  8804
   M6       1716825   306485     17.85%       15 /  1 /  4830
   Total   12759109  1982714     15.54%       41 / 25 / 41978

``place-top-8`` spread the centre logic over its whole fence (target density
0.35) and gave each trunk net its own row in a band of 64 rows above the
slices. The probe on it (``grt-probe-2``, adjustments 0.40 and 0.30) routed
with no overflow in 9 minutes:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       2006050   601497     29.98%        0 /  0 /  0
   M4       2452638   613101     25.00%        0 /  0 /  0
   M6       1716825   285591     16.63%        0 /  0 /  0
   Total   13188170  1972976     14.96%        0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-6 (27 um)
     - place-top-7
     - place-top-8
   * - Setup WNS / TNS, slow, ideal clocks
     - -67.8 ps / -4.28 ns
     - -2.7 ps / -5.8 ps
     - -52.5 ps / -4.71 ns
   * - Global route overflow
     - 948,434 (grt-top-1)
     - 41,978
     - 0

Spreading the centre logic cost setup at placement: the worst paths of
``place-top-8`` run inside the descriptor setup (``cycle`` to
``setup_position``, -52.5 ps) through buffered nets that now span more of
the fence. The clock-tree stage repairs every endpoint again.
