===================================
Top broadcast trunk at global route
===================================

Runs ``trunk-top-1`` to ``trunk-top-7``: the top rebuilt from synthesis
through global route on the slice views of the slice's global route, to
close the broadcast trunk (486 ``bc_*`` nets from ``u_dispatch`` to the
eight slices) and the status return (32 ``sts_*`` nets back to
``u_counters``, ``u_completion`` and the credit registers of
``u_dispatch``). Every run starts from the same placement, which
``trunk-top-1`` made with ``make place-top`` on the slice's placement
abstract: 60,844 instances, 10.3% of the rows, 5,865 trunk repeaters
(BUFx6f). The slice views were written in this build by ``flow/views.tcl``
(``VIEW_SOURCE=grt``) from a copy of the slice's global-route database of
the same commit, because the slice's own ``views-slice-grt`` had not yet
run. Their register insertion at SS is 346.6 / 386.6 / 450.1 ps (earliest,
mean, latest).

Cause
=====

Global route gives a long net its layers whatever its slack. In
``trunk-top-1`` 39% of the trunk's wire lay on M2 (191 of 490 mm). On the
worst broadcast path, to slice 0, four of the nine stages ran about 91 um on
M2 and took 96 to 111 ps each, against 82 ps for the stage on M4, and three
stages on M6 were detoured to 121 to 136 um and took 73 to 100 ps:

.. code-block:: text

   640.4  u_dispatch/bc_lane[52]/CLK            clock network delay
   710.1  QN (SDFHx1)                           69.7
   761.0  u_dispatch/_13640_/Y (INVx2, 16.5 fF) 50.9, slew 99 ps
   812.8  load_slew3462/Y (BUFx6f)              51.8
   1642.5 trunk_1700 .. trunk_1708              nine stages, 63.6 to 110.8 ps each
   1382.7 u_slice0/clk (+1017.2)                library setup -200.2
   -61.1                                        slack (VIOLATED)

The status return had the same M2 stages (97 and 103 ps, against 70 ps for
its stage on M4) and missed by 30.3 ps into ``u_counters/saturated_q[6]``.
The credit registers ``u_dispatch/credit_q``, which take the same return,
were on the register tree and missed by 14.1 ps from slice 0. Two smaller
parts of the broadcast path are the stems, which keep the INVx1 and INVx2
of synthesis, and the launch, which comes with the other top registers
about 190 ps after the slice clock pins (585 against 390 ps at SS after the
clock tree).

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/grt.tcl``, ``flow/settings_backend.tcl``
     - The top's global routes (the first one, the incremental reroutes
       after repair and a full reroute on overflow) run with
       ``-resistance_aware -critical_nets_percentage 30``
       (``grt_timing_options``). The slice's routes are unchanged.
   * - ``flow/cts.tcl``, ``flow/settings_backend.tcl``
     - Before the clock tree's setup repair, every inverter or buffer that
       drives a trunk's first repeaters is sized up to INVx6 or BUFx6f of
       its own flavour (``stem_drivers``), 477 cells.
   * - ``flow/settings_backend.tcl``
     - ``u_dispatch/credit_q*`` joins the late status capture registers
       (six BUFx4 of 26.9 ps each at SS).

Results
=======

