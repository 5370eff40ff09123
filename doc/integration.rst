========================
Icefield-RDM integration
========================

``icefield_rdm`` is a hard macro of 1,431.0 x 238.4 um in ASAP7. Eight
instances of the hardened ``rdm_slice`` (170.0 x 183.3 um each) stand in a row
along the south edge, and the top logic fills a 52.84 um strip along the
north edge. The demapper connects at the north edge, the decoder at the south
edge under each slice, and the register ring at the west end. Function, ports
and registers are defined in the specification (Icefield-RDM rate de-matcher)
and in Icefield-RDM interfaces. This document gives what a chip team needs in
addition to place, time, power and test the block.

Every layout below was built from the repository's committed files on one
machine (runs/machine_rebuild.rst): revision A's slice and top by ``make
gds`` at e99128d, and revision B by the ECO stage on them. Both levels
are signed off in both revisions. The sign-off command gave SIGNOFF PASS on
revision A's final slice layout (signoff-slice-14, 28 checks; again with
the files of b37ce42, signoff-slice-15), on revision B's slice
(signoff-revb-slice-7, 29 checks; again with the files of 099db83,
signoff-revb-slice-8), on revision A's final top layout final-top-8
(signoff-top-10, 29 checks, files of b37ce42) and on revision B's top
(signoff-revb-top-3, 30 checks, files of 099db83). The project's flat
timing of slices and top together does not pass (section Open items).
Every figure
names the run that produced it, and figures that no run has produced are
marked as not measured. The open items are listed at the end.


Outline and pins
================

Top level
---------

Slice n is placed in orientation R0 at x = 180.144 n um, 2.16 um above the
south edge. The band below the slices holds the top's decoder port buffers,
so a slice pin is never a port of the macro. Signals of the top route up to
M7, and M8 and M9 carry power only. The pins below are those of the final
layout (final-top-8).

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 32 12

   * - Pins
     - Count
     - Edge
     - Position
     - Layer
   * - ``llr_*``, ``desc_*``, ``clk``, ``rst_n``
     - 169
     - north
     - within 150 um of the centre line (x = 715.5 um)
     - M5
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 8
     - north
     - within 150 um of the centre line
     - M5
   * - ``scan_in[36]``, ``scan_out[36]``
     - 2
     - north
     - x = 0 to 60 um, above the ring
     - M5
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 64
     - north
     - above their slice, chains 4n to 4n+3 over ``u_slice<n>``
     - M5
   * - ``scan_en``
     - 1
     - north
     - anywhere
     - M5
   * - ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``)
     - 7
     - west
     - within the height of the strip
     - M4
   * - ``dec_req_*``, ``dec_rd_*``
     - 2,136
     - south
     - directly below the pin of the slice that serves it
     - M3
   * - ``dec_done_*``
     - 3
     - south
     - in the channel between slices 3 and 4
     - M5
   * - ``VDD``, ``VSS``
     -
     - face
     - M9 straps on a 50 um pitch for each rail
     - M9

The decoder ports are on M3 because the band's M5 straps could otherwise land
on them. Each of them is joined to its slice pin through one BUFx4 in the
band.

Slice
-----

The counts are those of the slice's LEF abstract (final-slice-13).

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Pins
     - Count
     - Edge
     - Layer
   * - ``bc_*``, ``sts_*``, ``clk``, ``rst_n``, ``scan_*``
     - 388
     - north
     - M5
   * - ``dec_*``
     - 267
     - south
     - M5
   * - ``VDD``, ``VSS``
     -
     - face
     - M6 straps, with the M1 and M2 rails in the abstract

The slice routes on M1 to M6. At the top, the M7 straps that cross a slice
connect to its M6 strap pins.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 22 22

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty, setup / hold
     - Domain
   * - ``clk``
     - 1017.25 ps (983.04 MHz)
     - 10 ns
     - 30 / 8 ps
     - top logic and every slice
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 30 / 8 ps
     - register ring and its synchronizers

The two clocks are asynchronous. Every crossing passes a two-flop
synchronizer or is qualified by a synchronized handshake, and the SDC bounds
each direction by one core period of maximum delay without clock latency and
checks no hold. The chip's constraints must not time these paths as
synchronous. Timing uses a 5% early and late derate, and 10% on the SRAM
cells.

