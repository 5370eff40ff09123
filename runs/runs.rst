====
Runs
====

Every run that decided something, in order. Slack is at the slow corner with
5% derate and 30 ps setup uncertainty (ideal clocks before the clock tree);
hold is the worst hold slack at the fast corner. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bench-1
     - both
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_throughput.rst
   * - bench-3
     - both
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_throughput.rst
   * - place-slice-1
     - slice
     - placement
     - -1765
     - -
     - -
     - -
     - -
     - 9,063
     - slice_place_first.rst
   * - place-slice-3
     - slice
     - placement
     - -570
     - -222.4
     - -
     - -
     - -
     - 9,917
     - slice_place_first.rst
   * - place-slice-4
     - slice
     - placement, restructured RTL
     - -115
     - -11.6
     - -
     - -
     - -
     - 10,593
     - slice_place_first.rst
   * - cts-slice-1
     - slice
     - clock tree, specification RTL
     - -512
     - -157.2
     - -56
     - -
     - -
     - 10,735
     - slice_backend_first.rst
   * - grt-slice-1
     - slice
     - global route
     - -550
     - -219.4
     - -58
     - 0
     - -
     - 10,761
     - slice_backend_first.rst
   * - place-slice-5
     - slice
     - placement with setup repair
     - -1.8
     - -0.006
     - -
     - -
     - -
     - 10,610
     - slice_place_first.rst
   * - place-top-1
     - top
     - detailed placement, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - top_place.rst
   * - place-top-3
     - top
     - placement
     - -882
     - -431.5
     - -
     - -
     - -
     - 5,994
     - top_place.rst
   * - place-top-4
     - top
     - placement with setup repair
     - -684
     - -299.6
     - -
     - -
     - -
     - 6,123
     - top_place.rst

   * - place-top-5
     - top
     - placement, restructured descriptor setup and walkers
     - -16.8
     - -0.29
     - -
     - -
     - -
     - 7,014
     - top_place.rst
   * - crossings-top-1
     - top
     - crossings check on the placed top
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - size-top-1
     - top
     - size check on the synthesized top of place-top-5
     - -
     - -
     - -
     - -
     - -
     - -
     - top_place.rst
   * - cts-slice-2
     - slice
     - clock tree, setup and hold repair (146 x 179 um)
     - -4.2
     - -0.016
     - 8.2
     - -
     - -
     - 12,392
     - slice_clock_tree.rst
   * - place-slice-6
     - slice
     - placement in the derived outline (158.2 x 195.6 um)
     - -0.5
     - -0.001
     - -
     - -
     - -
     - -
     - slice_clock_tree.rst
   * - place-top-6
     - top
     - placement in the derived die (1,337.6 x 222.5 um)
     - -67.8
     - -4.28
     - -
     - -
     - -
     - -
     - top_place.rst
   * - mutants-4
     - both
     - lock, design, bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - cts-slice-3
     - slice
     - clock tree with repair, derived outline
     - -47.2
     - -0.34
     - 5.3
     - -
     - -
     - 12,438
     - slice_route.rst
   * - grt-slice-2
     - slice
     - global route with repair
     - -171.7
     - -8.03
     - 3.3
     - 0
     - -
     - 12,520
     - slice_route.rst
   * - route-slice-1
     - slice
     - detailed route, stopped in pass 2
     - -
     - -
     - -
     - -
     - 17,097
     - -
     - slice_route.rst
   * - route-slice-2
     - slice
     - detailed route, passes 0 to 2, fill, GDS, views
     - -247.6
     - -39.5
     - 1.5
     - -
     - 16,966
     - 12,520
     - slice_route.rst
   * - cts-top-1
     - top
     - clock tree with repair, slice views of grt-slice-2
     - -259.0
     - -97.3
     - 8.2
     - -
     - -
     - 7,420
     - top_backend.rst
   * - grt-top-1
     - top
     - global route, stopped with overflow
     - -
     - -
     - -
     - 948,434
     - -
     - -
     - top_backend.rst
   * - checks-slice-1
     - slice
     - the project's own checks on the final slice
     - -
     - -
     - -
     - -
     - -
     - 12,520
     - own_checks.rst
   * - signoff-slice-1
     - slice
     - whole sign-off run, every check group
     - -247.7
     - -39.9
     - 1.5
     - -
     - 16,966
     - 12,430
     - signoff_slice.rst
   * - place-slice-7
     - slice
     - placement, 170.0 x 183.3 um, density 0.60
     - -3.5
     - -0.005
     - -
     - -
     - -
     - 10,638
     - floorplan_strip.rst
   * - place-slice-8
     - slice
     - placement, density 0.50
     - -1.9
     - -0.010
     - -
     - -
     - -
     - 10,639
     - floorplan_strip.rst
   * - place-top-7
     - top
     - placement, 55 um strip
     - -2.7
     - -0.006
     - -
     - -
     - -
     - -
     - floorplan_strip.rst
   * - grt-probe-1
     - top
     - global route of place-top-7, no repair
     - -
     - -
     - -
     - 41,978
     - -
     - -
     - floorplan_strip.rst
   * - place-top-8
     - top
     - placement, centre spread, trunk band
     - -52.5
     - -4.71
     - -
     - -
     - -
     - 7,136
     - floorplan_strip.rst
   * - grt-probe-2
     - top
     - global route of place-top-8, no repair
     - -
     - -
     - -
     - 0
     - -
     - -
     - floorplan_strip.rst
   * - rtl-probe-1
     - slice
     - sign-off rtl check on place-slice-8, outside the repository
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - cts-slice-4
     - slice
     - clock tree with repair
     - -5.5
     - -0.009
     - 6.9
     - -
     - -
     - 12,491
     - slice_backend_second.rst
   * - grt-slice-3
     - slice
     - global route, stopped with overflow after repair
     - -
     - -
     - -
     - GRT-0116
     - -
     - -
     - slice_backend_second.rst
   * - cts-slice-5
     - slice
     - clock tree again, same result
     - -5.5
     - -0.009
     - 6.9
     - -
     - -
     - 12,491
     - slice_backend_second.rst
   * - grt-slice-4
     - slice
     - global route with two repair rounds
     - 0.0
     - 0.0
     - 7.0
     - 0
     - -
     - 12,543
     - slice_backend_second.rst
   * - route-slice-3
     - slice
     - detailed route, seven passes
     - -61.1
     - -10.3
     - -5.3 (slow)
     - -
     - 0
     - 12,543
     - slice_backend_second.rst
   * - xcheck-1
     - top
     - four-state run, slices as synthesized netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - trace-netlist-1
     - slice
     - trace comparison of the synthesized slice netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - cts-top-2
     - top
     - clock tree with repair, slice views of grt-slice-4
     - -392.1
     - -259.9
     - 0.8
     - -
     - -
     - -
     - top_backend_second.rst
   * - grt-top-2
     - top
     - global route, stopped with overflow
     - -
     - -
     - -
     - 173,092
     - -
     - -
     - top_backend_second.rst
   * - cts-top-3
     - top
     - clock tree, port feed-throughs kept from repair
     - -262.1
     - -144.9
     - -8.2
     - -
     - -
     - 7,491
     - top_backend_second.rst
   * - grt-top-3
     - top
     - global route, hold repair only, stopped
     - -
     - -
     - -
     - 44
     - -
     - -
     - top_backend_second.rst
   * - grt-top-4
     - top
     - global route, lower adjustments, hold repair only
     - -341.7
     - -142.9
     - -12.6
     - 0
     - -
     - 7,744
     - top_backend_second.rst
   * - eco-slice-1
     - slice
     - repair on the routed layout, stopped (DRT-1231)
     - 0.04
     - -
     - 10.0
     - -
     - -
     - -
     - slice_backend_second.rst
   * - eco-slice-2
     - slice
     - repair with the neighbours' nets rerouted, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_backend_second.rst
   * - signoff-slice-2
     - slice
     - whole sign-off run, final from the routed database
     - -61.1
     - -10.5
     - -19.1
     - -
     - 0
     - 12,460
     - slice_backend_second.rst
   * - checks-slice-2
     - slice
     - the project's own checks on the final slice
     - -
     - -
     - -
     - -
     - -
     - 12,543
     - slice_backend_second.rst
   * - route-top-1
     - top
     - detailed route, hold repair only before it
     - -361.9
     - -179.4
     - -95.4
     - -
     - 0
     - 7,744
     - top_backend_second.rst
   * - signoff-top-1
     - top
     - whole sign-off run, unfinished at the commit
     - -
     - -
     - -
     - -
     - -
     - -
     - top_backend_second.rst
   * - flat-timing-1
     - both
     - flat timing, first session of four
     - -801.5
     - -
     - -1065.3
     - -
     - -
     - -
     - top_backend_second.rst
   * - checks-top-1
     - top
     - the project's own checks on the final top
     - -
     - -
     - -
     - -
     - -
     - -
     - top_backend_second.rst
   * - mutants-5
     - both
     - lock, design, bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - rtl-retry-1
     - slice
     - sign-off RTL check again, signoff 1.6d, same tool fault
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - signoff-top-2
     - top
     - whole sign-off run, stopped by the kernel's memory limit after mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - top_backend_third.rst
   * - checks-top-2
     - top
     - own checks: clock report, flat clock figures, scan flush, IR sum
     - -
     - -
     - -
     - -
     - -
     - -
     - top_backend_third.rst
   * - views-top-1
     - top
     - views of the first routed top, one session a corner
     - -
     - -
     - -
     - -
     - -
     - -
     - top_backend_third.rst
   * - place-top-9
     - top
     - placement with port band, repeated trunk and status nets
     - -72.0
     - -3.06
     - -
     - -
     - -
     - 7,657
     - top_backend_third.rst
   * - cts-top-4
     - top
     - clock tree, 150 ps advance, status capture later
     - -93.3
     - -32.7
     - 6.7
     - -
     - -
     - 8,009
     - top_backend_third.rst
   * - grt-top-5
     - top
     - global route of cts-top-4, stopped in setup repair
     - -441.4
     - -
     - -
     - 0
     - -
     - -
     - top_backend_third.rst
   * - cts-top-5
     - top
     - clock tree, 200 ps advance, repair keeps buffers
     - -8.0
     - -0.26
     - -23.5
     - -
     - -
     - 7,984
     - top_backend_third.rst
   * - grt-top-6
     - top
     - global route, clock nets on M5 to M7, hold repair
     - -323.6
     - -120.0
     - -52.5
     - 0
     - -
     - 8,071
     - top_backend_third.rst
   * - route-top-2
     - top
     - detailed route and fill
     - -401.7
     - -187.2
     - -64.5
     - 0
     - 0
     - 8,071
     - top_backend_third.rst
   * - signoff-top-3
     - top
     - whole sign-off run of the first routed top (route-top-1), with --record; SIGNOFF FAIL, DRC passes
     - -367.9
     - -191.3
     - -95.4
     - -
     - -
     - -
     - top_backend_third.rst
   * - partial-top-4
     - top
     - sign-off parasitics, slack, clocks, electrical on route-top-2
     - -416.6
     - -204.1
     - -40.9
     - -
     - -
     - -
     - top_backend_third.rst
   * - eco-slice-5
     - slice
     - repair on the routed slice, reroute of changed and M2-pin nets
     - -67.2
     - -3.05
     - 1.8
     - -
     - 0
     - 12,587
     - slice_eco.rst
   * - eco-slice-6
     - slice
     - repair with 20 ps setup margin, buffers kept
     - -67.0
     - -2.36
     - 1.8
     - -
     - 0
     - 12,590
     - slice_eco.rst
   * - rtl-place-3
     - slice
     - placement of the slice RTL with registered lane-gate enables
     - -2.9
     - -0.013
     - -
     - -
     - -
     - -
     - slice_rtl_timing.rst
   * - rtl-probe-2
     - slice
     - sign-off RTL check on the placement of rtl-place-3, passes
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_rtl_timing.rst
   * - place-slice-9
     - slice
     - placement with a buffer at every port and a 25% slew margin, old RTL
     - -2.9
     - -0.007
     - -
     - -
     - -
     - 10,716
     - slice_closure.rst
   * - cts-slice-7
     - slice
     - clock tree with chains restitched by clock leaf, old RTL
     - +10.9
     - 0
     - 6.8
     - -
     - -
     - 12,016
     - slice_closure.rst
   * - grt-slice-5
     - slice
     - global route of cts-slice-7, 2,258 hold buffers
     - +60.1
     - 0
     - 10.0
     - 0
     - -
     - 12,088
     - slice_closure.rst
   * - cts-top-6
     - top
     - designed clock tree, spine and column taps, slice insertion given
     - -87.5
     - -3.33
     - 0.9
     - -
     - -
     - 8,067
     - top_clock_tree.rst
   * - grt-top-7
     - top
     - global route of cts-top-6, stopped with 14 overflow
     - -
     - -
     - -
     - 14
     - -
     - -
     - top_clock_tree.rst
   * - grt-top-8
     - top
     - global route of cts-top-7, wide rule above the leaves, stopped with 5 overflow
     - -
     - -
     - -
     - 5
     - -
     - -
     - top_clock_tree.rst
   * - cts-top-8
     - top
     - clock tree, hold repair kept off the broadcast stems
     - -53.7
     - -0.12
     - -88.5
     - -
     - -
     - -
     - top_clock_tree.rst
   * - eco-revb-2
     - slice
     - revision B ECO on route-slice-3, 224 cells on fill sites
     - -198.0
     - -19.94
     - -12.6
     - -
     - 0
     - -
     - revb_eco.rst
   * - eco-revb-top-1
     - top
     - revision B ECO on route-top-2, stopped in detailed route at 19 GB
     - -
     - -
     - -
     - -
     - -
     - -
     - revb_eco.rst
   * - cts-top-9
     - top
     - clock tree with taps on held nets
     - -53.7
     - -0.12
     - 0.9
     - -
     - -
     - -
     - top_clock_tree.rst
   * - grt-top-10
     - top
     - global route of cts-top-9, hold repair
     - -161.3
     - -14.11
     - -36.7
     - 0
     - -
     - 8,157
     - top_clock_tree.rst
   * - place-slice-10
     - slice
     - placement of the new slice RTL, port buffers, slew margin
     - -4.1
     - -0.021
     - -
     - -
     - -
     - 11,381
     - slice_closure.rst
   * - cts-slice-8
     - slice
     - clock tree, chains restitched by clock leaf
     - 0
     - 0
     - 7.2
     - -
     - -
     - 12,705
     - slice_closure.rst
   * - grt-slice-6
     - slice
     - global route with 60 ps setup margin, 2,204 hold buffers
     - 0
     - 0
     - 10.0
     - 0
     - -
     - 12,795
     - slice_closure.rst
   * - mutants-7-top
     - top
     - mutants on the new slice RTL, all 29 of 30, control 17 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - route-slice-4
     - slice
     - detailed route of the new RTL, 0 violations
     - -23.0
     - -0.048
     - 5.8
     - 0
     - 0
     - 12,795
     - slice_closure.rst
   * - eco-slice-7
     - slice
     - repair on route-slice-4, 3,565 nets rerouted, setup worse
     - -112.4
     - -7.52
     - 4.2
     - -
     - 0
     - 12,836
     - slice_closure.rst
   * - checks-slice-3
     - slice
     - own checks on the final layout: floorplan, utilization 53.11%, SLVT 14.39%, hold buffers 2,204
     - -
     - -
     - -
     - -
     - -
     - 12,795
     - slice_closure.rst
   * - ci-fresh-2
     - both
     - make ci through .ci/run in a fresh clone with an empty HOME, 6 of 6 targets pass, 1,241 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time.rst
   * - signoff-slice-3
     - slice
     - whole sign-off run of route-slice-4's final layout, --record; FAIL on size, open on slack, 25 pass
     - -23.0
     - -0.048
     - -14.1
     - -
     - 0
     - 12,712
     - slice_closure.rst
   * - eco-revb-5
     - slice
     - revision B ECO on route-slice-4's final layout, 256 cells, nothing moved
     - -23.0
     - -0.047
     - -12.1
     - -
     - 0
     - 12,820
     - revb_eco.rst
   * - signoff-revb-slice-1
     - slice
     - whole sign-off of revision B's slice (eco-revb-5); FAIL on size and record, open on slack, 27 pass
     - -23.0
     - -0.047
     - -13.0
     - -
     - 0
     - 12,737
     - revb_eco.rst
   * - size-probe-1 to size-probe-22
     - slice
     - synthesis probes of the cell count; the slot store mapped with the reorder bank gives 64,290 logic cells
     - -
     - -
     - -
     - -
     - -
     - 9,889 (synthesis)
     - slice_size.rst
   * - rtl-probe-flat-1
     - slice
     - sign-off RTL check alone on the placed netlist of the new synthesis, PASS 7 of 7
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_closure.rst
   * - place-slice-11
     - slice
     - placement of the new synthesis
     - -3.8
     - -0.023
     - -
     - -
     - -
     - 11,215
     - slice_closure.rst
   * - cts-slice-9
     - slice
     - clock tree
     - -1.1
     - -0.001
     - 6.2
     - -
     - -
     - 12,523
     - slice_closure.rst
   * - grt-slice-7
     - slice
     - global route; 35 nets left on detours by the incremental reroute
     - -244.7
     - -0.947
     - 10.0
     - 0
     - -
     - 12,688
     - slice_closure.rst
   * - route-slice-5
     - slice
     - detailed route, converged
     - -327.9
     - -1.819
     - 5.2
     - -
     - 0
     - 12,688
     - slice_closure.rst
   * - fix-slice-4
     - slice
     - closure stage, stopped on a script fault (wire length query)
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_closure.rst
   * - fix-slice-5
     - slice
     - closure stage with the detour reroute; swapped 63 clock-tree cells by mistake
     - -39.0
     - -0.084
     - -1.9
     - -
     - 0
     - 12,700
     - slice_closure.rst
   * - partial-slice-6
     - slice
     - sign-off slack, clocks and electrical on fix-slice-5; hold -8.9 ps at SS
     - -39.0
     - -0.058
     - -1.9
     - -
     - -
     - 12,700
     - slice_closure.rst
   * - checks-slice-4
     - slice
     - project checks on fix-slice-5: utilization 52.71% fails, floorplan, SLVT 15.38%, hold buffers and clock report pass
     - -
     - -
     - -
     - -
     - -
     - 12,700
     - slice_closure.rst
   * - trunk-top-1 to trunk-top-7
     - top
     - global route of the top on the slice's global-route views: router, stems, late credit clock
     - -46.8
     - -2.88
     - -1.4
     - 0
     - -
     - 8,139
     - top_trunk.rst
   * - grt-top-11
     - top
     - clock tree and global route of the top on the final slice views of fix-slice-5
     - -54.3
     - -3.28
     - -0.4
     - 0
     - -
     - 8,106
     - top_trunk.rst
   * - eco-revb-6
     - slice
     - revision B ECO on fix-slice-5, killed by the kernel for memory beside a sign-off run
     - -
     - -
     - -
     - -
     - -
     - -
     - revb_eco.rst
   * - signoff-slice-4
     - slice
     - whole sign-off run of fix-slice-5's final layout, --record; OPEN on slack and electrical, 26 pass, size among them; hold -8.9 ps at SS
     - -39.0
     - -0.058
     - -1.9
     - -
     - 0
     - 12,617
     - slice_closure.rst
   * - clock-guard-1
     - slice
     - the closure stage's clock-tree guard on fix-slice-5 against route-slice-5: 63 clock cells changed, fails
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_closure.rst
   * - route-top-3
     - top
     - detailed route of grt-top-11, stopped at 30% of its first pass to free memory
     - -
     - -
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - fix-slice-6
     - slice
     - closure stage with the clock walk fixed; guard passes, hold met in the flow's view
     - -65.0
     - -0.276
     - 8.0
     - -
     - 0
     - 12,700
     - slice_closure.rst
   * - partial-slice-7
     - slice
     - sign-off slack and electrical on fix-slice-6: every hold item passes, setup and 7 slew pins open
     - -65.0
     - -0.276
     - met
     - -
     - -
     - 12,700
     - slice_closure.rst
   * - ci-fresh-3
     - both
     - make ci through .ci/run in a fresh clone with an empty HOME: 6 passed, 0 failed, 1,270 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time.rst
   * - grt-probe-1
     - slice
     - full global reroute of grt-slice-7's database without the timing options: 112 detoured nets
     - -241.5
     - -26.04
     - 7.8
     - 0
     - -
     - 12,688
     - slice_closure.rst
   * - grt-probe-2
     - slice
     - the same reroute with -resistance_aware -critical_nets_percentage 30: 46 detoured nets, one on a setup miss
     - -10.6
     - -0.021
     - 6.0
     - 0
     - -
     - 12,688
     - slice_closure.rst
   * - grt-top-12
     - top
     - global route of grt-top-11's clock tree with setup and hold repair (was hold only), scratch folder
     - -12.8
     - -0.125
     - -1.7
     - 0
     - -
     - 8,110
     - top_trunk.rst
   * - grt-slice-8
     - slice
     - global route with the timing options on cts-slice-9; stopped by GRT-0116, 3 overflow after 20 iterations
     - -
     - -
     - -
     - 3
     - -
     - -
     - slice_closure.rst
   * - grt-slice-9
     - slice
     - global route with the timing options, a full reroute after every repair round; 13 detoured nets on setup misses, route stopped
     - -218.2
     - -5.74
     - 10.1
     - 0
     - -
     - 12,690
     - slice_closure.rst
   * - grt-slice-10
     - slice
     - global route with the timing options; full reroute only after congestion or a detour on a setup miss, neither seen
     - -5.5
     - -0.006
     - 10.1
     - 0
     - -
     - 12,639
     - slice_closure.rst
   * - route-slice-6
     - slice
     - detailed route of grt-slice-10, no violation
     - -57.4
     - -1.07
     - 6.1
     - -
     - 0
     - 12,639
     - slice_closure.rst
   * - fix-slice-7
     - slice
     - closure stage: 1,015 cells to SLVT, 35 delay cells, 1,130 nets rerouted; worst on a detoured net of ten loads
     - -74.5
     - -0.371
     - 6.6
     - -
     - 0
     - 12,642
     - slice_closure.rst
   * - checks-slice-5
     - slice
     - project checks on fix-slice-7's final layout: utilization 52.47% fails, floorplan, SLVT 15.09%, hold buffers and clock report pass
     - -
     - -
     - -
     - -
     - -
     - 12,642
     - slice_closure.rst
   * - signoff-slice-5
     - slice
     - whole run on fix-slice-7, stopped: make views-slice had not streamed the new GDS, so LVS read the old one
     - -74.5
     - -0.371
     - met
     - -
     - -
     - 12,642
     - slice_closure.rst
   * - route-top-probe-1
     - top
     - detailed route of grt-top-12 in a scratch folder, 4 threads, stopped after 3 h 20 min in its 18th pass
     - -
     - -
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - place-top-10
     - top
     - placement from committed files after the flow settings changed
     - -
     - -
     - -
     - -
     - -
     - 7,666
     - top_trunk.rst
   * - grt-top-13
     - top
     - clock tree and global route on the views of fix-slice-7, setup and hold repair
     - -15.4
     - -0.164
     - -8.2
     - 0
     - -
     - 8,104
     - top_trunk.rst
   * - rmbuf-probe-1
     - slice
     - remove_buffers on the database ahead of placement, scratch session: 7,567 buffers, 551.9 um2 out
     - -
     - -
     - -
     - -
     - -
     - 10,226
     - slice_closure.rst
   * - signoff-slice-6
     - slice
     - whole sign-off run of fix-slice-7's final layout, --record; OPEN on slack and electrical, 26 pass, hold met at every corner
     - -74.5
     - -0.371
     - met
     - -
     - 0
     - 12,559
     - slice_closure.rst
   * - ci-fresh-4
     - both
     - make ci through .ci/run in a fresh clone of f8aded6 with an empty HOME: 6 passed, 0 failed, 995 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time.rst
   * - eco-revb-7
     - slice
     - revision B ECO on fix-slice-7: 256 cells added, none moved, 1,444 nets rerouted, no violation
     - -74.5
     - -0.389
     - 6.6
     - -
     - 0
     - 12,667
     - revb_eco.rst
   * - signoff-revb-slice-2
     - slice
     - whole sign-off run of eco-revb-7, --record: 27 pass (frozen, equiv, goal, DRC, LVS among them); slack open, electrical and record fail
     - -74.5
     - -0.389
     - met
     - -
     - 0
     - 12,584
     - revb_eco.rst
   * - ci-fresh-5
     - both
     - make ci through .ci/run in a fresh clone of 5814893 with an empty HOME: 6 passed, 0 failed, 978 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time.rst
   * - proofs-m27-1
     - top
     - tests/proofs/run.sh with the lemmas of mutant 27: 8 of 8 verdicts as expected, 27 proved
     - -
     - -
     - -
     - -
     - -
     - -
     - function_checks.rst
   * - route-top-4
     - top
     - detailed route of grt-top-13, stopped in its 44th pass: 299 rect-only violations on M5 at the clock rule's double width
     - -
     - -
     - -
     - -
     - 299
     - -
     - top_trunk.rst
   * - grt-top-14
     - top
     - global route; congested incremental reroute, then stopped on EST-0005
     - -
     - -
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - grt-top-15
     - top
     - global route on the clock rule at legal widths, views of fix-slice-7
     - -17.6
     - -0.243
     - 1.0
     - 0
     - -
     - -
     - top_trunk.rst
   * - route-top-5
     - top
     - detailed route of grt-top-15, 6 threads, no violation after 7 passes; hold -30.2 ps at FF
     - -116.1
     - -9.20
     - -30.2
     - -
     - 0
     - -
     - top_trunk.rst
   * - rmbuf-slice-1
     - slice
     - flow to global route with remove_buffers ahead of placement; repair put 8,493 buffers back, not adopted
     - -
     - -
     - -
     - -
     - -
     - 13,035
     - slice_closure.rst
   * - fix-slice-8
     - slice
     - closure stage with driver sizing, stopped (a second run of the stage wrote the same log)
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_closure.rst
   * - fix-slice-9
     - slice
     - closure stage with driver sizing and the detours rerouted: 10 drivers moved, 1,242 nets rerouted, 34 slew pins
     - -267.6
     - -13.86
     - -
     - -
     - 0
     - -
     - slice_closure.rst
   * - fix-dry-1
     - slice
     - scratch session: the closure stage's swaps through the detours on route-slice-6, no routing; 1,064 swaps
     - 9.7
     - -
     - -
     - -
     - -
     - -
     - slice_closure.rst
   * - fix-slice-10
     - slice
     - closure stage, detours kept as routed: 1,064 swaps, 1 driver sized, 35 delay cells, 826 nets rerouted
     - 0.0
     - 0
     - 6.6
     - -
     - 0
     - 12,642
     - slice_closure.rst
   * - final-slice-7
     - slice
     - fill, GDS and views of fix-slice-10
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_closure.rst
   * - signoff-slice-7
     - slice
     - whole sign-off run of final-slice-7, --record: 26 pass, FAIL only on two open rows with nothing failing
     - 10.1
     - 0
     - 7.3
     - -
     - 0
     - 12,559
     - slice_closure.rst
   * - signoff-slice-8
     - slice
     - whole sign-off run of final-slice-7 without those rows; ended with the machine before it reported
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_closure.rst
   * - fix-top-probe-1
     - top
     - closure stage by hand on route-top-5, scratch folder: 3,869 swaps, 32 drivers sized, 315 delay cells, 7 hold endpoints short; ended with the machine in detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - fix-top-1
     - top
     - make fix-top on the views of final-slice-7; ended with the machine in detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - cts-slice-10
     - slice
     - clock tree, rebuilt from committed files on a new machine; equals cts-slice-9
     - -1.1
     - -0.001
     - 6.2
     - -
     - -
     - 12,523
     - slice_closure.rst
   * - grt-slice-11
     - slice
     - global route, rebuilt; equals grt-slice-10
     - -5.5
     - -0.006
     - 10.1
     - 0
     - -
     - 12,639
     - slice_closure.rst
   * - route-slice-7
     - slice
     - detailed route, rebuilt, 8 threads; equals route-slice-6
     - -57.4
     - -1.07
     - 6.1
     - -
     - 0
     - 12,639
     - slice_closure.rst
   * - fix-slice-11
     - slice
     - closure stage, rebuilt, 6 threads, with delay-cell chains allowed; equals fix-slice-10
     - 0.0
     - 0
     - 6.6
     - -
     - 0
     - 12,642
     - slice_closure.rst
   * - chain-test-1
     - slice
     - scratch closure stage on route-slice-7 with one HB1 cell and a 28 ps target: 3,887 delay cells in chains, no error
     - -
     - -
     - -
     - -
     - -
     - -
     - slice_closure.rst
   * - final-slice-8
     - slice
     - fill, GDS and views of fix-slice-11; register insertion 339.1 to 417.1 ps at SS
     - 0.0
     - 0
     - 6.6
     - -
     - -
     - 12,642
     - slice_closure.rst
   * - signoff-slice-9
     - slice
     - whole sign-off run of final-slice-8, --record: SIGNOFF PASS, 28 passed
     - 10.1
     - 0
     - 7.3
     - -
     - 0
     - 12,559
     - slice_closure.rst
   * - grt-slice-12
     - slice
     - global route, rebuilt on a second new machine from committed files (8 threads, 1,899 s); equals grt-slice-11
     - -5.5
     - -0.006
     - 10.1
     - 0
     - -
     - 12,639
     - slice_closure.rst
   * - route-slice-8
     - slice
     - detailed route, rebuilt, 8 threads, 2,466 s; equals route-slice-7
     - -57.4
     - -1.07
     - 6.1
     - -
     - 0
     - 12,639
     - slice_closure.rst
   * - fix-slice-12
     - slice
     - closure stage, rebuilt, 6 threads, 1,282 s; equals fix-slice-11
     - 0.0
     - 0
     - 6.6
     - -
     - 0
     - 12,642
     - slice_closure.rst
   * - final-slice-9
     - slice
     - fill, GDS and views of fix-slice-12; equals final-slice-8
     - 0.0
     - 0
     - 6.6
     - -
     - -
     - 12,642
     - slice_closure.rst
   * - signoff-slice-10
     - slice
     - whole sign-off run of final-slice-9, --record, 2,245 s: SIGNOFF PASS, 28 passed, runs/signoff.csv unchanged
     - 10.1
     - 0
     - 7.3
     - -
     - 0
     - 12,559
     - slice_closure.rst
   * - place-top-11
     - top
     - placement on the slice placement's abstract, 8 threads: 60,836 cells
     - -
     - -
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - cts-top-11
     - top
     - clock tree on the views of final-slice-8, 6 threads, 238 s
     - -41.3
     - -0.10
     - 9.3
     - -
     - -
     - 8,096
     - top_trunk.rst
   * - grt-top-16
     - top
     - global route, 706 s
     - -2.1
     - -0.005
     - 1.9
     - 0
     - -
     - 8,107
     - top_trunk.rst
   * - route-top-6
     - top
     - detailed route, 6 threads, 3,307 s; hold +9.4 ps at SS; its closure stage ended with the machine
     - -150.5
     - -9.66
     - -
     - -
     - -
     - 8,107
     - top_trunk.rst
   * - place-top-12
     - top
     - placement, rebuilt, 6 threads: 60,836 cells, as place-top-11
     - -
     - -
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - cts-top-12
     - top
     - clock tree on the views of final-slice-9, 273 s; equals cts-top-11
     - -41.3
     - -0.10
     - 9.3
     - -
     - -
     - 8,096
     - top_trunk.rst
   * - grt-top-17
     - top
     - global route, 887 s; equals grt-top-16
     - -2.1
     - -0.005
     - 1.9
     - 0
     - -
     - 8,107
     - top_trunk.rst
   * - route-top-7
     - top
     - detailed route, 6 threads, 3,872 s; hold +9.2 ps at SS
     - -144.8
     - -9.72
     - -35.4
     - -
     - 0
     - 8,107
     - top_trunk.rst
   * - fix-top-2
     - top
     - closure stage on route-top-7: 4,329 swaps, 38 drivers sized, 336 delay cells, 0 short; killed for memory in its detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - trial-top-1
     - top
     - scratch chain on the slice's global-route views, outside make: route -117.0 ps, closure stage 4 threads 2,931 s, 411 delay cells, 22 slew pins
     - -46.7
     - -0.24
     - 0.4
     - -
     - 0
     - 8,143
     - top_trunk.rst
   * - trial-top-sta-1
     - top
     - func SS timing of trial-top-1's closure layout alone: worst endpoints the core scan outputs (-46.6 ps), slew on u_lane_tags/setup_fe_col[1]
     - -46.6
     - -0.24
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - checks-slice-6
     - slice
     - project's utilization check on final-slice-9: 52.47%, FAIL against 52%
     - -
     - -
     - -
     - -
     - -
     - 12,642
     - slice_closure.rst
   * - eco-revb-9
     - slice
     - revision B ECO on final-slice-9: 256 cells added, 0 moved, 1,443 nets rerouted, 1,446 s
     - -12.7
     - -0.02
     - 6.7
     - -
     - 0
     - 12,667
     - revb_eco.rst
   * - signoff-revb-slice-3
     - slice
     - whole run of eco-revb-9, --record, 2,040 s: SIGNOFF OPEN, 28 passed, open on slack (2 endpoints on lane 16's clip)
     - -12.7
     - -0.02
     - 7.2
     - -
     - 0
     - 12,584
     - revb_eco.rst
   * - eco-revb-10
     - slice
     - ECO with new cells near a miss to the fast flavour: slack read in the wrong unit, no cell chosen; stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - revb_eco.rst
   * - eco-revb-11
     - slice
     - revision B ECO with one new clip cell in the fast flavour, 1,451 s: 256 added, 0 moved
     - 0.0
     - 0
     - 6.7
     - -
     - 0
     - 12,667
     - revb_eco.rst
   * - fix-top-3
     - top
     - closure stage on route-top-7, 6 threads, 1,785 s: 4,329 swaps, 38 drivers sized, 336 delay cells, 1,445 nets rerouted, 37 slew pins
     - -42.3
     - -0.14
     - -5.6
     - -
     - 0
     - 8,137
     - top_trunk.rst
   * - fix-top-sta-1
     - top
     - func SS and func FF timing of fix-top-3 alone: six core scan outputs miss setup, four pins of slice 3 miss hold
     - -42.1
     - -0.14
     - -5.6
     - -
     - -
     - -
     - top_trunk.rst
   * - flat-timing-2
     - both
     - project's flat timing, func and shift at slow and fast, top of fix-top-3 with the slice of fix-slice-12: FAIL in all four (func slow hold -500.6 ps, func fast -205.8/-355.1 ps); 12,749 drivers without parasitics
     - -671.7
     - -882.1
     - -
     - -
     - -
     - -
     - top_trunk.rst
   * - signoff-revb-slice-4
     - slice
     - whole run of eco-revb-11, --record, 1,820 s: SIGNOFF PASS, 29 passed (frozen, equivalence, ECO goal 256 of 300 among them)
     - 10.0
     - 0
     - 7.2
     - -
     - 0
     - 12,584
     - revb_eco.rst
   * - signoff-top-4
     - top
     - whole sign-off run of fix-top-3's final layout, -j 8 --record: equiv and rtl fail on 32 slice scan inputs behind flow-inserted lock-up latches, port skew fails on those latches, slack and electrical open, LVS, routing, ir and 18 more pass; drc and levels not ended at this writing
     - -42.1
     - -0.14
     - -5.6
     - -
     - -
     - -
     - top_trunk.rst
   * - cts-slice-11
     - slice
     - clock tree, rebuilt from committed files on a new machine, 8 threads, 1,035 s; does not equal cts-slice-10 (-1.1 ps, 12,523 um2), cause not traced
     - -3.0
     - -0.005
     - 6.9
     - -
     - -
     - 12,539.5
     - top_lockup.rst
   * - grt-slice-13
     - slice
     - global route, rebuilt, 8 threads, 1,807 s; grt-slice-12 read -5.5 ps
     - 0.0
     - 0.0
     - 10.1
     - 0
     - -
     - 12,647.8
     - top_lockup.rst
   * - route-slice-9
     - slice
     - detailed route, rebuilt, 8 threads, 2,467 s; route-slice-8 read -57.4 ps
     - -44.3
     - -0.48
     - 5.9
     - -
     - 0
     - 12,647.8
     - top_lockup.rst
   * - fix-slice-13
     - slice
     - closure stage on route-slice-9, 6 threads; stopped by hand in detailed route once the stage had left u_reorder/_38294_ (OR4x2, no larger size, on a net detoured to 206.3 um for 72.5 um) at 434.4 ps of slew
     - -
     - -
     - -
     - -
     - -
     - -
     - top_lockup.rst
   * - fix-slice-14
     - slice
     - closure stage with the drive buffer, 6 and 12 threads, 848 s: setup 0.0 ps, hold 6.0 ps at FF, no slew pin, 0 DRC, 26 cells added; stopped at its summary line by an edit of its script made while it ran, after which make deleted its database
     - 0.0
     - 0.0
     - 6.0
     - -
     - 0
     - 12,649.4
     - top_lockup.rst
   * - place-top-13
     - top
     - placement with the RTL's lock-up latches; stopped in the scan check, the stitcher had left the latches' outputs open
     - -
     - -
     - -
     - -
     - -
     - -
     - top_lockup.rst
   * - place-top-14
     - top
     - placement: lane-tag nets up to 456.2 ps of slew at SS, which repair_design reported clean
     - -352.0
     - -3.61
     - -
     - -
     - -
     - -
     - top_lockup.rst
   * - place-top-15
     - top
     - placement with split_slow_nets: no slew over the limit; scan_in[28] placed 670 um from its latch
     - -
     - -
     - -
     - -
     - -
     - -
     - top_lockup.rst
   * - place-top-16
     - top
     - placement with the slice chains' ports above their slices
     - -26.6
     - -
     - -
     - -
     - -
     - -
     - top_lockup.rst
   * - place-top-17
     - top
     - placement with the flow SDC's 20% on the slice chain inputs
     - -26.6
     - -
     - -
     - -
     - -
     - -
     - top_lockup.rst
   * - trial-top-2
     - top
     - scratch clock tree and global route on place-top-16 and the slice's global-route views; latch branches balanced at SS: hold -39.2 ps at FF on every latch input
     - 0.0
     - 0.0
     - -39.2
     - 0
     - -
     - 8,163.3
     - top_lockup.rst
   * - trial-top-3
     - top
     - the same on place-top-17 with branches balanced across SS and FF: latches +3.5 to +15.5 ps from the registers at FF
     - -15.9
     - -0.12
     - -7.8
     - 0
     - -
     - 8,164.0
     - top_lockup.rst
   * - fix-slice-15
     - slice
     - closure stage again, 6 and 12 threads, 930 s: equals fix-slice-14
     - 0.0
     - 0.0
     - 6.0
     - -
     - 0
     - 12,649.4
     - top_lockup.rst
   * - final-slice-10
     - slice
     - fill, GDS and views of fix-slice-15, one session a corner; register insertion earliest / mean / latest 338.2 / 379.5 / 418.4 ps at SS, 209.7 / 237.0 / 266.4 ps at FF (an earlier version of this row gave the FF figures as SS)
     - -
     - -
     - 6.8
     - -
     - -
     - -
     - top_lockup.rst
   * - signoff-slice-11
     - slice
     - whole sign-off run of final-slice-10, -j 6 --record: 22 passed; bench, coverage, mutants, gatesim, power and ir failed, the bench not building without rtl/rdm_lockup.sv
     - +10.0
     - -
     - 6.9
     - -
     - -
     - 12,566.6
     - top_lockup.rst
   * - bench-slice-7
     - slice
     - lock, design and bench with the wrapper in the slice's bench list: 15 of 15
     - -
     - -
     - -
     - -
     - -
     - -
     - top_lockup.rst
   * - signoff-slice-12
     - slice
     - whole sign-off run of final-slice-10, -j 6 --record: SIGNOFF PASS, 28 passed, power 34.155 mW
     - +10.0
     - -
     - 6.9
     - -
     - -
     - 12,566.6
     - top_lockup.rst
   * - cts-top-13
     - top
     - clock tree on place-top-17 and the views of final-slice-10, 6 threads, 265 s: lock-up latches -8.6 to -1.0 ps (SS) and +3.1 to +15.0 ps (FF) from the registers' mean
     - -67.7
     - -0.21
     - 3.2
     - -
     - -
     - 8,161.1
     - top_lockup.rst
   * - grt-top-18
     - top
     - global route, 6 threads, 847 s
     - 0.0
     - 0.0
     - -8.7
     - 0
     - -
     - 8,178.4
     - top_lockup.rst
   * - route-top-8
     - top
     - detailed route, 8 threads, 2,970 s
     - -119.6
     - -6.12
     - -46.5
     - -
     - 0
     - 8,178.4
     - top_lockup.rst
   * - fix-top-4
     - top
     - closure stage on route-top-8, 8 threads, 2,035 s: 3,342 flavour swaps, 3,016 delay cells, 2,756 hold endpoints to the 20 ps target and 102 short (the lock-up inputs and slice broadcast pins, setup room spent after two cells), 2 slew pins, 0 DRC; the flow's view
     - -15.2
     - -0.05
     - 3.7
     - -
     - 0
     - 8,375.1
     - top_lockup.rst
   * - final-top-4
     - top
     - fill, GDS and netlist of fix-top-4
     - -15.6
     - -0.05
     - 4.0
     - -
     - -
     - 8,375.1
     - top_lockup.rst
   * - checks-slice-7
     - slice
     - slice utilization alone on final-slice-10: 52.51%, FAIL against 52%
     - -
     - -
     - -
     - -
     - -
     - 12,649.4
     - top_lockup.rst
   * - signoff-top-5
     - top
     - whole sign-off run of final-top-4, -j 12 --record, 5,385 s: 26 passed; equiv, rtl, levels, drc, lvs and routing pass; clocks fail (port skew 95.0 ps on 16 lock-up latches), electrical fails (2 slew pins), slack open (9 setup endpoints)
     - -15.9
     - -0.06
     - 3.7
     - -
     - -
     - 8,200.1
     - top_lockup.rst
   * - flat-timing-3
     - both
     - flat timing with the SDC read again after the parasitics, func slow: -240.3 ps through the port dec_req_word[0], hold +22.0 ps; stopped by hand to judge paths between registers
     - -240.3
     - -48.2
     - 22.0
     - -
     - -
     - -
     - top_lockup.rst
   * - flat-timing-4
     - both
     - flat timing, verdict on paths between registers: func slow setup -12.1 ps (u_dispatch/bc_stream[11] into u_slice7), hold +22.0 ps; func typical passes; func fast hold -2.0 ps; shift sessions not ended at this writing
     - -12.1
     - -
     - 22.0
     - -
     - -
     - -
     - top_lockup.rst
   * - port-skew-probe-1
     - top
     - scratch: clock arrivals at each register's active edge as the SDC helper measures them, on route-top-8 and on the final layout with sign-off's SS parasitics: g_bit[9] +94.6 ps from the mean (sign-off 95.0 ps); the latches' fall 48 to 55 ps after their rise at global route; spine stages west +12 ps and east -6 ps each against the estimate
     - -
     - -
     - -
     - -
     - -
     - -
     - top_port_skew.rst
   * - trim-probe-1
     - top
     - scratch: the closure stage's latch-branch trim on route-top-8, no write: slices 6 and 7 from about -33 ps to +7 and +5 ps, slices 0 to 3 down by 35 ps with every cell at the fastest flavour
     - -
     - -
     - -
     - -
     - -
     - -
     - top_port_skew.rst
   * - slew-probe-1
     - top
     - scratch: the closure stage's slew step on fix-top-4, no write: two drivers one flavour faster, 2 slew pins to 0, hold +4.0 ps
     - -
     - -
     - 4.0
     - -
     - -
     - -
     - top_port_skew.rst
   * - cts-top-14
     - top
     - clock tree with latches at their fall and four times the spine spacing on M6, 8 threads: latches -15.7 to -12.0 ps (SS), -5.8 to +8.2 ps (FF) from the registers' mean
     - -67.2
     - -0.19
     - 9.8
     - -
     - -
     - 8,157.8
     - top_port_skew.rst
   * - grt-top-19
     - top
     - global route on cts-top-14: 1 overflow after 50 extra iterations, -301.9 ps before repair, repair in its first pass after 17 min; stopped
     - -301.9
     - -
     - -35.0
     - 1
     - -
     - -
     - top_port_skew.rst
   * - trial-top-4
     - top
     - cts and global route with twice the spine spacing, build/trial_top2, 4 threads: no overflow after 6 extra iterations, -30.7 ps before repair; stopped
     - -30.7
     - -
     - -3.5
     - 0
     - -
     - -
     - top_port_skew.rst
   * - trial-top-5
     - top
     - cts with the plain spine rule, build/trial_top3, as a fallback; stopped in global route once trial-top-4 showed no overflow
     - -
     - -
     - -
     - -
     - -
     - -
     - top_port_skew.rst
   * - cts-top-15
     - top
     - clock tree as committed at d571581 (twice the spine spacing), 8 threads, 317 s: latches as in cts-top-14, port registers within 8.5 ps (SS) and 5.4 ps (FF)
     - -67.2
     - -0.19
     - 9.8
     - -
     - -
     - 8,157.8
     - top_port_skew.rst
   * - grt-top-20
     - top
     - global route, 8 threads, 631 s
     - -1.6
     - -0.01
     - -4.8
     - 0
     - -
     - 8,170.2
     - top_port_skew.rst
   * - eco-revb-12
     - slice
     - revision B ECO on the rebuilt slice (final-slice-10), 5 threads, 1,898 s: 256 cells added, 0 moved, 1,437 nets rerouted
     - 0.0
     - 0
     - 6.7
     - -
     - 0
     - 12,674.6
     - revb_eco.rst
   * - signoff-revb-slice-5
     - slice
     - whole run of eco-revb-12, -j 6 --record: SIGNOFF PASS, 29 passed (frozen, equivalence, goal 256 of 300 among them), power 33.964 mW
     - 9.8
     - 0
     - 6.8
     - -
     - 0
     - 12,592
     - revb_eco.rst
   * - ci-fresh-6
     - both
     - make ci through .ci/run in a fresh clone of d571581 with an empty HOME, beside route-top-9: 6 passed, 0 failed, 1,040 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time.rst
   * - route-top-9
     - top
     - detailed route of grt-top-20, 10 threads, 2,785 s, no violation; slice taps 26 to 61 ps earlier than estimated, latches 34 to 96 ps early at SS
     - -101.5
     - -5.30
     - -15.5
     - -
     - 0
     - 8,170.2
     - top_port_skew.rst
   * - trim-probe-2
     - top
     - scratch: the closure stage's latch trim with delay buffers on route-top-9, no write: 17 buffers, 3 flavour swaps, branches within -5.2 to +6.8 ps (SS), -11.6 to -0.4 ps (FF)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_port_skew.rst
   * - fix-top-5
     - top
     - closure stage on route-top-9, 10 threads: latch trim 17 buffers, 3,213 flavour swaps, 7 drivers sized, 2,356 delay cells (56 endpoints short), 0 slew pins; -12.4 ps and +5.5 ps in the flow's view; stopped at its summary by a variable clash in the new trim (the stage's start time overwritten), and make removed the layout
     - -12.4
     - -0.07
     - 5.5
     - -
     - 0
     - -
     - top_port_skew.rst
   * - fix-top-6
     - top
     - closure stage on route-top-9 again, 10 threads, 1,255 s: latch trim 17 buffers and 3 swaps, 3,213 flavour swaps, 7 drivers sized, 2,356 delay cells (2,309 endpoints to the target, 56 short), 5,535 nets rerouted, no slew pin
     - -12.4
     - -0.07
     - 5.5
     - -
     - 0
     - 8,311.9
     - top_port_skew.rst
   * - final-top-5
     - top
     - fill, GDS of fix-top-6; one-corner sessions of the flow with the func SDC: latches 7.0, 9.1 and 10.9 ps from the mean at SS, TT and FF (port-skew-probe-2); setup -134.8 ps into u_slice4/scan_in[0] with the slice chain inputs at 40%, -12.4 ps at u_desc_queue/entry[12] otherwise, no hold miss
     - -12.4
     - -
     - 5.5
     - -
     - 0
     - 8,311.9
     - top_port_skew.rst
   * - eco-revb-top-2
     - top
     - revision B ECO on final-top-5, 4 threads, 2,113 s: 2 added, 1 removed, 0 moved, 19 nets rerouted, no violation at 18.7 GB peak; the fill check then failed on the removed cell's open sites (0.270 um), and make deleted the database
     - -12.4
     - -0.07
     - 5.5
     - -
     - 0
     - 8,312.0
     - revb_eco.rst
   * - eco-revb-top-3
     - top
     - the same with the removed cell's footprint filled, 2,127 s: 2 added, 1 removed, 0 moved, no violation, fill check passes, GDS written
     - -12.4
     - -0.07
     - 5.5
     - -
     - 0
     - 8,312.0
     - revb_eco.rst
   * - flat-timing-5
     - both
     - flat timing on fix-top-6 with fix-slice-15, one thread a session: func slow between registers setup -10.9 ps, hold +22.0 ps (-176.4 ps with ports); func fast hold -2.1 ps, setup +260.5 ps; func typical and shift not run
     - -10.9
     - -
     - -2.1
     - -
     - -
     - -
     - top_port_skew.rst
   * - signoff-top-6
     - top
     - whole sign-off run on final-top-5 with the func scan_in budget at 20%, -j 10 --record: lock, size, structure, design, equiv, bench and rtl passed; the run ended without a verdict or report when the session's processes were stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - top_port_skew.rst
   * - signoff-top-7
     - top
     - whole sign-off run on final-top-5 at ec0a31c, -j 12 --record, 4,917 s: SIGNOFF OPEN, 28 passed (clocks, electrical, equiv, rtl, levels, drc, lvs, routing, ir, power among them), open on slack: setup -12.4 ps on 11 of 13,927 endpoints at func SS, hold met
     - -12.4
     - -0.07
     - -
     - -
     - 0
     - -
     - top_port_skew.rst

The bench, coverage, mutant and trace runs (bench-1 to bench-5, coverage-1,
mutants-1 to mutants-3, trace-1 and trace-2) are recorded in
function_checks.rst and bench_throughput.rst.
