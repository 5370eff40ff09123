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

Own checks on the rebuilt layouts
=================================

- IR sum of both levels: 1.592% of 3% for revision A (ir-sum-a-1) and
  1.583% for revision B (ir-sum-revb-2).
- The top's clock report passes at all three corners (clock-report-top-2).
  Without derate the top's registers lead the slices' registers by
  148.4 ps at SS, against the specification's estimate of about 200 ps.
- Flat timing, the slice netlist linked into the top's with both levels'
  parasitics, fails (flat-timing-7, flat-timing-8). Between registers:

  .. list-table::
     :header-rows: 1

     * - Mode and corner
       - Setup WNS (ps)
       - Hold WNS (ps)
     * - func slow
       - -17.4 (21 endpoints, TNS -132.1 ps)
       - +27.9
     * - func typical
       - +183.3
       - +15.6
     * - func fast
       - +253.1
       - -15.1 (8 endpoints, TNS -20.2 ps)
     * - shift slow
       - +4,618.3
       - +30.6
     * - shift typical
       - +4,753.1
       - +16.4
     * - shift fast
       - +4,828.0
       - -15.1

  The worst setup path runs from ``u_dispatch/bc_word[58]`` into
  ``u_slice7/bc_word_q[58]`` and the worst hold path from
  ``u_dispatch/bc_llr[22]`` into ``u_slice3/bc_llr_q[22]``. Sign-off, which
  times the top on the slice views, reads +8.8 ps and +2.5 ps on the same
  two paths (signoff-top-10). For the hold path the gap lies in the slice
  view: the FF view gives ``bc_llr[22]`` a scalar hold constraint of
  153.6 ps (rise) against the slice's ``clk`` pin, while the flat path's
  parts inside the slice add up to 175.6 ps (clock 270.4 ps with the late
  derate, less data 89.5 ps with the early derate, less 5.3 ps of library
  hold), read from flat-timing-7's report and the view file. The probe
  ``scripts/view_gap_probe.tcl`` times the same path in the session that
  writes the views (view-gap-probe-1): clock 262.8 ps with the late
  derate, data 86.8 ps with the early derate, so 170.7 ps with the
  derates; without them the same figures give 262.8 / 1.05 - 86.8 / 0.95
  - 5.3 = 153.6 ps, the view's value. The timing model is thus written
  without the session's 5% derates, and the top, which derates only its
  own cells, times the slice's inside paths without on-chip variation:
  17.1 ps of the 17.6 ps hold gap. With the probe's clock driven by
  BUFx16f the pin's slew adds 2.1 ps of clock. For the setup path at SS
  (view-gap-probe-2) the session gives data 255.8 ps and clock 372.7 ps
  with the derates and 20.9 ps of library setup, a constraint of -96.0 ps;
  underated the same figures give -127.8 ps, the SS view's value, 31.8 ps
  looser, against the flat gap of 26.2 ps. Before these probes the
  reasoning was: the views represent the slice's
  clock tree by fixed arcs, written in a session with an ideal clock at the
  slice pin, so the top sees neither the 5% derate of about 320 ps of slice
  tree nor the slew of the top's spine at the slice pin. The port paths of
  the flat session are reported against budgets counted from the mean of
  every register, slices included (721.8 ps at SS), not from the top's
  registers as in sign-off, and are not part of the verdict.