Insertion delay
---------------

The slice rows give the rising clock arrival at every slice register behind
the slice's ``clk`` pin, as the slice's views record it
(``rdm_slice_insertion_*.txt`` beside the Liberty views). They are taken on
the final SPEF with the flow's SDC, without derates and without a driver on
the clock port. The sign-off rows give the mean arrival at the level's own
registers, from which the SDC counts the port budgets. Sign-off takes it at
each register's active edge, midway between early and late, with the mode
SDC's BUFx4 driving the clock port.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Path
     - Run
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Slice ``clk`` pin to slice registers, earliest to latest (mean),
       from the views
     - final-slice-13
     - 338.4 to 408.9 (373.9)
     - 254.6 to 316.4 (284.1)
     - 206.7 to 264.9 (233.6)
   * - The same, revision B
     - eco-revb-17
     - 338.4 to 408.9 (373.9)
     - 254.7 to 316.4 (284.1)
     - 206.8 to 264.9 (233.6)
   * - Slice ``clk`` pin to slice registers, mean as sign-off takes it
     - signoff-slice-14
     - 391.0
     - 292.3
     - 238.1
   * - Top ``clk`` to top registers, mean as sign-off takes it
     - signoff-top-10
     - 583.1
     - 445.1
     - 365.1
   * - Top ``clk`` to the slice clock pins, without derate
     - clock-report-top-2
     - 350.6 to 386.2 (366.7)
     - 276.1 to 307.7 (290.5)
     - 234.1 to 262.2 (246.9)
   * - Top ``clk`` to top registers, without derate
     - clock-report-top-2
     - 566.3 to 736.4 (592.2)
     - 434.0 to 557.4 (451.9)
     - 354.4 to 452.9 (370.4)
   * - ``ring_clk`` to ring registers, mean as sign-off takes it
     - signoff-top-10
     - 83.7
     - 62.0
     - 51.0
   * - Top ``clk`` to every ``clk`` register, slices included, without
       derate (slice registers from the slice pin arrival and the views)
     - clock-report-top-2
     - 566.3 to 795.1
     - 434.0 to 624.1
     - 354.4 to 527.1

The views count the slice's 12,189 registers. Revision B's sign-off means
are within 0.1 ps of revision A's (signoff-revb-slice-7). The project's
clock report on final-top-8 (clock-report-top-2) reads the top's 5,314
``clk`` register pins and, through the slice views, the slices' registers;
without derate the top's register mean leads the slices' register mean by
148.4 ps at SS, 122.7 ps at TT and 110.1 ps at FF. The four SRAM
banks of a slice are clocked ahead of the slice's register mean, by at
least 70.2 ps at SS, 48.8 ps at TT and 36.9 ps at FF on the final
parasitics (the project's clock report, checks-slice-9).

Sign-off's clock checks, mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 24 17 17 24 18

   * - Figure
     - ``rdm_slice``, signoff-slice-14
     - Revision B slice, signoff-revb-slice-7
     - ``icefield_rdm``, signoff-top-10
     - Limit
   * - Port registers from their mean, SS
     - 35.9 ps, 0 of 651 over
     - 35.9 ps, 0 of 651 over
     - 24.7 ps, 0 of 380 over
     - 50.9 ps, 5% of the period
   * - The same at TT and FF
     - 32.1 and 30.6 ps
     - 32.1 and 30.6 ps
     - 20.5 and 18.4 ps
     - 50.9 ps
   * - Clock slew, TT
     - 26.1 ps
     - 26.1 ps
     - 21.1 ps
     - 60 ps
   * - Clock skew
     - 72.2 ps
     - 72.3 ps
     - 168.5 ps
     - not checked

The top's tree places the mean of the top's registers ahead of the slices'
register mean (about 200 ps in the specification's estimate, 148.4 ps at SS
as built), and clocks the registers that capture the
slices' ``sts_`` outputs later than the rest (Icefield-RDM rate de-matcher,
section Clocking and SRAM timing). Each slice's four lock-up latches hang on
the slice's spine tap behind delay buffers that bring them to the top's
register mean at their opening edge, and the closure stage trims each
slice's latch branch on the routed wires: in the stage's view the branches
stand -7.1 to +9.1 ps from the mean at SS (fix-top-10). Sign-off's port
skew on the final layout is given in the table above. The chip's clock
tree must balance the block's ``clk`` port against the insertion above.