The figures are the global-route stage's own (``write_stage_summary``,
setup at SS, hold at SS and FF), with hold repair only, as the top's global
route runs. The families are the worst path into the slices' ``bc_*`` pins,
into the broadcast registers' D pins and into the status capture registers,
on the stored database with the routed estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk-top-1 (as committed)
     - trunk-top-5 (router only)
     - trunk-top-7 (all changes)
   * - Setup WNS / TNS, SS
     - -92.5 ps / -7.44 ns
     - -36.4 ps / -2.86 ns
     - -46.8 ps / -2.88 ns
   * - Worst hold, SS / FF
     - +25.0 / -13.8 ps
     - +23.4 / +4.2 ps
     - +23.4 / -1.4 ps
   * - Overflow
     - 0
     - 0
     - 0
   * - Broadcast to the slices
     - -61.1 ps
     - -12.8 ps
     - +3.9 ps
   * - Broadcast registers' inputs
     - -76.4 ps
     - -24.9 ps
     - -15.2 ps
   * - Status return
     - -30.3 ps
     - +1.3 ps
     - +36.4 ps
   * - Trunk wire on M2
     - 39%
     - 37%
     - 38%
   * - Cells / area after global route
     - 64,431 / 8,113 um2
     - 64,231 / 8,091 um2
     - 64,477 / 8,139 um2
   * - Stage time
     - 540 s
     - 827 s
     - 710 s

``trunk-top-5`` routed the clock tree of ``trunk-top-1`` with the new
router options alone. ``trunk-top-6`` ran the final settings from a copy of
the scripts that still held the branch below, switched off, and
``trunk-top-7`` ran them with ``make grt-top`` from this tree; both gave the
same figures. The stems and the late credit clock take the broadcast from
-12.8 to +3.9 ps and the status return from +1.3 to +36.4 ps. Setup WNS
reads 10 ps worse than in ``trunk-top-5`` on paths that neither change
touches, within the spread of the lane walkers between routes. The
stronger stems speed the broadcast into the near slices, and the worst
hold is now ``u_dispatch/bc_word[51]`` into slice 4 at -1.4 ps at FF,
which global route's hold repair cannot reach because the stems and shared
stages are held from it.

.. code-block:: text

   641.7  u_dispatch/bc_lane[55]/CLK            clock network delay
   733.3  QN (SDFHx1, 5.5 fF)                   91.6
   770.6  u_dispatch/_13731_/Y (INVx6, 15 fF)   37.3
   821.8  load_slew3360/Y (BUFx12f)             51.2
   1546.7 trunk_1744 .. trunk_1752              nine stages, 62.3 to 98.8 ps each
   1362.5 u_slice0/clk (+1017.2)                library setup -189.6
   +3.9                                         slack (MET)

   413.9  u_slice6/clk                          clock network delay
   1101.3 u_slice6/sts_range_error              687.4 ps through the slice view
   679.6  u_counters/range_q[6]/CLK (+1017.2)   late clock
   +36.4                                        slack (MET)

The worst setup paths of the runs with the new router are no longer on the
trunk. They run from ``u_lane_tags/lane_class_b[4]`` into the lane walkers
of lanes 4 and 10, whose capture registers are clocked about 80 ps before
the launch register (560 against 641 ps), and the broadcast registers'
worst input path, from ``release_ptr`` into the ``bc_valid`` registers, has
the same skew between two register columns.

Layer assignment
================

Global route of each clock tree without the stage's repair, in a scratch
session, separates the router's part from the clock's part:

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Router
     - Setup WNS / TNS, SS
     - Trunk wire on M2
   * - trunk-top-1
     - default
     - -90.6 ps / -7.66 ns
     - 39%
   * - trunk-top-1
     - resistance-aware, 30%
     - -29.3 ps / -2.05 ns
     - 37%
   * - trunk-top-2 (branch, every register)
     - default
     - -82.1 ps / -7.25 ns
     - 39%
   * - trunk-top-3 (branch, every register, 50 ps lag)
     - resistance-aware, 30%
     - -30.8 ps / -1.67 ns
     - 39%

The resistance-aware router leaves the trunk's share of M2 almost as it
was, but it takes the critical stages off it. On the same tree it moved the
worst setup from -90.6 to -29.3 ps, and the stage's repair rounds then cost
7 ps.

