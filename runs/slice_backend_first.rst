===========================================
First clock tree and global route, slice
===========================================

Runs ``cts-slice-1`` and ``grt-slice-1``: the back-end scripts on the slice
placed from the specification RTL (``place-slice-3``, 68,631 cells, setup WNS
-570 ps), run stage by stage in side folders, 4 threads (8 for routing).
These runs judged the scripts, not the design's timing, which was still far
from closed.

Clock tree
==========

Each bank is fed by its own BUFx8 tapped from the ungated part of the tree,
so that it is clocked ahead of the registers that drive it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast corner
     - Slow corner
   * - Register mean insertion (ps)
     - 221.5
     - 354.9
   * - Bank lead over the register mean (ps)
     - 45.6 to 48.4
     - 80 to 83
   * - Port registers, largest distance from the mean (ps)
     - 11.8
     - 8.3

The lead meets the plan's 40 ps at the fast corner. At the slow corner it is
about twice that, which costs some 40 ps of setup on paths into the banks; the
combine engine's restructured paths into the banks have 178 ps or more.

Repair and routing
==================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS, slow (ps)
     - Hold worst, slow / fast (ps)
     - Cells
     - Area (um2)
   * - cts-slice-1, no repair
     - 419
     - -511.5 / -157,246
     - -72.2 / -56.1
     - 70,056
     - 10,735
   * - grt-slice-1, repair_design only
     - 549
     - -549.7 / -219,354
     - -73.1 / -57.9
     - 70,263
     - 10,761

Global routing reached no overflow only after 10 extra iterations with
``-allow_congestion``; the router then dropped the clock nets' double spacing
(GRT-0273). Usage was 46.5% overall and 65.8% on M3. Two attempts with 50
extra iterations and with a layer adjustment of 0.10 started with overflow and
were stopped. The next run builds the tree with ``-apply_ndr none`` and caps the
extra iterations at 20; that is not yet confirmed.

Hold repair with a 10 ps margin faced 7,210 endpoints at -73.8 ps and had not
finished its first pass after 16 minutes; setup repair at -585 ps had not
finished its first pass after 3 minutes. Both were stopped, so every figure
above is before timing repair. A detailed route of this database was stopped
at 30% of its first pass with 11,692 violations.

What follows: repair and routing are rerun on the restructured RTL, whose
placed setup slack is -115 ps instead of -570 ps.