Resets
======

Both reset ports are active low and asynchronous at the port. Each is
synchronized by two flops in its own domain and then acts as a synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset. The clock of
a domain must therefore run while its reset is asserted. An assertion that
one edge of the domain's clock samples low is a full reset of that domain.
The cycle-by-cycle behaviour of every port is given in Icefield-RDM
interfaces, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset, ``rst_n`` on ``clk``
     - Ring reset, ``ring_rst_n`` on ``ring_clk``
   * - Register stages
     - Four: two synchronizer flops, the top's reset register and each
       slice's pin register. The top logic uses a copy of the same depth
     - Two synchronizer flops
   * - Cleared
     - Top logic, slices, valid bits and counters
     - Ring registers, to ENABLE = 1, CLEAR = 0 and SNAP_REQ = 0
   * - Not affected
     - Ring registers, snapshot and acknowledge
     - Core traffic
   * - Constraint
     - Maximum delay of one core period from the port, no hold check
     - Maximum delay of 10 ns from the port, no hold check

Apply a ring reset with ``clk`` running before the first counter snapshot,
because the snapshot and its acknowledge have no reset. A slice's ``rst_n``
pin is an ordinary synchronous input with the ``bc_`` budget. The final top
netlist passes the bench's core, ring and snapshot reset tests in gate-level
simulation (sign-off's gatesim check, 24 of 24 items, signoff-top-10).


Port budgets
============

A budget is the delay outside the level. The SDC counts it from the mean clock
arrival at the level's registers, and every minimum delay is zero. Every
input is driven by BUFx4_ASAP7_75t_R and every output loaded with 2.0 fF in
sign-off. The time left inside is derived in the specification (Icefield-RDM
rate de-matcher, section Port budgets). The tables give the budgets with
which signoff-slice-14, signoff-revb-slice-7 and signoff-top-10 were run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top ports
     - Clock
     - ``func``, max
     - ``shift``, max
   * - ``llr_*``, ``desc_*`` inputs
     - ``clk``
     - 460 ps
     - 4.52 ns
   * - ``llr_ready``, ``desc_ready``
     - ``clk``
     - 510 ps
     - 5.01 ns
   * - ``dec_*`` inputs and outputs
     - ``clk``
     - 410 ps
     - 4.03 ns
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``,
       ``ring_out``
     - ``ring_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_en``, ``scan_in[35:32]``
     - ``clk``
     - 406 ps
     - 4.0 ns
   * - ``scan_in[31:0]``
     - ``clk``
     - 203 ps
     - 4.0 ns
   * - ``scan_out[35:32]``
     - ``clk``
     - 406 ps
     - 4.0 ns
   * - ``scan_out[31:0]``
     - ``clk``
     - 203 ps
     - 4.0 ns
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``ring_clk``
     - 406 ps
     - 4.0 ns

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice ports
     - Clock
     - ``func``, max
     - ``shift``, max
   * - ``bc_*``, ``rst_n``
     - ``clk``
     - 610 ps
     - 6.0 ns
   * - ``sts_*``
     - ``clk``
     - 610 ps
     - 6.0 ns
   * - ``dec_*`` inputs and outputs
     - ``clk``
     - 410 ps
     - 4.03 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 406 ps
     - 4.0 ns

In mode ``func`` the scan ports are held out of use by ``scan_en`` = 0. The
slice's ``bc_`` and ``sts_`` budgets are the top's 60% of the period, so they
concern only the top. The slices' chain ends (``scan_out[31:0]``) keep 20% of
the period outside in ``func``. At speed a capture ends in the chains' own
registers and ``scan_out`` is read only in ``shift``, and these chain ends
reach the ports with no top register while the tree clocks the top's
registers ahead of the slices'. At 40% the whole top run signoff-top-4 read
-42.1 ps there.

The slice chain inputs (``scan_in[31:0]``) likewise keep 20% of the period
outside in ``func``, in the flow's SDC and at sign-off. At 40% a bit reaches
its lock-up latch after the latch opens at speed, and the latch passes the
lateness on to the slice (-134.8 ps into slice 4 on the layout of
final-top-5).


Power and IR drop
=================

Power is taken on the sustained workload (``test=sustained``) in mode ``func``
at TT. The static IR-drop limit is 3% of the supply, of which 1% is allotted
to the slice and 2% to the top from the bumps to the slice pins. The slice's
drop is analysed with each rail fed over its 102 M6 pin shapes. The top's
drop is analysed with 560 VDD and 725 VSS source points on the M9 straps
under bumps of 50 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 17 17 16

   * - Level
     - Layout
     - Power (mW)
     - Static drop, VDD
     - Static drop, VSS
     - Run
   * - ``rdm_slice``
     - final-slice-13
     - 33.98
     - 0.287% of 1% (2.01 mV)
     - 0.262% of 1% (1.83 mV)
     - signoff-slice-14
   * - ``rdm_slice``, revision B
     - eco-revb-17
     - 33.80
     - 0.284% of 1% (1.99 mV)
     - 0.260% of 1% (1.82 mV)
     - signoff-revb-slice-7
   * - ``icefield_rdm``, slices included
     - final-top-8
     - 292.44
     - 1.306% of 2% (9.14 mV)
     - 1.149% of 2% (8.04 mV)
     - signoff-top-10
   * - Sum of both levels
     -
     -
     - 1.592% of 3% (worst rail of each level)
     -
     - ir-sum-a-1
   * - ``icefield_rdm``, revision B
     - eco-revb-top-4
     - 290.84
     - 1.299% of 2% (9.09 mV)
     - 1.142% of 2% (8.00 mV)
     - signoff-revb-top-3
   * - Sum of both levels, revision B
     -
     -
     - 1.583% of 3% (worst rail of each level)
     -
     - ir-sum-revb-2

The top's power counts each slice with the 33.98 mW of its own sign-off run
(271.87 mW for the eight) and 20.57 mW of top logic, at TT on the
``sustained`` workload (signoff-top-10).


Scan
====

Every flop is a scan flop (SDFHx), and every clock gate is the kit's ICG with
its test enable on ``scan_en``. In mode ``shift``, ``scan_en`` = 1 and ``clk``
and ``ring_clk`` run at 10 ns. Mode ``func`` with ``scan_en`` = 0 is also the
at-speed capture mode. The chains are stitched at placement, so the
synthesized netlist has no chains apart from the lock-up latches on
``scan_in[31:0]``, and ties ``scan_out`` to zero. Test patterns must be
generated on the hand-off netlist, which carries the chains.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 22 16

   * - Chains
     - Ports
     - Clock
     - Flops a chain
     - Run
   * - Slice chains 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 3,047, 3,047, 3,047, 3,048
     - cts-slice-13
   * - Top chains 0 to 31, chains 4n to 4n+3 through ``u_slice<n>``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - those of the slice, none of the top, behind one lock-up latch
     - place-top-19
   * - Top core chains 32 to 35
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``clk``
     - 1,328, 1,329, 1,328, 1,329
     - place-top-19
   * - Ring chain 36
     - ``scan_in[36]``, ``scan_out[36]``
     - ``ring_clk``
     - 81
     - place-top-19

The slice's chains are stitched again in clock-tree order, and the scan
check traced all 12,189 flops in them (cts-slice-13). The top's scan check
traced 37 chains with 5,395 top flops and one lock-up latch ahead of each
slice chain (place-top-19), and the project's floorplan check traced all 37
chains of the final layout, through the latches and slices
(checks-top-1).

Each slice chain enters its slice through a lock-up latch of the top's RTL
(``u_scan_lockup``, the kit's DLLx1, open while the clock is low), clocked
with the top's registers. It holds each shifted bit for half a cycle across
the skew between the top's registers and the slice's. The latch does not
invert and adds no shift cycle.

The scan flop's output is inverting, so a chain inverts its data once per
flop, and a chain of odd length shifts out the complement. A pattern shifts through all 37 chains in simulation of the final top netlist, each slice chain through its lock-up latch and slice (scan-flush-top-1). Sign-off's equivalence and RTL checks compare with ``scan_en``
= 0 and leave ``scan_out`` out, so they do not cover the chains either.


Revisions
=========

Both revisions have the same ports, pin positions, budgets, clocks and scan
chains. Software tells them apart by the REVISION field of a ring capture
(Icefield-RDM interfaces, section Revisions).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision A
     - Revision B
   * - Clip of a combine lane
     - -128 to 127
     - -127 to 127
   * - REVISION, ring bits 71:69
     - 0
     - 1
   * - Change to the netlist
     - none
     - the clip of every ``rdm_lane_add`` (32 a slice) and the REVISION
       constant of the ring
   * - Slice layout
     - final-slice-13
     - ECO on revision A's final slice layout, 256 cells added, none moved,
       14 data cells one flavour faster after routing (eco-revb-17)
   * - Top layout
     - final-top-8
     - ECO on revision A's final top layout with revision B's slice views,
       2 cells added, 1 removed, none moved (eco-revb-top-4)

Sign-off's frozen check found no change to revision A's ports, pins, pin
order, outline, clock tree or placement in revision B's slice, and the ECO
goal of at most 300 cells passed with 256 (signoff-revb-slice-7). Revision
B's slice views were written one corner a session, like revision A's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice figure
     - Revision A, signoff-slice-14
     - Revision B, signoff-revb-slice-7
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Cells after synthesis
     - 71,859
     - 72,211
   * - Cell area
     - 12,496.1 um2
     - 12,521.3 um2
   * - Setup, ``func`` SS
     - +9.4 ps
     - +6.4 ps
   * - Hold, ``func`` FF
     - +7.8 ps
     - +7.9 ps
   * - Slew pins over 320 ps
     - 0
     - 0

The top's ECO changes 2 cells on the ring's capture and routes 21 nets again
with no violation; the fill check passes (eco-revb-top-4). Sign-off gives
SIGNOFF PASS on it with 30 checks (signoff-revb-top-3, files of 099db83):
the frozen check finds no change to revision A's ports, pins, outline,
clock tree or placement beyond the ring cell that the ECO replaces, which
its configuration lists, the ECO goal passes with 2 cells of 30, and setup
(+8.8 ps), hold (+2.5 ps), port skew (24.7 ps at SS) and slew are revision
A's.


SRAM model
==========

The SRAM (``fakeram7_64x256``, four a slice) has a Liberty view at the
typical corner only and no layout. These figures rest on that model and are
estimates:

- Every bank arc, which is the typical arc with a 10% derate at every
  corner, the setup and hold checks of the bank inputs included (55 ps
  each, and 55 + 8 ps of hold in all). This covers the slice's timing into and out of the banks, the bank
  hold margin that the early bank clock provides, and the slice's Liberty
  views at all three corners, through which the top's timing reads them.
- Power and IR drop of both levels, in which each SRAM counts 3 mW, 96 mW for
  the 32 banks.

Because the SRAM has no layout, the GDS holds it as a black box that the chip
team must fill. DRC does not see inside it, LVS traced metal and vias to its
pins, and gate-level simulations use the repository's behavioural model.


Hand-off files
==============

``make gds`` writes each level's GDS, and ``make views`` the other files from
the same final database. The Liberty views are written one corner a session,
so that each keeps its own clock to output. They are timed with the flow's
SDC, which leaves the driving cell off the clock ports because a timing model
written with it counts the driver into every arc, and which leaves
``scan_en`` free so that the shift paths get arcs too. The chip team adds its
own clock driver.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - File
     - Path, revision A (B under ``build/revb/``)
     - Source
   * - GDS
     - ``build/<level>/6_final.gds``
     - KLayout stream of the final DEF with the kit's cell layouts. The top
       merges the slice's GDS. The SRAM is a black box
   * - LEF abstract
     - ``views/<level>.lef``
     - ``write_abstract_lef`` in the SS session
   * - Liberty SS, TT, FF
     - ``views/<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one session each, at 0.63 V 100 C, 0.70 V
       25 C and 0.77 V 0 C
   * - Gate netlist
     - ``views/6_final.v``
     - Copy of the final stage's netlist, scan chains stitched, no supply
       pins
   * - SPEF
     - ``views/6_final.spef``
     - Copy of the final stage's extraction
   * - SDC, ``func`` and ``shift``
     - ``views/<level>_func.sdc``, ``views/<level>_shift.sdc``
     - Copies of the mode constraints used in sign-off, clock driver
       included

The ``views/`` folders lie in ``build/<level>/``. They also hold the flow's
SDC as the timer wrote it in the SS session (``<level>.sdc``) and, for the
slice, the insertion figures of each corner. ``make views-manifest`` lists
the 36 files of both revisions with size and sha256 in
``build/views_manifest.txt`` and fails, leaving no manifest, if any of them
is missing or empty. ``make views`` runs it last. ``MANIFEST_REVISIONS=A``
limits it to one revision.

Two points need care when the files are written or read:

- The top's Liberty embeds the slice's timing from the final slice's views,
  which the top's closure stage and fill also read. The top's clock tree
  and routes are built on the views of the slice's global route, so that
  they can run while the slice is routed (``SLICE_VIEWS_FROM=final`` builds
  them on the final views too).
- The mode SDCs read the level's common constraints by their repository path
  and use the sign-off command's SDC procedures (``at_mean_arrival``), so
  they are read from the repository root on a machine with that command.
- The Liberty views are written without the 5% on-chip variation derates
  of the session that writes them (view-gap-probe-1 and -2, one hold and
  one setup constraint probed; the delay arcs were not probed): their constraint arcs stand for
  the level's inside paths underated. A parent that
  times on them sees less variation than the flat netlist has (section
  Open items, flat timing).

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Revision and level
     - Layout
     - State
   * - A, ``rdm_slice``
     - final-slice-13
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the mode SDCs
       written from the final database of clean-slice-6. Signed off
       (signoff-slice-14)
   * - A, ``icefield_rdm``
     - final-top-8
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the mode SDCs
       written from the final database of clean-top-5. Signed off
       (signoff-top-10)
   * - B, ``rdm_slice``
     - eco-revb-17
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the mode SDCs
       written. Signed off (signoff-revb-slice-7, signoff-revb-slice-8)
   * - B, ``icefield_rdm``
     - eco-revb-top-4
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the mode SDCs
       written from the ECO's final database on revision B's slice views
       (views-revb-top-1). Signed off (signoff-revb-top-3)

Revision B's views lie in ``build/revb/<level>/views/``. The manifest lists
the 36 files of both revisions (views-revb-top-1).


Open items
==========

The items below come from the sign-off's pending list and the run records.
Every top item refers to the layout of final-top-8.

- Flat timing. The project's flat timing of slices and top in one session
  fails (flat-timing-7): ``func`` at slow by 17.4 ps of setup between
  registers (``u_dispatch`` ``bc_word[58]`` into ``u_slice7``), ``func``
  and ``shift`` at fast by 15.1 ps of hold (``bc_llr[22]`` into
  ``u_slice3``). Sign-off times these paths on the slice views at +8.8 ps
  and +2.5 ps. Between registers 21 setup endpoints fail at slow (TNS
  -132.1 ps) and 8 hold endpoints at fast (TNS -20.2 ps) (flat-timing-8);
  only the worst of each was listed. The slice views' timing model is
  written without the 5% derates of its session (hold constraint 153.6 ps
  at ``bc_llr[22]`` against 170.7 ps with them, setup constraint -127.8 ps
  at ``bc_word[58]`` against -96.0 ps; view-gap-probe-1,
  view-gap-probe-2), so a top timed on these views sees the slice's inside
  paths without on-chip variation. A chip team timing on the views should
  allow for it; no ECO was made for it.
- Slice utilization is 52.21% against 52% (checks-slice-9).
- The composed scan port budgets of slice and top are not derived again
  (Design review, section Changes after the RTL freeze, findings L1 and L3).
- The mode SDCs are not self-contained: they read the level's common
  constraints by repository path and use the sign-off command's SDC
  procedures.