A layer range of the trunk's own is not available in this OpenROAD. The
router gives each net the signal range, or the clock range if it is a
clock net above the leaves, and a non-default rule sets width and spacing
but no layers. Marking the trunk's nets as clock nets with the clock range
from M4 was measured on a stand-in slice view (the placement abstract with a
5 fF clock pin), before the slice views existed. It took the trunk off M2
(1% left) and the broadcast's worst path from -233 to +40 ps on that view,
but the top's own tree nets took M4 as well, and the slice clock pins arrived 77 ps later and the latest top
register 90 ps later. Holding the tree off M4 with a temporary rule of 20 M4
tracks a wire left global route in its overflow passes after 25 minutes,
and that run was stopped. The clock type would also change how the repair
stage's global route treats those nets, which keeps clock nets on M5 and
up.

Early broadcast clock
=====================

``trunk-top-2`` to ``trunk-top-4`` put the broadcast registers on a clock
branch of their own, a run of BUFx16f from the root with a delay line aimed
at the mean slice clock pin (412.8 to 473.4 ps at SS after the tree). With
every register on the branch the broadcast to the slices reached +75.8 ps,
but the branch was dropped:

- The slice view's hold at the ``bc_*`` pins is about 185 ps at FF (181 to
  194 ps on the pins read), since the slice's registers sit 216 to 303 ps
  behind its clock pin. A launch near the slice clock pin therefore misses
  hold at the near slices. In ``trunk-top-4`` the hold guard gave 1,989
  loads taps of their own (650 in ``trunk-top-1``) and hold repair then
  inserted 3,659 hold buffers (987), 3,090 of the delay cells driving
  further delay cells (410).
- The lead comes out of the registers' own input paths. With every
  register on the branch (``trunk-top-2``) they missed by up to 82 ps at
  global route with the default router. With only the 306 registers that
  had 300 ps of input slack at the placement estimate (``trunk-top-4``),
  the broadcast's worst path came from a register left on the tree, at
  -0.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk-top-2
     - trunk-top-4
   * - Registers on the branch
     - 485
     - 306
   * - Setup WNS / TNS, SS
     - -51.4 ps / -3.48 ns
     - -36.7 ps / -2.48 ns
   * - Worst hold, SS / FF
     - +23.4 / +5.0 ps
     - +23.4 / +9.4 ps
   * - Broadcast / inputs / status
     - +75.8 / -23.5 / -9.5 ps
     - -0.4 / -24.6 / -6.9 ps
   * - Cells / area after global route
     - 68,651 / 8,512 um2
     - 68,501 / 8,498 um2

On the final slice views
========================

``grt-top-11`` (``make grt-top THREADS=5``, 1,234 s, after a clock tree of
434 s) ran the committed flow on the same placement with the views of the
final slice layout of ``fix-slice-5`` (register insertion 318.1 / 369.3 /
421.1 ps at SS). Setup reads -54.3 ps (TNS -3.28 ns) at SS, hold +23.4 ps
at SS and -0.4 ps at FF, no overflow, 64,092 cells and 8,105.7 um2. The
worst path is again between register columns of the top's own tree:

.. code-block:: text

   605.6  u_lane_tags/lane_class_b[4]/CLK         clock network delay
   537.9  u_lane_tags/g_lane[4].u_walker/col[6]   capture clock (+1017.2)
   -54.3                                          slack (VIOLATED)

Its detailed route (``route-top-3``, 5 threads) was stopped at 30% of the
router's first pass, at 8.9 GB, to keep the machine's memory for the
slice's closure stage and a sign-off run beside it.

Setup repair at global route
----------------------------

The path of ``grt-top-11`` was read again on its database at the
global-route estimate. Its 67.7 ps between launch and capture clock are
not a skew of the tree. Without derates the register columns' mean
arrivals lie between 576.7 and 587.7 ps, and the two registers' columns
differ by 5 ps in the capture's favour. The difference is the 5% derate on
the 267 ps of tree below their last common buffer (``clock_register_3``),
less 39.1 ps of reconvergence credit. The data path itself is 988 ps
against a 1,017.2 ps period, with five BUFx2 of synthesis in series inside
the walker, and global route repaired hold only, a setting kept from the
time when the trunk missed by 260 ps.

