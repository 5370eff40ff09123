=============================================
Rebuild from committed files on a new machine
=============================================

The build folder of the earlier layouts was lost with its machine. Every
result below was made again from the committed files of e99128d on a new
machine of the same kind (15 cores, 47 GB), by the Makefile's targets with
pinned thread counts. The runs are listed in runs.rst.

Commands
========

- ``make -j2 THREADS=7 ROUTE_THREADS=7 gds``: both levels from synthesis to
  GDS, the slice's global-route and final views on the way.
- ``make ci-rtl ci-revb``: trace comparison of both revisions (ci-trace-2).
- ``.ci/run`` in a fresh clone with an empty HOME (ci-fresh-7).
- ``tests/reset/run_reset.sh`` on both RTLs and ``scripts/xcheck_sim.sh``
  (reset-check-3, xcheck-2).

Repeatability
=============

With the thread count pinned, the stages repeat the figures of the earlier
runs where the thread count was the same or the stage does not depend on it:

.. list-table::
   :header-rows: 1

   * - Stage
     - This machine
     - Earlier run
     - Same figures
   * - Slice synthesis and placement
     - place-slice-13 (7 threads)
     - place-slice-12 (8 threads)
     - yes: 71,859 and 77,018 cells, 11,201.0 um2
   * - Slice clock tree
     - cts-slice-13
     - cts-slice-12
     - yes: 0.0 ps, hold +7.0 ps, 12,508.7 um2
   * - Slice global route
     - grt-slice-15
     - grt-slice-14
     - yes: 0.0 ps, hold +8.6 ps, 12,574.2 um2
   * - Slice detailed route
     - route-slice-11 (7 threads)
     - route-slice-10 (10 threads)
     - no: -35.9 ps against -39.5 ps, hold -0.8 against -2.4 ps
   * - Top placement to detailed route
     - place-top-19 to route-top-11 (7 threads)
     - place-top-18 to route-top-10 (4 to 10 threads)
     - yes: -8.3 ps at global route, -110.6 ps and -6.7 ps of hold after
       detailed route

The slice's detailed router gives a different result at 7 threads than at
10. From there on the slice differs from final-slice-11: the closure stage
(fix-slice-19) routed its 79 delay cells and 558 flavour swaps to no
violation, so the clean stage had nothing to route (clean-slice-6), and the
final layout final-slice-13 comes from it. The top's clock tree and routes
read the slice's global-route views, which are equal, so the top repeats up
to its detailed route; its closure stage reads the final slice views of
final-slice-13.

Sign-off on the rebuilt layouts
===============================

The top's sign-off needs up to about 17 GB in its own process and 33 GB on
the machine with its tools; two top sign-off runs side by side, or one
beside a top ECO, were killed by the kernel for lack of memory
(signoff-top-9). Runs of this section were started one top run at a time,
with slice runs and the project's checks beside them at a raised
``oom_score_adj``, so that the kernel would stop those first.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Configuration
     - Run, files of
     - Result
   * - Revision A slice
     - signoff-slice-14, e99128d; signoff-slice-15, b37ce42
     - SIGNOFF PASS, 28 checks, both runs; setup +9.4 ps, hold +7.8 ps,
       33.984 mW; mutant survivor 6 alone (proved)
   * - Revision B slice
     - signoff-revb-slice-7, e99128d; signoff-revb-slice-8, 099db83
     - SIGNOFF PASS, 29 checks, both runs; setup +6.4 ps, hold +7.9 ps,
       33.801 mW; mutant survivors 7 and 5 in the first run, 7 alone
       (proved) with the ``newdata`` block of -128 sums
   * - Revision A top
     - signoff-top-10, b37ce42
     - SIGNOFF PASS, 29 checks in 6,039 s; setup +8.8 ps, hold +2.5 ps,
       port skew 24.7 ps, 292.44 mW, drop 1.306% of 2%
   * - Revision B top
     - signoff-revb-top-3, 099db83
     - SIGNOFF PASS, 30 checks in 6,470 s; frozen passes with the ring cell
       that the ECO replaces under its except, ECO goal 2 of 30 cells;
       setup +8.8 ps, hold +2.5 ps, port skew 24.7 ps, 290.84 mW, drop
       1.299% of 2%
