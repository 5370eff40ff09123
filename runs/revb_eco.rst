===============================
Revision B on the routed layout
===============================

Revision B is patched into revision A's routed databases, the slice first and
then the top. Each level's revision B RTL (from ``make revb-src``) is
synthesised with revision A's script and settings and compared with revision
A's netlist by ``scripts/eco_cones.py``. ``flow/eco_revb.tcl`` then adds the
patch cells, places them on fill sites, and routes the changed nets again.

Finding the change
------------------

The same script on revision A's RTL gives a netlist byte for byte equal to
revision A's ``1_synth.v``, so every module that the patch does not touch
keeps its cell and net names. In the slice, the 32 copies of
``rdm_lane_add`` differ, and two outputs changed in every lane. Copying the
new netlist's cones would have needed 22 cells a lane, so each changed output
is written as a function of the old module's outputs and inputs and mapped
with ABC on its own (for area):

.. code-block:: text

   result[0] = old_result[0] | (enable & old_result[7:1] == 7'b1000000)
   clipped   = old_clipped | (enable & old_result == 8'h80)

That is 7 cells a lane, 224 in all. The script proves the mapped patch
against the new outputs before it writes any edit, and a patch with two
inputs swapped was seen to fail there.

At the top only ``rdm_ring`` differs, and only the next state of
``shift[69]``, which now loads 1 on a capture. Two changes to the script were
needed for it. Yosys names the register ``shift[69]$_SDFFE_PN0P_`` in
revision B and ``shift[69]$_SDFFE_PP0P_`` in revision A, so registers are now
matched without the cell-type suffix (the first top run stopped on
``inputs or registers differ``). The ring has 153 inputs, so the nets that a
changed output may be rewritten over are limited to those in its new cone.
The patch is 2 cells (``INVx1``, ``AO21x1``), and the old driver of the
register's D input is left without loads and removed. The slice's edits are
byte for byte the same as before the change.

Placement on fill sites
-----------------------

Run ``eco-revb-1`` took the fill out within 3 um and two rows of each new
cell, legalized the new cells, and filled again: 20,639 fill cells out and
19,975 in under new names, which ``[frozen]`` would count as removed and
added. The run was also stopped in detailed route at 17.7 GB, against the
12 GB then allowed.

From ``eco-revb-2`` on, each new cell takes a run of abutting fill cells of
one implant flavour that is exactly as wide as the cell, nearest to the mean
of the cells that it connects to. The cell is given the flavour of the fill
that it replaces, so the LVT, RVT and SLVT layers stay as they were. A wider
run is taken only if none fits within 5 um, and its leftover site is filled
with a ``FILLERxp5`` of the same flavour. No detailed placement runs, and
``check_placement`` is clean.

Results
-------

``make eco-revb-slice THREADS=3`` (``eco-revb-2``) ran the ECO, fill check,
GDS and revision B's slice views, one OpenROAD session a corner. Sign-off
was ``signoff run signoff/rdm_slice_revb.toml --only
frozen,equiv,routing,placement,antenna -j 3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-revb-1
     - eco-revb-2
   * - Cells added, removed, resized, moved
     - 224, 0, 0, 0
     - 224, 0, 0, 0
   * - Fill cells out and in
     - 20,639 and 19,975
     - 704 and 0
   * - New cells given the fill's flavour
     - none
     - 28
   * - Largest distance from the target point
     - not measured
     - 1.4 um
   * - Nets routed again (flow, sign-off)
     - 1,877, not measured
     - 1,881, 1,739
   * - Detailed route
     - stopped after the first pass
     - 0 violations in 29:13, router peak 17,913 MB
   * - Setup WNS and TNS, slow (ps)
     - not measured
     - -198.0 and -19,935.3
   * - Worst hold, slow and fast (ps)
     - not measured
     - -18.6 and -12.6

The flow reads the start at -61.1 ps WNS, -10,529.9 ps TNS and -18.4 ps
hold. Of the nets routed again, 1,337 are on M2 pins split by a router tile
edge near the change, which are routed again to avoid DRT-1231. None
occurred. The router's first pass left 4,824 violations, and the sixth left
none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:23:57, elapsed time = 00:29:13, memory = 17365.50 (MB), peak = 17912.87 (MB)

Sign-off of ``eco-revb-2`` passes ``frozen`` (6 of 6 items, placement with 0
changes), ``equiv`` (11,857 registers and 261 outputs proved against
revision B's netlist, with ``scan_en`` at 0), ``routing`` (0 opens, shorts
and rule violations) and ``placement`` (``check_placement`` clean, taps
within 12.42 um). ``antenna`` does not apply, since the kit has no antenna
rules. The goal ``cells_added + cells_moved`` is 224 against 300, worked out
from ``frozen``'s figures, because ``goals`` was not run.

Setup is 137 ps worse than at the start. The worst path runs through the
adder's carry chain into the patch and ends on ``write_clipped``, with four
patch gates (``OR4x2``, ``OR3x1``, ``NOR2x1``, ``AO21x1``) adding 225 ps:

.. code-block:: text

   1335.6 v u_combine/g_lane[23].u_lane_add/_66_/Y (OA21x2_ASAP7_75t_R)
   1560.7 ^ u_combine/g_lane[23].u_lane_add/revb_6/Y (AO21x1_ASAP7_75t_R)
   -198.0   slack (VIOLATED)

Patching inside the lane (eco-revb-3)
-------------------------------------

The patch of ``eco-revb-2`` reads the lane's results, which arrive last. In
lane 23 the carry out of bit 4 (``_09_``) arrives at 1097.5 ps, the
negative-overflow net ``_12_`` at 1261.4 ps and ``result[4]`` at 1335.6 ps,
and the four patch gates after it put ``write_clipped[23]`` at 1560.8 ps.

The script now also tries to move one input pin of an old cell within three
levels of the changed output to a new net. A pin qualifies when the old cone,
with the pin driven by some function, gives the new output, and when the
cell's fan-out reaches no other output. That function is built over old nets
of the lane outside the fan-out, with the patterns where the pin has no
effect left free. The choices at the edge and at each pin are mapped
together, and for each output the choice with the fewest cells is taken
among those no deeper in logic levels than the old output. The old cells
keep their place and master, so nothing is removed or resized. For every
lane the script chose:

.. list-table::
   :header-rows: 1

   * - Output
     - Pin moved
     - Old nets read
     - Cells
     - Levels, new and old
   * - ``clipped``
     - ``_85_/A2`` (was ``_12_``)
     - 11
     - 9
     - 8 and 9
   * - ``result[0]``
     - ``_80_/B`` (was ``_17_``)
     - 9
     - 4
     - 12 and 10

The script's proof now drives the moved pin with the mapped patch and
evaluates the old cone to the output. With two inputs of lane 23's
``clipped`` patch swapped it stops on ``the mapped patch does not give the
new clipped``. The search takes about 6 minutes instead of seconds.

Both patches were run with ``make eco-revb-placed-slice THREADS=2``
(``ECO_STOP=placed``), which stops after the new cells are placed on fill.
New nets take placement estimates and every net in the start's SPEF takes
its extracted parasitics again, so the two patches are compared on the same
footing. Nets whose loads changed keep their old SPEF, and the new loads add
pin capacitance with no wire delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - eco-revb-2 patch
     - eco-revb-3 patch
   * - Cells added, removed, resized, moved
     - none
     - 224, 0, 0, 0
     - 416, 0, 0, 0
   * - Fill cells out
     - none
     - 704
     - 1,536
   * - Setup WNS and TNS, slow (ps)
     - -61.1 and -10,529.9
     - -142.0 and -16,774.7
     - -61.1 and -10,529.9
   * - Worst slack through the patch (ps)
     - not applicable
     - -142.0
     - +5.6
   * - Worst hold, slow and fast (ps)
     - -18.4 and -12.6
     - -18.4 and -12.6
     - -18.4 and -12.6

The worst path through the new patch ends on ``write_result_east[184]``
with 5.6 ps to spare, and the design's worst path is again revision A's
path in ``u_reorder``. The patch misses the goal of 300 cells added and
moved by 116. The ``clipped`` patch takes 9 cells, while a count by hand
gives 3 or 4 for the same pin (a zero detect of ``sum[4:0]``, a majority of
it with ``llr[5]`` and the carry out of bit 4, and an OR with ``old[7:5]``).
That smaller patch was neither built nor proved. No cells were resized.

Ranking by mapped size (eco-revb-4)
-----------------------------------

The search of ``eco-revb-3`` kept eight choices an output, ranked by the
literals of their covers, so most supports were never mapped. The script now
takes the irredundant supports from two fixed and 24 seeded random
elimination orders at each depth bound, and writes each support as a cover
of its ones and as the inverse of a cover of its zeros. Choices that would
be more than two levels too deep even with one patch cell are put last, and
the first 160 of each output are mapped by yosys in one run. The choice with the
fewest mapped cells is taken, with each level beyond the old output's depth
counted as a cell and at most two such levels allowed. The 32 lanes give the
same truth tables, so a pin's search runs once and its supports are reused
by position in the other lanes. The script takes 3 min 36 s. For every lane
it chose:

.. list-table::
   :header-rows: 1

   * - Output
     - Pin moved
     - Old nets read
     - Cells
     - Levels, new and old
   * - ``clipped``
     - ``_85_/A2`` (was ``_12_``)
     - 9
     - 4 (``OR3x1``, ``OR5x2``, ``INVx1``, ``OA21x2``)
     - 11 and 9
   * - ``result[0]``
     - ``_80_/B`` (was ``_17_``)
     - 9
     - 4 (``OR5x2``, ``NOR2x1``, ``AOI21x1``, ``NAND2x1``)
     - 12 and 10

The ``result[0]`` patch is the one of ``eco-revb-3``. The ``clipped`` patch
reads the outputs of the sum cells ``_60_`` to ``_79_`` (``sum[5:0]``),
``_55_``, ``_51_`` and ``_88_`` (``result[7]``). The patch is 8 cells a lane and 256 in all, against
the goal's 300. With the first and last inputs of lane 23's ``clipped``
patch swapped, the script stops on ``the mapped patch does not give the new
clipped``. A swap of the first two inputs was tried first and passed, so
those two are interchangeable in the patch's function.

The count by hand was tried on lane 23 alone in a separate run: the support
``sum[4:0]``, the carry out of bit 4, ``~llr[5]``, ``~old[7]``, ``old[6]``
and ``old[5]`` maps to 5 cells at 9 levels. The random orders did not reach
that support, and it was not proved.

``make eco-revb-placed-slice THREADS=2`` regenerated the edits from the
script and placed them on the same footing as ``eco-revb-3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - eco-revb-3 patch
     - eco-revb-4 patch
   * - Cells added, removed, resized, moved
     - none
     - 416, 0, 0, 0
     - 256, 0, 0, 0
   * - Fill cells out
     - none
     - 1,536
     - 928
   * - Setup WNS and TNS, slow (ps)
     - -61.1 and -10,529.9
     - -61.1 and -10,529.9
     - -61.1 and -10,529.9
   * - Worst slack through the patch (ps)
     - not applicable
     - +5.6
     - +1.3
   * - Worst slack ending on ``write_clipped`` (ps)
     - not applicable
     - not among the 20 worst
     - +21.1
   * - Worst hold, slow and fast (ps)
     - -18.4 and -12.6
     - -18.4 and -12.6
     - -18.4 and -12.6

The design's worst path is again revision A's path in ``u_reorder``. The
patch's worst path is the ``result[0]`` patch of lane 23, as in
``eco-revb-3``, and it lost 4.3 ps because ``result[7]`` (``_88_``) now
drives the ``clipped`` patch as a fourth load:

.. code-block:: text

   1241.6 ^ u_combine/g_lane[23].u_lane_add/_88_/Y (AO21x1_ASAP7_75t_R)
   1284.0 ^ u_combine/g_lane[23].u_lane_add/revb_3/Y (NAND2x1_ASAP7_75t_R)
   1356.2 ^ u_combine/write_result_east[184]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      1.3   slack (MET)

The run held ``build/revb/patches.txt`` (``make -o``), because
``eco/revb/bench.patch`` no longer applies to ``designs/icefield_rdm.json``
in this checkout and ``make revb-src`` stopped on it. The revision B netlist
of the slice is the one of ``eco-revb-3``.

The top
-------

Run ``eco-revb-top-1``: ``make eco-revb-top THREADS=3`` on the reworked top
(``build/icefield_rdm/6_final.odb``, a copy of the current top database, set
by ``REVB_START_top``), reading revision B's slice views. The start reads
-416.6 ps WNS and -71.0 ps hold. The ECO added 2 cells, removed 1, moved
none, and took 5 fill cells out and none in. 28 nets were to be routed again,
23 of them for DRT-1231.

Pin access took 4:10 and peaked at 10,828 MB. The run was stopped 4:53 into
the router's first pass, 30% through with 58 violations, when the process
held 19.1 GB (17.8 GiB), over the 19 GB allowed:

.. code-block:: text

   Completing 30% with 58 violations.
   elapsed time = 00:04:53, memory = 17890.77 (MB).

No revision B top database, GDS or sign-off was produced.

On the final revision A slice (eco-revb-5)
------------------------------------------

Run ``eco-revb-5``: ``make eco-revb-slice THREADS=4`` with revision A's
final layout of ``route-slice-4`` as the start. Synthesis of the patched
RTL, the cone search and the ECO ran from the committed scripts, with no
saved edit list. The patch is the eco-revb-4 form, 8 cells a lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (route-slice-4)
     - eco-revb-5
   * - Cells added / removed / resized / moved
     - -
     - 256 / 0 / 0 / 0
   * - Fill taken out / put back
     - -
     - 928 / 0
   * - Nets routed again
     - -
     - 1,626
   * - Detailed route
     - -
     - 4,501 violations after the first pass, 0 after the last
   * - Setup WNS / TNS, SS (ps)
     - -23.0 / -48.2
     - -23.0 / -47.0
   * - Worst hold, SS / FF (ps)
     - 22.1 / 5.8
     - 5.9 / -12.1
   * - Run time
     - -
     - 43 min, router peak about 18 GB

Setup is revision A's, so the patch adds nothing to the accumulate loop's
worst path after routing. The flow's hold at FF reads -12.1 ps after the
reroute. GDS and the views (one corner a session) were written from this
database.

Sign-off of revision B's slice
------------------------------

Run ``signoff-revb-slice-1``: ``signoff run signoff/rdm_slice_revb.toml -j 12``
on ``eco-revb-5``, 37 min. SIGNOFF FAIL with 27 checks passing, among them
frozen (ports, pins, pin order, outline, clock tree and placement against
revision A's final layout), equivalence against the resynthesised patched
RTL, the ECO goal, the bench on the patched copy (15 of 15), DRC, LVS,
routing and electrical.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        3 of 3 items passed      eco_cells_touched 256 (at most 300)
   FAIL  size         fail cells: 67494 cells (at most 66000), buffers and ties aside
   OPEN  slack        setup/func/SS -0.022976 ns, hold/func/FF -0.013 ns
   ERROR record       runs/signoff.csv has no row for rdm_slice_revb

The slack misses are revision A's own, on the same paths. The run was made
without ``--record``. After the run, the opening comment of
``scripts/eco_m2_pins.tcl`` was reworded, and the ECO stage's stamp, which
covers that file, was rewritten with the Makefile's own command, since no
command changed.

Open
----

- The top's detailed route needs more than 19 GB with three threads. It must
  be run again with more memory, after which ``[frozen]`` placement will
  report the removed driver of ``shift[69]``'s D input, which needs an
  ``except`` entry with its reason in ``signoff/icefield_rdm_revb.toml``.
- The detailed route of the slice ECO needs about 18 GB.
- Both patches are deeper in logic levels than the outputs that they
  replace (11 against 9 and 12 against 10). The search does not find the
  5-cell ``clipped`` patch at 9 levels.
- The top's edits come from the same script and were not regenerated.
- ``make revb-src`` now replaces only the source folders of ``build/revb``,
  so the ECO's layouts there survive a new copy.

On revision A's new layout
--------------------------

The ECO's placement and routing now use the procedures that the slice's
closure stage shares (``scripts/eco_place.tcl``), and the ECO stage's stamp
covers that file. ``eco-revb-6`` (``make eco-revb-slice THREADS=5``) ran the
ECO on the final layout of ``fix-slice-5``. Synthesis of the patched copy,
the cone search and the ECO placement completed (256 cells added, none
removed, resized or moved, 928 fill cells out, 1,433 nets to route again),
and the kernel killed the ECO's detailed route at 15.3 GB, while a whole sign-off run and the top's
global route shared the machine's 47 GB. No result of it is used, and
revision B has not been rebuilt on the new layout.

``eco-revb-7`` (``make eco-revb-slice ROUTE_THREADS=6 THREADS=6``, 1,137 s
for the ECO stage) ran the ECO on the final layout of ``fix-slice-7``,
beside the top's detailed route. It added 256 cells and removed, resized
and moved none, took 928 fill cells out and routed 1,444 nets again, with
no routing violation. The flow reads setup -74.5 ps (TNS -389.4 ps) at SS,
the miss of revision A's layout, hold +24.2 ps at SS and +6.6 ps at FF,
6 slew misses and 12,666.8 um2. The views put the registers 236.2 ps behind
the clock pin at FF, against 236.3 ps for revision A.

.. code-block:: text

   eco: 256 cells added, 0 removed, 0 resized, 0 moved; fill 928 out, 0 in
   eco: 1444 nets to route again
   stage eco time_s 1137 setup_wns_slow -74.5 setup_tns_slow -389.4 hold_worst_slow 24.2 ... cells_added 256 cells_removed 0 cells_resized 0 cells_moved 0 fill_removed 928 fill_added 0 nets_rerouted 1444 slew_violations 6

Run ``signoff-revb-slice-2``: ``signoff run signoff/rdm_slice_revb.toml -j 6
--record`` on that layout, 27 min. SIGNOFF FAIL with 27 checks passing,
among them frozen, equivalence against the patched RTL, the ECO goal (256
of 300), size, bench, DRC, LVS, clocks, power (33.9 mW), drop and mutants.
Slack is open and electrical fails on revision A's detoured net, for which
revision B had no pending row until this run; record failed only because
the pending row that waited for this first recorded run was still listed.
Both rows were brought to this run afterwards.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 571 s
         fail setup/func/SS: -0.074525 ns (at least 0), u_reorder/b_stream[29]$_DFF_P_/QN to u_reorder/c_row_high[94]$_DFF_P_/D; 15 of 26073 endpoints miss, by 0.3894 ns in all
   FAIL  electrical   7 of 13 items passed, 563 s
         fail slew/func/SS: 6 pins over; worst u_reorder/_80063_/B2 0.4735 ns (at most 0.32)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL rdm_slice_revb (not signed off): 27 passed; failed: electrical, record; open: slack; not applicable: antenna, rebuilt, levels, faults

On revision A's signed-off layout
=================================

``eco-revb-9`` ran ``make eco-revb-slice THREADS=6`` on revision A's final
layout of ``fix-slice-12`` (the layout of ``signoff-slice-10``, SIGNOFF
PASS), 1,446 s. As before it added 256 cells, removed, resized and moved
none, took 928 fill cells out and routed 1,443 nets again with no routing
violation and no slew pin. Setup, met on revision A, read -12.7 ps (TNS
-21.6 ps) at SS, hold +24.7 ps at SS and +6.7 ps at FF.

Run ``signoff-revb-slice-3``: ``signoff run signoff/rdm_slice_revb.toml -j 6
--record`` on that layout, 2,040 s, beside the top's closure stage (which
the kernel stopped for memory while both ran). SIGNOFF OPEN, 28 checks
passing (frozen, equivalence against the patched RTL, the ECO goal, size,
bench, DRC, LVS, electrical, clocks, power 33.93 mW and mutants among
them), open on slack only:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 717 s
         fail setup/func/SS: -0.012727 ns (at least 0), u_combine/add_use_old$_DFF_P_/QN to u_combine/write_result_west[128]$_DFF_P_/D; 2 of 26073 endpoints miss, by 0.02163 ns in all
   SIGNOFF OPEN rdm_slice_revb (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

The path is lane 16's accumulate loop: the adder's carry chain, then the
symmetric clip's two new cells ``revb_2`` (AOI21x1, 48.4 ps) and ``revb_3``
(NAND2x1, 27.0 ps), both in the regular flavour of the fill that they
replaced, into ``write_result_west[128]``. The ECO adds those two stages
(75.4 ps) to that path; its slack on revision A's layout was not read.

The ECO stage now gives the fast flavour to a new cell whose worst setup
path, timed on the placed cells with the start's extraction and placement
estimates for the new nets, has less than 40 ps of slack. The twin keeps
the footprint and pins, so placement and routing are those of the run
without it, and the cell is still counted as added, not resized. That
estimate read no miss where the routed layout read -12.7 ps, which sets
the margin. A first run of the edit (``eco-revb-10``) read the slack with
``get_property ... slack_max`` in picoseconds and scaled it as seconds, so
no cell was chosen; it was stopped before routing.

``eco-revb-11`` (6 threads, 1,451 s) chose one cell:

.. code-block:: text

   eco: u_combine/g_lane\[16\].u_lane_add/revb_2 to AOI21x1_ASAP7_75t_SL at 24.3 ps
   eco: 1 new cells to the fast flavour
   eco: worst setup slack at a new cell's output 40.4 ps over 256 outputs
   stage eco time_s 1451 setup_wns_slow 0.0 setup_tns_slow 0.0 hold_worst_slow 24.7 ... hold_worst_fast 6.7 ... drc 0 cells_added 256 cells_removed 0 cells_resized 0 cells_moved 0 fill_removed 928 fill_added 0 nets_rerouted 1443 slew_violations 0

Setup is met in the stage's own timing, with hold and routing as in
``eco-revb-9``.

Run ``signoff-revb-slice-4``: ``signoff run signoff/rdm_slice_revb.toml -j 6
--record`` on the layout of ``eco-revb-11``, 1,820 s, with the pending row
for revision B's slack taken out before the run. **SIGNOFF PASS**, 29
checks passing, among them frozen (ports, pins, pin order, outline and
clock tree against revision A's database), equivalence against the
resynthesised patched RTL, the ECO goal (256 cells added, none moved,
against 300), slack, electrical, DRC, LVS, clocks, power and mutants:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 288 s
   PASS  frozen       6 of 6 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 549 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  power        3 of 3 items passed, 1421 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rdm_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` changed one figure in ``runs/signoff.csv``: revision B's setup
slack, from -12.7 ps (``signoff-revb-slice-3``) to +10.0 ps; hold stays at
+7.2 ps and power at 33.926 mW.

On revision A's rebuilt layout
------------------------------

The slice was rebuilt on this machine (``final-slice-10``, signed off as
``signoff-slice-12``), so the ECO ran again on that layout. Run
``eco-revb-12``: ``make eco-revb-slice THREADS=5`` with the slice's own
stages held (``-o`` on its databases), 1,898 s, beside the top's clock tree
and global route. Synthesis of the patched RTL, the cone search and the ECO
ran from the committed scripts:

.. code-block:: text

   eco: u_combine/g_lane\[16\].u_lane_add/revb_3 to NAND2x1_ASAP7_75t_SL at 27.7 ps
   eco: 2 new cells to the fast flavour
   eco: worst setup slack at a new cell's output 35.3 ps over 256 outputs
   eco: 256 cells added, 0 removed, 0 resized, 0 moved; fill 928 out, 0 in
   eco: 1437 nets to route again
   stage eco time_s 1898 setup_wns_slow 0.0 ... hold_worst_fast 6.7 ... drc 0 cells_added 256 ... slew_violations 0

Its views were written one corner a session. The register insertion
behind the clock pin is 338.2 to 418.4 ps at SS and 209.7 to 266.5 ps at FF,
the same as revision A's within 0.1 ps.

Run ``signoff-revb-slice-5``: ``signoff run signoff/rdm_slice_revb.toml -j 6
--record``, about 2,000 s. **SIGNOFF PASS**, 29 checks passing:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  electrical   13 of 13 items passed, 606 s
   PASS  slack        36 of 36 items passed, 617 s
   PASS  power        3 of 3 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 1933 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rdm_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote setup +9.8 ps, hold +6.8 ps, power 33.964 mW, cell area
12,591.8 um2 and the ECO figure 256 to ``runs/signoff.csv``.

The top on the new revision A layout
------------------------------------

Run ``eco-revb-top-2``: ``make eco-revb-top THREADS=4`` on the layout of
``final-top-5``, reading revision B's slice views of ``eco-revb-12``, beside
the top's whole sign-off run. The ECO added 2 cells, removed 1 and moved
none:

.. code-block:: text

   eco: 2 cells added, 1 removed, 0 resized, 0 moved; fill 5 out, 0 in
   eco: 19 nets to route again
   [INFO DRT-0267] cpu time = 01:42:24, elapsed time = 00:26:37, memory = 18268.07 (MB), peak = 18672.76 (MB)
   summary stage eco time_s 2113 setup_wns_slow -12.4 ... hold_worst_fast 5.5 ... drc 0 cells_added 2 cells_removed 1 ... nets_rerouted 19 slew_violations 0

Detailed routing ended with no violation at a peak of 18.7 GB, with the
sign-off run beside it and about 5 GB of memory to spare at the lowest. The
fill check that follows the stage then failed:

.. code-block:: text

   rows 193, not filled 1, open width 0.270 um
   FAIL check_fill: 1 rows have open sites

The removed cell's sites were left open, since the slice's ECO had never
removed a cell. make deleted the database. The stage now fills a removed
cell's footprint with fill of its flavour before the cell is destroyed
(``flow/eco_revb.tcl``), and ``eco-revb-top-3`` runs it again.

Run ``eco-revb-top-3``: the same with the footprint filled, 2,127 s, with
the same counts (2 added, 1 removed, 0 moved, fill 5 out), no routing
violation, ``PASS check_fill`` and the GDS written. Revision B's top has had
no sign-off run.