``grt-top-12`` ran the global-route stage on the same clock tree in a
scratch folder with setup and hold repair (4 threads, 941 s), with the
stage as it stood between ``grt-slice-8`` and ``grt-slice-9``. Setup went
from -54.3 to -12.8 ps (TNS -3.28 to -0.12 ns), hold at FF from -0.4 to
-1.7 ps, with no overflow, no detoured net and 8,110.1 um2. The top's global
route now repairs setup too.

On the final views of fix-slice-7
---------------------------------

``route-top-probe-1`` routed ``grt-top-12`` in detail on 4 threads in a
scratch folder. After 3 h 20 min it was in its 18th pass with 547
violations left, and it was stopped to make room for the top's own run.

``make final-top THREADS=8 ROUTE_THREADS=8`` then rebuilt the top from its
placement (``place-top-10``, 10.3% of the rows, 7,666.3 um2), since the flow
settings had changed, on the views of the slice's layout of ``fix-slice-7``
(register insertion 378.9 ps at SS). The clock tree (``cts-top-10``, 214 s)
read -41.3 ps, and the global route (``grt-top-13``, 511 s) -15.4 ps with
TNS -164.3 ps, hold +23.4 ps at SS and -8.2 ps at FF, no overflow, no
detour on a setup miss, 64,037 cells and 8,103.8 um2. Hold repair left 20
endpoints short of its margin (RSZ-0064), with 6,371 nets of the broadcast
trunk held from it. The worst hold path at FF runs from
``u_dispatch/bc_word[61]`` through two trunk stages into
``u_slice2/bc_word[61]``, whose view asks 170.6 ps of hold there, and ends
at -8.2 ps. It sits on one of those held trunk nets, which only the clock
tree stage gives delay taps. The detailed route (``route-top-4``) was
running when this was written.

The clock rule and the detailed route
-------------------------------------

``route-top-4`` (the detailed route of ``grt-top-13``) was stopped in its
44th pass with 299 violations left, all of them "Rect Only" on M5 on the
303 clock nets that carry the top's non-default rule. The rule gave those
nets twice the layer's width. The technology's width tables allow 24 nm and
then 120 nm on M4 and M5 (32 nm and then 160 nm on M6 and M7), so a width of
48 nm is no legal width, and the router could not end a wire of it. The rule
now keeps each layer's own width and doubles the spacing only.

The next global route (``grt-top-14``) ended its incremental reroute
congested and then stopped on EST-0005 in the estimate after it. The
global-route stage now skips the estimate there and goes to the full
reroute. The slice's stage (``grt-slice-10``) read "congestion 0" in its
first round, so the edit does not change the slice's path, and its stamp was
set again on the edited script instead of a new run.

``grt-top-15`` (920 s, on the views of ``fix-slice-7``) read setup -17.6 ps
(TNS -242.8 ps), hold +23.3 ps at SS and +1.0 ps at FF, no overflow, 64,063
cells. Its detailed route ``route-top-5`` (6 threads, 2,817 s) ended with no
violation after 7 passes and read setup -116.1 ps (TNS -9.20 ns), hold -3.8
ps at SS and -30.2 ps at FF.

The worst setup paths after routing run along the broadcast trunk from
``u_dispatch`` to slice 7 and slice 0: nine BUFx6f stages of 80 to 111 ps,
about 90 um apart. Some stages have all their guides on M2
(``trunk_790_out``, ``trunk_1190_out``, ``trunk_1191_out``), others on M4
or on M6 and M7. The global router has no layer range for one net, so a
stage on M2 stays there. A region adjustment on M2 along the trunk's band
(``set_global_routing_region_adjustment``) would steer them up; it has not
been tried.

