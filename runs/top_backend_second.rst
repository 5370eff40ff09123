===========================
Top back end, first routing
===========================

Runs ``cts-top-2`` to ``grt-top-4``: the top placed in the 55 um strip
(``place-top-8``), on slice views written from the slice's global route
(``grt-slice-4``, one session a corner, ``make views-slice-grt``), so that the
top could start while the slice was routed. Setting ``SLICE_VIEWS_FROM=grt``
gives the top's back end those views. 4 threads.

Clock tree
==========

``cts-top-2`` repaired hold at the decoder ports with delay cells on the nets
that join a slice's ``dec_*`` pins straight to the ports at the south edge.
The top has no rows there, so each cell went into the strip, and its wires
then ran up and down across the slice, where only M7 is open to the top. Its
global route (``grt-top-2``) stopped with 173,092 overflow, nearly all of it
over slices 6 and 7 on nets such as ``dec_rd_data[1918]``. The back end now
keeps such port feed-throughs (2,200 nets) out of every repair, and
``cts-top-3`` built the tree again.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-top-3, slow
     - cts-top-3, fast
   * - Register mean insertion (ps)
     - 1,017.6
     - 659.2
   * - Slice clock pins (ps)
     - 533.8 to 616.4
     - 360.0 to 396.7
   * - Port registers, largest distance from the mean (ps)
     - 15.0
     - 12.2
   * - Setup WNS / TNS after repair
     - -262.1 ps / -144.9 ns
     - met
   * - Worst hold after repair (ps)
     - -6.1
     - -8.2

Setup fails on the broadcast trunk. The worst path runs from the dispatch
unit's broadcast register, whose clock arrives at 1,074.6 ps, through four
trunk repeaters of about 172 ps each to slice 7, whose clock pin arrives at
495.8 ps and whose view asks for 133.6 ps of setup at ``bc_llr``:

.. code-block:: text

   1074.6  u_dispatch/bc_llr[3]$_DFF_P_/CLK   clock network delay
   1351.8  trunk_1452/Y (BUFx6f)
   1524.5  trunk_1453/Y
   1697.3  trunk_1454/Y
   1849.0  trunk_1455/Y
   1850.7  u_slice7/bc_llr[3]                 data arrival
   1487.1  u_slice7/clk                       clock, less 30 ps uncertainty
    133.6                                     library setup time
   -230.0                                     slack (VIOLATED)

Three causes add up, and each needs work of its own: the top's registers are
clocked about 200 ps after the slices' registers (slice pin plus the
slice's internal 364 ps), because the tree balances the slices' pins with
chains of delay buffers on the register branch; a trunk stage of one slice
pitch (180 um) on M4 costs 172 ps; and inside the slice the broadcast inputs
pass hold buffers and a long wire before their registers, because their
minimum input budget is zero. The hold misses are on ``dec_rd_data``, which
the slices launch earlier than the top's mean clock arrival, and which the
flow no longer repairs.

Global route
============

``grt-top-3`` (hold repair only, ``GRT_REPAIR_top=hold``) stopped after 20
extra iterations with 44 overflow, in a few global cells near the centre pins
on M2, M4 and M6. The top's logic fills a tenth of its rows, so the top now
holds back less capacity than the slice (0.30 on M2, 0.25 on M3, 0.2 on M4,
0.15 on M5, 0.1 on M6 and M7).

``grt-top-4`` routed with no overflow after 5 extra iterations, in 1,010 s,
with hold repair only (setup WNS -341.7 ps, TNS -142.9 ns, worst hold
-12.6 ps at the fast corner).

Detailed route
==============

``route-top-1`` (6 threads) converged to no violation in 3,733 s. Fill and
the GDS come from the routed database (``FINAL_SOURCE_top=route``), with the
slice's GDS of ``signoff-slice-2`` merged in. The figures below are the
flow's own timing on the extracted top with the slice views of the global
route:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-1
   * - Setup WNS / TNS, slow (ps)
     - -361.9 / -179,377.8
   * - Worst hold, slow / fast (ps)
     - -9.1 / -95.4
   * - Cells / area (um2)
     - 59,502 / 7,744.4
   * - Violations
     - 0

.. image:: pictures/top_route.png
   :width: 600

The picture draws the slices as empty boxes, because KLayout does not find
``rdm_slice`` in the LEFs it is given. The whole sign-off run of the top was
started on this layout and had not finished when this record was written;
flat timing and the IR sum have not been run.

Sign-off, first checks
======================

Run ``signoff-top-1``: ``signoff run signoff/icefield_rdm.toml -j 8`` on the
routed top with the final slice views, started after the GDS. At this commit
it had finished these checks, and the rest were still running:

.. code-block:: text

   PASS  lock, size, design, bench (16 of 16)
   FAIL  structure, equiv, antenna, rtl: each fails only on its stale pending row
         rtl note: not a full proof: 40 of 21666 compare points rest on 20000 random cycles
         (u_dispatch.bc_stream[0] and 39 more)

The pending rows of those four were removed. At the top the slices are
compared as macros, so the RTL check does not meet the slice RTL that its
reader cannot read.

Flat timing
===========

Run ``flat-timing-1`` (``scripts/flat_timing.tcl``, both final netlists and
SPEFs, one slice SPEF for each instance, 4 threads) had finished its first
session (func, slow) at this commit. The worst setup path across a slice
boundary runs from ``u_slice2/u_combine/write_result_east[192]`` to
``scan_out[8]`` with -801.5 ps, and the worst hold path from ``scan_in[9]``
into ``u_slice2/u_combine/write_result_west[192]`` with -1,065.3 ps. The
other three sessions, the IR sum and the top's own checks had not run.

Later results of the same runs
==============================

By 17:25 ``signoff-top-1`` had also passed coverage and mutants, and gatesim,
placement, crossings, grid and LVS (traced to the pins, the slices not
checked inside) failed only on their stale pending rows, which were removed.
By 17:45 macros and power (each slice counted with the 32.96 mW of its own
run) had done the same. ``flat-timing-1`` failed in all four sessions; in
shift mode the worst hold across the slice boundary is -1,049.9 ps (slow)
and -665.6 ps (fast), from ``scan_in`` ports into slice scan inputs. ``flat-timing-1`` finished its func sessions: setup -885.0 ps
and hold -1,065.3 ps at the slow corner, setup -348.8 ps and hold -665.6 ps
at the fast corner.

Run ``checks-top-1``, the top's commands of ``make checks`` on the final top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan
     - FAIL: 37 chains complete, but the seven ``ring_*`` ports are not on
       the west edge, since the top's pin placement gives them no constraint
   * - SLVT share
     - PASS, 14.02%
   * - Hold buffers
     - PASS, 1,008
   * - Clock report with the final SPEF
     - PASS as a script, which judges only the banks; it reads the slice
       clock pins at 2,366 to 7,820 ps and the registers at 614 to 3,111 ps
       at SS. A timing path report on the same layout and SPEF puts
       ``u_slice4/clk`` at 620.5 ps and ``u_dispatch/bc_llr[0]`` at
       967.4 ps, so the script's figures at the top are wrong, and the
       fault in it has not been found.
   * - Scan flush on the final netlist
     - FAIL: the Verilator build of the whole top did not finish within the
       script's 900 s at 2 threads

``make checks`` now gives the clock report each level's final SPEF; the
first top report, without it, estimated the clock wires at the platform's
51 ohm/um.

By 18:08 the drop check had passed as well (on its stale pending row only):
with the 560 VDD and 725 VSS source points of the bump file, the worst VDD
drop is 8.85 mV, 1.26% of the supply, against the top's share of 2%. With
the slice's 0.293% (signoff-slice-2) that is about 1.55% of the 3% limit; the
project's sum script reads the top's report of a finished run and has not run.

By 18:17 these had come in:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed
           fail SS: 2136 of 55447 loaded nets have no or partial parasitics: dec_rd_data[0] ...
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 446 pins over; worst wire2159/A 0.5351 ns (at most 0.32)
           fail port_buffers: 2206 ports meet logic with no buffer or pad between: dec_rd_data[0] ...
   OPEN  slack        16 of 30 items passed
           fail setup/func/SS: -0.36793 ns, u_dispatch/bc_word[2]$_DFF_P_/QN to u_slice7/bc_word[2];
                2151 of 13895 endpoints miss, by 191.3 ns in all
           fail hold/func/FF: -0.095388 ns, core_clear$_SDFF_PN0_/QN to u_counters/range_errors[6]$_SDFF_PP0_/D
           fail output_hold/func/SS: -0.014672 ns, u_slice4/dec_rd_data[26] to dec_rd_data[1050]; 373 of 2099
   FAIL  corners      11 of 12 items passed (stale pending row only)

The decoder ports overlap the slices' pins and carry no wire, so extraction
finds no parasitics on them and the electrical check finds no buffer at the
ports; both follow from the floorplan's choice of feed-throughs and need a
short wire and a port buffer in the strip-free south edge, or a port
placement a little off the slice pins. Clocks, DRC, routing, the SDC checks
and levels had not reported when this record was written.

By 18:27 the clock checks had failed on port skew (140.8 ps at SS on
``u_snapshot/snap_ack``, 2 of 348 port registers over 50.9 ps) and clock slew
(110.2 ps at TT, 7 of 5,395 pins over 60 ps), and the SDC, constraint and
exception checks had passed. DRC, routing, levels and the record were still
running.