``fix-top-probe-1`` ran the closure stage by hand on ``route-top-5``'s
database (old views, 3 threads, scratch folder): 3,869 flavour swaps, 32
drivers sized up (several to BUFx24; ``u_lane_tags/setup_fe_col[1]`` from
702 to 663 ps, most of it wire), 315 delay cells ahead of hold misses, 310
hold endpoints brought to the target and 7 left short. Five of those seven
are slice pins near -20 ps after one HB4xp67, and two have no setup room.
The swaps took the trunk paths from -116 ps to about +100 ps, at the price
of leakage and of hold. The stage split 704 M2 nets and routed 1,399 nets
again; it was in its detailed route when the machine was stopped, so it has
no routed result.

On the slice's signed-off views
-------------------------------

The slice's final layout of ``fix-slice-11`` (sign-off run
``signoff-slice-9``, SIGNOFF PASS) gave the top its views
(``final-slice-8``: register insertion 339.1 to 417.1 ps at SS). On them the
top was built again from its placement (``place-top-11``, 8 threads, 60,836
cells) with ``make final-top views-top THREADS=6 ROUTE_THREADS=6``, the
slice's files held by ``-o``. The clock tree (``cts-top-11``, 238 s) read
-41.3 ps (TNS -104.4 ps), hold +25.0 ps at SS and +9.3 ps at FF, 8,096.3
um2; the global route (``grt-top-16``, 706 s) -2.1 ps (TNS -4.7 ps), hold
+23.3 ps at SS and +1.9 ps at FF, no overflow, 64,056 cells and 8,106.5 um2;
and the detailed route (``route-top-6``, 3,307 s) -150.5 ps (TNS -9,658.6
ps), hold +9.4 ps at SS. The run then went on to the closure stage, and the
machine was stopped before its end, so it has no closure result.

The machine was replaced again, and the top was built once more on the
views of ``final-slice-9`` (the slice's layout of ``signoff-slice-10``,
SIGNOFF PASS). Placement (``place-top-12``, 6 threads) gave 60,836 cells as
``place-top-11`` did; the clock tree (``cts-top-12``, 273 s) and the global
route (``grt-top-17``, 887 s) gave the figures of ``cts-top-11`` and
``grt-top-16``. The detailed route (``route-top-7``, 6 threads, 3,872 s, no
violation) read -144.8 ps (TNS -9,715.1 ps) at SS, hold +9.2 ps at SS and
-35.4 ps at FF. Its closure stage (``fix-top-2``) swapped 4,329 cells to the
fast flavour, sized up 38 drivers and put 336 delay cells ahead of 326 hold
endpoints, with none left short; the kernel then stopped it for want of
memory in its detailed route (16 GB, beside the revision B slice's whole
sign-off run), so it has no routed result. It was started again
(``fix-top-3``, 6 threads, 1,785 s) and made the same changes, routed 1,445
nets again with no violation, and read -42.3 ps (TNS -138.8 ps) at SS, hold
+26.0 ps at SS and -5.6 ps at FF, 37 slew pins, 64,392 cells and 8,136.5
um2. Timed again one mode and corner a session (``fix-top-sta-1``): at func
SS all six failing endpoints are core scan outputs (``scan_out[15]`` -42.1
ps, ``scan_out[11]`` -30.9 ps, ``scan_out[12]`` -24.9 ps, ``scan_out[14]``
-15.2 ps, ``scan_out[7]`` -12.8 ps, ``scan_out[8]`` -8.1 ps; TNS -137.4
ps); at func FF four broadcast pins of slice 3 miss hold by up to 5.6 ps
(``bc_llr[76]``, ``bc_col[45]``, ``bc_word[55]``, ``bc_word[42]``), after
the stage's reroute moved the delay that its delay cells were sized for;
and the 37 slew pins are the lane walkers' inputs on the lane-tag nets
described below (worst 392.1 ps).

.. image:: pictures/top_route_7.png
   :alt: the top after detailed route, route-top-7

The picture (``route-top-7``, drawn by the route stage) shows the eight
slices as the south band and the top's logic in the north strip, densest
around the centre, where the dispatch and lane-tag logic sit.

A scratch chain (``trial-top-1``) ran the same stage scripts outside make
on the views of the slice's global route, in a folder of its own: clock
tree -41.3 ps, global route -6.5 ps, detailed route (6 threads, 3,198 s)
-117.0 ps with hold -45.6 ps at FF, and the closure stage (4 threads, 2,931
s: 4,488 swaps, 32 drivers sized, 411 delay cells, 2 endpoints short)
-46.7 ps (TNS -243.8 ps) at func SS, hold +0.4 ps at FF, no routing
violation and 22 slew pins. Timing that layout again at func SS alone
(``trial-top-sta-1``) named two causes that the closure stage cannot reach:

- Five of the six worst endpoints are the core scan outputs
  (``scan_out[15]`` -46.6 ps, ``scan_out[14]`` -39.6 ps, ``scan_out[11]``
  -39.2 ps). The functional mode times them at speed against 40% of the
  period, measured from the mean arrival of the top's registers. Slice 3's
  view gives 741.9 ps from its clock pin to ``scan_out[3]``, the pin is
  clocked at 484 ps and the top's registers at about 632 ps, and the port
  buffer adds 32 ps: the path has no cell that a swap or a delay cell can
  change. The top's registers are clocked about 150 ps after that slice
  pin, and about 230 ps ahead of its registers (484 ps plus the slice's
  mean insertion of 379.0 ps at SS). Either the constraints
  (if the specification observes the scan outputs only in shift, not in
  at-speed capture) or the tree could cure it, and either starts the top
  again from placement.
- The 22 slew pins sit on ``u_lane_tags/setup_fe_col[1]`` and nets like it:
  one BUFx24 drives 32 loads in the 16 lane walkers along the die, and the
  slew at the far walkers (444 ps at SS against 320 ps) comes from the
  wire, not the driver. That net needs a repeater tree at placement, which
  the flow does not build.

What is open
============

- The top's register tree loses balance at global route: its columns end
  about 80 ps apart at SS, which is now the worst setup of the top, in the
  lane walkers and the broadcast registers' inputs.
- 38% of the trunk's wire is still on M2, and the worst broadcast path
  keeps three stages of 96 to 99 ps on M2.
- Stems whose driver feeds a slew buffer of the placement's repair rather
  than the first repeater were not sized.
- Hold misses by 1.4 ps at FF from ``bc_word[51]`` into slice 4, on a held
  stem.

Not run
=======

- Detailed route, the repair stage and sign-off have not read any of these
  layouts. Setup at TT was not read, and FF has no setup violation.
- The project's clock report, the scan flush and an equivalence run were
  not run on these netlists.
- ``trunk-top-3`` had a clock tree and a scratch global route only.
- ``trunk-top-1`` to ``trunk-top-6`` ran the stage scripts outside make,
  apart from the placement and the clock tree and global route of
  ``trunk-top-2``; ``trunk-top-7`` ran ``make grt-top``. ``make`` held the
  slice's files old with ``-o`` on the three abstract files, the seven views
  of the slice's global route and the top's ``place.odb``, whose stamp takes
  in the back-end settings although the placement script reads none of the
  changed values.

Flat timing on the final layouts
================================

``flat-timing-2``: ``MODE=func CORNER=slow sta -no_init -exit -threads 2
scripts/flat_timing.tcl`` on the top of ``fix-top-3`` (its final netlist and
SPEF) with the slice of ``fix-slice-12``. FAIL: setup -671.7 ps (TNS
-882.1 ns) and hold -500.6 ps at func slow; the flat clock figures pass.
The worst setup path runs from slice 3's ``u_reorder/c_open_rotation[95]``
(clocked at 877.2 ps) through five wire buffers to ``scan_out[15]``, the
worst hold path from ``dec_req_valid[5]`` through five delay cells into
slice 5. In both, the ports' external clock has 0 ps of network delay,
where sign-off budgets the ports from the mean arrival of the registers, so
the script's port figures are not those of sign-off. The script also
reported 12,749 drivers without parasitics, which was not traced. The
other sessions of the same run, each with its own mode and corner:

.. code-block:: text

   func slow: setup WNS -671.7 ps, TNS -882130.9 ps; hold WNS -500.6 ps, TNS -202941.2 ps
   func fast: setup WNS -205.8 ps, TNS -114763.6 ps; hold WNS -355.1 ps, TNS -146729.9 ps
   shift slow: setup WNS 1288.7 ps, TNS 0.0 ps; hold WNS -500.6 ps, TNS -202591.0 ps
   shift fast: setup WNS 1187.2 ps, TNS 0.0 ps; hold WNS -355.1 ps, TNS -146524.2 ps

The flat clock figures pass at slow and fast. The hold totals are nearly
the same in both modes, which fits input ports timed against a clock at 0
ps while every register they reach is clocked 300 ps or more later; the
register-to-register paths across the slice boundary were not separated
from them in this run.

Whole sign-off run of the top on the final slice views
======================================================

``signoff-top-4``: ``signoff run signoff/icefield_rdm.toml -j 8 --record``
on the final layout of ``fix-top-3``, started after revision B's slice run
so that the two runs did not share the memory. Its verdicts as far as this
record goes (the run had not ended when it was written):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 182 s
         fail macros: 32 of 3136 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], u_slice7/scan_in[1], u_slice7/scan_in[2], u_slice7/scan_in[3], u_slice6/scan_in[0] and 27 more
   FAIL  rtl          4 of 6 items passed, 346 s
         fail macros: 32 of 3136 macro inputs differ from the RTL: u_slice7/scan_in[0], ...
   OPEN  electrical   7 of 13 items passed, 2050 s
         fail slew/func/SS: 37 pins over; worst u_lane_tags/g_lane[0].u_walker/_1691_/B2 0.3921 ns (at most 0.32), ...
   OPEN  slack        27 of 30 items passed, 2052 s
         fail output_setup/func/SS: -0.042109 ns (at least 0), u_slice3/scan_out[3] to scan_out[15]; 7 of 2099 endpoints miss, by 0.1374 ns in all
         fail hold/func/FF: -0.005638 ns (at least 0), u_dispatch/bc_llr[76]$_DFF_P_/QN to u_slice3/bc_llr[76]; 4 of 13924 endpoints miss, by 0.01465 ns in all

   OPEN  clocks       13 of 16 items passed, 3846 s
         fail port_skew/func/SS/clk: 0.19775 ns (at most 0.050863), clock_lockup_0/CLK at 0.3894, mean 0.5871; 32 of 378 port registers over

Passing by then (4,839 s): lock, size, structure, design, bench (16 of 16),
placement, gatesim, coverage, mutants, crossings, parasitics, corners,
grid, power, LVS, exceptions, constrained, sdc, ir, macros and routing.
Port skew fails at SS, TT and FF on the same 32 lock-up latches, which are
clocked about 200 ps ahead of the mean of the top's port registers at SS. Slack and slew equal the project's own timing of the
layout (``fix-top-sta-1``).

Equivalence and the RTL check fail on the 32 slice scan inputs. The clock
tree stage puts a lock-up latch (``clock_lockup_0`` to ``clock_lockup_31``)
between each core scan input port and the slice's scan input, for the
crossing from the top's clock into the slices' later one. Neither the RTL
nor the synthesised netlist has them, so the check finds those 32 macro
inputs driven by a state element that only the final netlist holds.
``[[inserted]]`` names ports only, and the slice's scan inputs are no ports
of the top. The cure is in the design: the latches belong in the top's RTL
as kit cells on the scan path, so that synthesis, the RTL check and the
layout agree; that is an RTL change with this run as its reason, and it
starts the top again from synthesis.
